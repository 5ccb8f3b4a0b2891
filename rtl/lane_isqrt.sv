// Inverse square root of the norm: table seed and one Newton step over three
// cycles. Since h = 2^17 + (2^16 - q) with |2^16 - q| < 2^11 for every table
// entry, we form y = y0 + floor(y0 * (2^16 - q) / 2^17), and split x * t into
// the constant j * t_j * 2^10 plus a 10 by 16 bit product.
module lane_isqrt (
  input  logic          clk,
  input  logic          scan_en,
  input  logic [21:19]  phase,
  input  logic [42:0]   norm,
  output logic [15:0]   rsqrt_q,
  output logic [4:0]    shift_q,
  output logic          unit_q
);

  // Seed table, T[j] = round(2^18 / sqrt(j + 0.5)) is the largest n with (2j+1)(2n-1)^2 <= 2^39
  typedef logic [15:0] entry_t [64];
  typedef logic [21:0] offset_entry_t [64];

  function automatic entry_t seed_table();
    entry_t table_out;
    longint low;
    longint high;
    longint middle;
    longint odd;
    table_out = '{default: '0};
    for (int index = 16; index < 64; index++) begin
      low = 0;
      high = 1 << 17;
      for (int count = 0; count < 17; count++) begin
        middle = (low + high) / 2;
        odd = 2 * middle - 1;
        if (longint'(2 * index + 1) * odd * odd <= (longint'(1) << 39)) begin
          low = middle;
        end else begin
          high = middle;
        end
      end
      table_out[index] = 16'(low);
    end
    return table_out;
  endfunction

  localparam entry_t SEED = seed_table();

  function automatic entry_t square_table();
    entry_t table_out;
    table_out = '{default: '0};
    for (int index = 16; index < 64; index++) begin
      table_out[index] = 16'((longint'(SEED[index]) * longint'(SEED[index])) >> 16);
    end
    return table_out;
  endfunction

  localparam entry_t SQUARE = square_table();

  function automatic offset_entry_t offset_table();
    offset_entry_t table_out;
    table_out = '{default: '0};
    for (int index = 16; index < 64; index++) begin
      table_out[index] = 22'(longint'(index) * longint'(SQUARE[index]));
    end
    return table_out;
  endfunction

  localparam offset_entry_t OFFSET = offset_table();

  // Normalize to 2^14 <= x < 2^16
  logic [5:0]  exponent;
  logic [5:0]  even;
  logic [15:0] mantissa;
  logic [5:0]  index;
  logic [15:0] seed;
  logic [15:0] square;
  logic [21:0] offset;

  always_comb begin
    exponent = '0;
    for (int position = 1; position < 43; position++) begin
      if (norm[position]) exponent = 6'(position);
    end
  end

  assign even = {exponent[5:1], 1'b0};
  assign mantissa = 16'(norm >> (even - 6'd14));
  assign index = mantissa[15:10];

  assign seed = SEED[index];
  assign square = SQUARE[index];
  assign offset = OFFSET[index];

  // First stage
  logic [15:0] seed_q;
  logic [15:0] square_q;
  logic [21:0] offset_q;
  logic [9:0]  fraction_q;
  logic        seed_clock;

  clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (phase[19]),
    .test_enable (scan_en),
    .gated_clk   (seed_clock)
  );

  always_ff @(posedge seed_clock) begin
    seed_q <= seed;
    square_q <= square;
    offset_q <= offset;
    fraction_q <= mantissa[9:0];
    shift_q <= 5'(even[5:1] - 5'd1);
    unit_q <= (norm < 43'd1048576);
  end

  // Newton correction 2^16 - q
  logic [32:0]        product;
  logic signed [12:0] correction;
  logic signed [12:0] correction_q;
  logic               correction_clock;

  assign product = (33'(offset_q) << 10) + 33'(fraction_q) * 33'(square_q);
  assign correction = 13'(34'sd65536 - 34'(product >> 14));

  clock_gate u_correction_gate (
    .clk         (clk),
    .enable      (phase[20]),
    .test_enable (scan_en),
    .gated_clk   (correction_clock)
  );

  always_ff @(posedge correction_clock) begin
    correction_q <= correction;
  end

  // y = y0 + floor(y0 * (2^16 - q) / 2^17)
  logic signed [29:0] scaled;
  logic               rsqrt_clock;

  assign scaled = $signed({1'b0, seed_q}) * correction_q;

  clock_gate u_rsqrt_gate (
    .clk         (clk),
    .enable      (phase[21]),
    .test_enable (scan_en),
    .gated_clk   (rsqrt_clock)
  );

  always_ff @(posedge rsqrt_clock) begin
    rsqrt_q <= seed_q + 16'(scaled >>> 17);
  end

endmodule
