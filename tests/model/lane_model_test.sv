// Hand-worked values for the lane model
module lane_model_test;
  import lane_model::*;

  int errors = 0;

  function automatic void check(string name, longint actual, longint expected);
    if (actual != expected) begin
      $display("FAIL %s: got %0d, expected %0d", name, actual, expected);
      errors++;
    end else begin
      $display("ok   %s = %0d", name, actual);
    end
  endfunction

  function automatic window_t constant_window(int value_i, int value_q);
    window_t window;
    for (int index = 0; index < 8; index++) begin
      window[24*index +: 24] = {12'(value_q), 12'(value_i)};
    end
    return window;
  endfunction

  initial begin
    window_t window;
    basis_t basis;
    basis_t next;
    sram_basis_t stored;
    residual_power_t power;
    lane_trace_t trace;
    basis_t single;

    // table against its formula
    for (int index = 16; index < 64; index++) begin
      real exact;
      exact = 65536.0 / $sqrt((index + 0.5) / 16.0);
      check($sformatf("T[%0d]", index), longint'(rsqrt_table(index)), longint'($rtoi(exact + 0.5)));
    end

    // inverse square root
    check("rsqrt(2^20)", longint'(rsqrt(43'd1 << 20)), 65513);
    check("exponent(2^20)", longint'(rsqrt_exponent(43'd1 << 20)), 20);
    check("rsqrt(2^34)", longint'(rsqrt(43'd1 << 34)), 65513);
    check("rsqrt(2^34 - 1)", longint'(rsqrt((43'd1 << 34) - 1)), 32767);
    check("exponent(2^34 - 1)", longint'(rsqrt_exponent((43'd1 << 34) - 1)), 32);
    check("rsqrt(3 * 2^33)", longint'(rsqrt(43'd3 << 33)), 53502);
    check("seed(3 * 2^33)", longint'(rsqrt_seed(43'd3 << 33)), 52961);
    check("rsqrt(2^42)", longint'(rsqrt(43'd1 << 42)), 65513);
    check("exponent(2^42)", longint'(rsqrt_exponent(43'd1 << 42)), 42);

    // window energy
    window = constant_window(-2048, -2048);
    check("E(full scale)", longint'(window_energy(window)), 64'd1 << 26);
    check("k(full scale)", longint'(energy_exponent(window_energy(window))), 26);
    check("k(0)", longint'(energy_exponent(27'd0)), 0);
    check("k(1)", longint'(energy_exponent(27'd1)), 0);
    check("k(16389)", longint'(energy_exponent(27'd16389)), 14);

    // unit basis on a constant window
    window = constant_window(100, 0);
    trace = lane_update_trace(window, unit_basis(), 4'd2, next, power);
    check("E", longint'(trace.energy), 80000);
    check("k", longint'(trace.energy_exponent), 16);
    check("p.I", longint'($signed(trace.projection_i)), 4525);
    check("p.Q", longint'($signed(trace.projection_q)), 0);
    check("e", longint'(power), 0);
    check("N", longint'(trace.norm), 64'd17182872200);
    check("a", longint'(trace.norm_exponent), 34);
    check("y", longint'(trace.rsqrt), 65509);
    for (int index = 0; index < 8; index++) begin
      check($sformatf("u%0d.I", index), longint'($signed(next[36*index +: 18])), 46325);
      check($sformatf("u%0d.Q", index), longint'($signed(next[36*index+18 +: 18])), 0);
    end

    // a whole frame of it returns the unit basis to SRAM
    basis = basis_load(unit_sram_basis());
    for (int chirp = 7; chirp < 128; chirp++) begin
      lane_update(window, basis, 4'd2, next, power);
      basis = next;
      if (power != 0) check($sformatf("e at chirp %0d", chirp), longint'(power), 0);
    end
    stored = basis_store(basis);
    check("stored after a frame", longint'(stored == unit_sram_basis()), 1);

    // same with a rotated phase
    window = constant_window(-60, 80);
    basis = basis_load(unit_sram_basis());
    for (int chirp = 7; chirp < 128; chirp++) begin
      lane_update(window, basis, 4'd3, next, power);
      basis = next;
      if (power != 0) check($sformatf("e at chirp %0d, rotated", chirp), longint'(power), 0);
    end
    // The floors turn the phase of the basis slowly, which leaves its span alone.
    stored = basis_store(basis);
    check("stored u0, rotated", longint'(stored[23:0]), longint'({-12'sd7, 12'sd724}));
    check("stored span, rotated", longint'(stored == {8{stored[23:0]}}), 1);

    // zero window leaves the basis alone apart from renormalization
    lane_update(constant_window(0, 0), unit_basis(), 4'd0, next, power);
    check("e(zero window)", longint'(power), 0);
    check("u0.I(zero window)", longint'($signed(next[17:0])), 46324);

    // a basis too short to renormalize falls back to the unit basis
    single = '0;
    single[17:0] = 18'd1000;
    trace = lane_update_trace(constant_window(0, 0), single, 4'd0, next, power);
    check("norm reset flag", longint'(trace.norm_reset), 1);
    check("norm reset basis", longint'(next == unit_basis()), 1);

    // write-back rounding and saturation
    check("store 46341", longint'($signed(store_part(46341))), 724);
    check("store 46367", longint'($signed(store_part(46367))), 724);
    check("store 46368", longint'($signed(store_part(46368))), 725);
    check("store -46368", longint'($signed(store_part(-46368))), -724);
    check("store -46369", longint'($signed(store_part(-46369))), -725);
    check("store 131039", longint'($signed(store_part(131039))), 2047);
    check("store 131040", longint'($signed(store_part(131040))), 2047);
    check("store 131071", longint'($signed(store_part(131071))), 2047);
    check("store -131072", longint'($signed(store_part(-131072))), -2048);
    basis = '0;
    basis[17:0] = 18'sd131071;
    basis[35:18] = -18'sd131072;
    basis[287:270] = 18'sd46368;
    stored = basis_store(basis);
    check("stored u0.I", longint'($signed(stored[11:0])), 2047);
    check("stored u0.Q", longint'($signed(stored[23:12])), -2048);
    check("stored u7.Q", longint'($signed(stored[191:180])), 725);
    check("sram 2 word", longint'(sram_word(stored, 2)), 64'h2d5000000000_0000);

    // load
    basis = basis_load(stored);
    check("load u0.I", longint'($signed(basis[17:0])), 131008);
    check("load u0.Q", longint'($signed(basis[35:18])), -131072);
    check("load unit", longint'(basis_load(unit_sram_basis()) == {8{18'd0, 18'd46336}}), 1);

    // power scaling
    check("P16 small", longint'(power_scale(42'd12345, 5'd3)), 1543);
    check("P16 clamp", longint'(power_scale(42'd1 << 40, 5'd0)), 65535);
    check("P16 shift 25", longint'(power_scale(42'd1 << 40, 5'd25)), 32768);
    check("P16 edge", longint'(power_scale(42'd65535, 5'd0)), 65535);
    check("P16 over", longint'(power_scale(42'd131071, 5'd0)), 65535);
    check("P16 max shift", longint'(power_scale(42'h3ff_ffff_ffff, 5'd31)), 2047);

    if (errors != 0) $fatal(1, "%0d checks failed", errors);
    $display("PASS");
    $finish;
  end
endmodule
