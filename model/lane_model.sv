// Bit-exact model of the lane arithmetic
package lane_model;
  /* verilator lint_off UNUSEDSIGNAL */

  typedef logic [23:0]  sample_t;
  typedef logic [191:0] window_t;
  typedef logic [287:0] basis_t;
  typedef logic [191:0] sram_basis_t;
  typedef logic [34:0]  residual_power_t;
  typedef logic [41:0]  frame_power_t;

  typedef struct packed {
    logic [26:0] energy;
    logic [4:0]  energy_exponent;
    logic [20:0] projection_q;
    logic [20:0] projection_i;
    logic [42:0] norm;
    logic        norm_reset;
    logic [5:0]  norm_exponent;
    logic [15:0] rsqrt_seed;
    logic [15:0] rsqrt;
  } lane_trace_t;

  localparam int UNIT_LANE = 46341;
  localparam int UNIT_SRAM = 724;

  // T[j] for j = 16 .. 63
  localparam logic [15:0] RSQRT_TABLE [16:63] = '{
    16'd64535, 16'd62664, 16'd60947, 16'd59364, 16'd57898, 16'd56535,
    16'd55265, 16'd54076, 16'd52961, 16'd51912, 16'd50923, 16'd49989,
    16'd49104, 16'd48265, 16'd47467, 16'd46707, 16'd45983, 16'd45292,
    16'd44630, 16'd43997, 16'd43390, 16'd42808, 16'd42248, 16'd41710,
    16'd41192, 16'd40693, 16'd40211, 16'd39746, 16'd39297, 16'd38863,
    16'd38443, 16'd38036, 16'd37642, 16'd37260, 16'd36889, 16'd36529,
    16'd36179, 16'd35840, 16'd35509, 16'd35188, 16'd34875, 16'd34571,
    16'd34274, 16'd33985, 16'd33703, 16'd33427, 16'd33159, 16'd32897
  };

  // Helpers

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint floor_shift(longint value, int shift);
    if (shift >= 0) return value >>> shift;
    return value <<< (-shift);
  endfunction

  function automatic int floor_log2(longint unsigned value);
    int position;
    position = 0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (value[bit_index]) position = bit_index;
    end
    return position;
  endfunction

  // Element access

  function automatic longint window_i(window_t window, int index);
    longint value;
    value = longint'($signed(window[24*index +: 12]));
    return value;
  endfunction

  function automatic longint window_q(window_t window, int index);
    longint value;
    value = longint'($signed(window[24*index+12 +: 12]));
    return value;
  endfunction

  function automatic longint basis_i(basis_t basis, int index);
    longint value;
    value = longint'($signed(basis[36*index +: 18]));
    return value;
  endfunction

  function automatic longint basis_q(basis_t basis, int index);
    longint value;
    value = longint'($signed(basis[36*index+18 +: 18]));
    return value;
  endfunction

  function automatic window_t window_shift(window_t window, sample_t sample);
    return {sample, window[191:24]};
  endfunction

  // Unit basis and SRAM format

  function automatic basis_t unit_basis();
    basis_t basis;
    for (int index = 0; index < 8; index++) begin
      basis[36*index +: 36] = {18'd0, 18'(UNIT_LANE)};
    end
    return basis;
  endfunction

  function automatic sram_basis_t unit_sram_basis();
    sram_basis_t basis;
    for (int index = 0; index < 8; index++) begin
      basis[24*index +: 24] = {12'd0, 12'(UNIT_SRAM)};
    end
    return basis;
  endfunction

  function automatic basis_t basis_load(sram_basis_t stored);
    basis_t basis;
    longint part;
    for (int index = 0; index < 16; index++) begin
      part = longint'($signed(stored[12*index +: 12]));
      part = part * 64;
      basis[18*index +: 18] = part[17:0];
    end
    return basis;
  endfunction

  function automatic logic [11:0] store_part(longint part);
    longint rounded;
    rounded = saturate((part + 32) >>> 6, 12);
    return rounded[11:0];
  endfunction

  function automatic sram_basis_t basis_store(basis_t basis);
    sram_basis_t stored;
    longint part;
    for (int index = 0; index < 16; index++) begin
      part = longint'($signed(basis[18*index +: 18]));
      stored[12*index +: 12] = store_part(part);
    end
    return stored;
  endfunction

  function automatic logic [63:0] sram_word(sram_basis_t stored, int sram);
    return stored[64*sram +: 64];
  endfunction

  // Window energy

  function automatic logic [26:0] window_energy(window_t window);
    longint energy;
    energy = 0;
    for (int index = 0; index < 8; index++) begin
      energy += window_i(window, index) * window_i(window, index);
      energy += window_q(window, index) * window_q(window, index);
    end
    return energy[26:0];
  endfunction

  function automatic logic [4:0] energy_exponent(logic [26:0] energy);
    if (energy == 0) return 5'd0;
    return 5'(floor_log2(longint'(energy)));
  endfunction

  // Inverse square root

  function automatic logic [15:0] rsqrt_table(int index);
    return RSQRT_TABLE[index];
  endfunction

  function automatic logic [5:0] rsqrt_exponent(logic [42:0] norm);
    int position;
    position = floor_log2(longint'(norm));
    return 6'(position - (position % 2));
  endfunction

  function automatic logic [15:0] rsqrt_mantissa(logic [42:0] norm);
    return 16'(longint'(norm) >> (rsqrt_exponent(norm) - 14));
  endfunction

  function automatic logic [15:0] rsqrt_seed(logic [42:0] norm);
    return RSQRT_TABLE[rsqrt_mantissa(norm) >> 10];
  endfunction

  // Valid for norm >= 2^20 only
  function automatic logic [15:0] rsqrt(logic [42:0] norm);
    longint x;
    longint seed;
    longint t;
    longint q;
    longint h;
    longint y;
    x = longint'(rsqrt_mantissa(norm));
    seed = longint'(rsqrt_seed(norm));
    t = (seed * seed) >> 16;
    q = (x * t) >> 14;
    h = 3 * 65536 - q;
    y = (seed * h) >> 17;
    return y[15:0];
  endfunction

  // One update

  function automatic lane_trace_t lane_update_trace(
    input  window_t         window,
    input  basis_t          basis,
    input  logic [3:0]      step,
    output basis_t          basis_next,
    output residual_power_t residual_power
  );
    lane_trace_t trace;
    longint energy;
    int k;
    longint wi [8];
    longint wq [8];
    longint ui [8];
    longint uq [8];
    longint vi [8];
    longint vq [8];
    longint ri [8];
    longint rq [8];
    longint sum_i;
    longint sum_q;
    longint pi;
    longint pq;
    longint power;
    longint norm;
    longint y;
    int a;
    int shift;

    for (int index = 0; index < 8; index++) begin
      wi[index] = window_i(window, index);
      wq[index] = window_q(window, index);
      ui[index] = basis_i(basis, index);
      uq[index] = basis_q(basis, index);
    end

    // window energy
    energy = longint'(window_energy(window));
    k = int'(energy_exponent(energy[26:0]));

    // projection
    sum_i = 0;
    sum_q = 0;
    for (int index = 0; index < 8; index++) begin
      sum_i += ui[index] * wi[index] + uq[index] * wq[index];
      sum_q += ui[index] * wq[index] - uq[index] * wi[index];
    end
    pi = sum_i >>> 13;
    pq = sum_q >>> 13;

    // residual and its power
    power = 0;
    for (int index = 0; index < 8; index++) begin
      ri[index] = saturate(wi[index] * 16 - ((pi * ui[index] - pq * uq[index]) >>> 17), 20);
      rq[index] = saturate(wq[index] * 16 - ((pi * uq[index] + pq * ui[index]) >>> 17), 20);
      power += ri[index] * ri[index] + rq[index] * rq[index];
    end
    power = power >>> 8;

    // step
    shift = int'(step) + k - 8;
    for (int index = 0; index < 8; index++) begin
      vi[index] = saturate(ui[index] + floor_shift(pi * ri[index] + pq * rq[index], shift), 20);
      vq[index] = saturate(uq[index] + floor_shift(pi * rq[index] - pq * ri[index], shift), 20);
    end

    // norm
    norm = 0;
    for (int index = 0; index < 8; index++) begin
      norm += vi[index] * vi[index] + vq[index] * vq[index];
    end

    // renormalize
    trace = '0;
    if (norm < (longint'(1) <<< 20)) begin
      basis_next = unit_basis();
      trace.norm_reset = 1'b1;
    end else begin
      y = longint'(rsqrt(norm[42:0]));
      a = int'(rsqrt_exponent(norm[42:0]));
      for (int index = 0; index < 8; index++) begin
        basis_next[36*index +: 18] = 18'(saturate((vi[index] * y) >>> (a/2 - 1), 18));
        basis_next[36*index+18 +: 18] = 18'(saturate((vq[index] * y) >>> (a/2 - 1), 18));
      end
      trace.norm_exponent = 6'(a);
      trace.rsqrt_seed = rsqrt_seed(norm[42:0]);
      trace.rsqrt = y[15:0];
    end

    residual_power = power[34:0];
    trace.energy = energy[26:0];
    trace.energy_exponent = 5'(k);
    trace.projection_i = pi[20:0];
    trace.projection_q = pq[20:0];
    trace.norm = norm[42:0];
    return trace;
  endfunction

  function automatic void lane_update(
    input  window_t         window,
    input  basis_t          basis,
    input  logic [3:0]      step,
    output basis_t          basis_next,
    output residual_power_t residual_power
  );
    lane_trace_t trace;
    trace = lane_update_trace(window, basis, step, basis_next, residual_power);
  endfunction

  // Frame power to 16 bits

  function automatic logic [15:0] power_scale(frame_power_t power, logic [4:0] shift);
    frame_power_t scaled;
    scaled = power >> shift;
    if (scaled > 42'd65535) return 16'hffff;
    return scaled[15:0];
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */
endpackage
