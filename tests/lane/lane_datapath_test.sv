// Self-checking testbench of lane_datapath against the lane model
module lane_datapath_test;
  import lane_model::*;
  import lane_stimulus_pkg::*;

  localparam int MAX_LATENCY = 28;
  localparam int SPACING = 16;

  `include "lane_datapath_rig.svh"

  // Stimulus list
  typedef struct {
    window_t    window;
    basis_t     basis;
    logic [3:0] step;
    int         gap;
    int         feedback;
    bit         reset_after;
    string      name;
  } stimulus_t;

  stimulus_t stimuli[$];

  // Expected results in start order
  typedef struct {
    longint          start_cycle;
    basis_t          basis_next;
    residual_power_t residual_power;
    string           name;
  } expected_t;

  expected_t expected[$];
  basis_t    results[$];
  longint    cycle = 0;
  int        latency = -1;
  int        passed = 0;
  int        failed = 0;
  int        break_index = -1;
  logic      have_output = 1'b0;
  basis_t    held_basis;
  residual_power_t held_power;

  // Special cases met, counted from the model
  int residual_saturated = 0;
  int moved_saturated = 0;
  int renorm_saturated = 0;
  int unit_fallback = 0;
  int zero_windows = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Checker
  always @(posedge clk) begin
    #1;
    if (rst_n) begin
      if (done) begin
        if (expected.size() == 0) begin
          $display("ERROR cycle %0d: done without an update in flight", cycle);
          failed++;
        end else begin
          expected_t head;
          head = expected.pop_front();
          if (latency < 0) begin
            latency = int'(cycle - head.start_cycle);
            $display("measured LATENCY = %0d cycles", latency);
          end
          if (cycle - head.start_cycle != longint'(latency)) begin
            $display("ERROR %s: done after %0d cycles, expected %0d", head.name, cycle - head.start_cycle, latency);
            failed++;
          end else if (basis_next !== head.basis_next || residual_power !== head.residual_power) begin
            $display("ERROR %s: outputs differ from the model", head.name);
            for (int index = 0; index < 8; index++) begin
              $display("  u%0d  got (%0d, %0d)  expected (%0d, %0d)", index,
                       $signed(basis_next[36*index +: 18]), $signed(basis_next[36*index+18 +: 18]),
                       $signed(head.basis_next[36*index +: 18]), $signed(head.basis_next[36*index+18 +: 18]));
            end
            $display("  e   got %0d  expected %0d", residual_power, head.residual_power);
            failed++;
          end else begin
            passed++;
          end
          held_basis = basis_next;
          held_power = residual_power;
          have_output = 1'b1;
        end
      end else if (have_output && (basis_next !== held_basis || residual_power !== held_power)) begin
        $display("ERROR cycle %0d: outputs changed between two done pulses", cycle);
        failed++;
        held_basis = basis_next;
        held_power = residual_power;
      end
    end
  end

  function automatic sram_basis_t random_sram_basis();
    sram_basis_t result;
    for (int index = 0; index < 16; index++) begin
      result[12*index +: 12] = random_sample(2048);
    end
    return result;
  endfunction

  // One part of one element set, all others zero
  function automatic basis_t single_part_basis(int part, int value);
    basis_t result;
    result = '0;
    result[18*part +: 18] = 18'(value);
    return result;
  endfunction

  // A static return at one phase ramp and amplitude, with noise
  function automatic window_t clutter_window(int amplitude, int chirp, int noise);
    window_t result;
    real angle;
    for (int index = 0; index < 8; index++) begin
      angle = 0.7 * (index + chirp) + 0.002 * chirp * chirp;
      result[24*index +: 12] = random_sample(noise) + 12'($rtoi(amplitude * $cos(angle)));
      result[24*index+12 +: 12] = random_sample(noise) + 12'($rtoi(amplitude * $sin(angle)));
    end
    return result;
  endfunction

  function automatic void add(window_t stimulus_window, basis_t stimulus_basis, logic [3:0] stimulus_step, string name);
    stimulus_t item;
    item.window = stimulus_window;
    item.basis = stimulus_basis;
    item.step = stimulus_step;
    item.gap = SPACING - 1;
    item.feedback = 0;
    item.reset_after = 1'b0;
    item.name = name;
    stimuli.push_back(item);
  endfunction

  // Directed cases at the minimum spacing
  function automatic void add_directed();
    add(constant_window(0, 0), unit_basis(), 4'd0, "zero window, unit basis");
    add(constant_window(0, 0), random_basis(131072), 4'd0, "zero window, random basis");
    add(constant_window(0, 0), constant_basis(0, 0), 4'd3, "zero window, zero basis");
    add(constant_window(0, 0), constant_basis(255, 0), 4'd0, "norm just below 2^20");
    add(constant_window(0, 0), constant_basis(256, 0), 4'd0, "norm at 2^20");
    add(constant_window(0, 0), single_part_basis(1, 1024), 4'd0, "norm at 2^20 in one part");
    add(constant_window(0, 0), single_part_basis(0, 1023), 4'd0, "norm just below 2^20 in one part");
    add(constant_window(-2048, -2048), unit_basis(), 4'd0, "full scale negative, unit basis");
    add(constant_window(2047, 2047), unit_basis(), 4'd0, "full scale positive, unit basis");
    add(constant_window(-2048, -2048), constant_basis(-131072, -131072), 4'd0, "full scale window and basis");
    add(constant_window(2047, -2048), constant_basis(-131072, 131071), 4'd0, "full scale window, opposed basis");
    add(constant_window(-2048, 2047), constant_basis(131071, -131072), 4'd15, "full scale, largest step setting");
    add(random_window(2048), constant_basis(-131072, -131072), 4'd0, "random window, full scale basis");
    add(constant_window(1, 0), unit_basis(), 4'd0, "smallest window");
    add(constant_window(0, 0), single_part_basis(0, 131071), 4'd0, "one part at full scale");
    add(constant_window(0, 0), single_part_basis(0, -131072), 4'd0, "one part at negative full scale");
    add(constant_window(0, 0), single_part_basis(5, 33128), 4'd0, "renormalized part over 2^17");
    add(constant_window(0, 0), single_part_basis(10, -33128), 4'd0, "renormalized part under -2^17");
    add(constant_window(100, -50), constant_basis(100, 0), 4'd0, "tiny basis with a step");
    for (int exponent = 0; exponent < 12; exponent++) begin
      window_t boundary;
      boundary = constant_window(0, 0);
      boundary[11:0] = 12'(1 << exponent);
      add(boundary, unit_basis(), 4'(exponent), $sformatf("energy 2^%0d", 2 * exponent));
      boundary[11:0] = 12'((1 << exponent) - 1);
      add(boundary, unit_basis(), 4'(15 - exponent), $sformatf("energy below 2^%0d", 2 * exponent));
    end
  endfunction

  // Random updates of every kind, mostly at the minimum spacing
  function automatic void add_random(int count);
    for (int index = 0; index < count; index++) begin
      window_t stimulus_window;
      basis_t stimulus_basis;
      case ($urandom_range(7, 0))
        0: stimulus_window = random_window(2048);
        1: stimulus_window = random_window(64);
        2: stimulus_window = random_window(4);
        3: stimulus_window = constant_window(($urandom_range(1, 0) == 1) ? 2047 : -2048, ($urandom_range(1, 0) == 1) ? 2047 : -2048);
        4: stimulus_window = constant_window(0, 0);
        default: stimulus_window = random_window(int'($urandom_range(2048, 1)));
      endcase
      case ($urandom_range(6, 0))
        0: stimulus_basis = random_basis(131072);
        1: stimulus_basis = random_basis(46341);
        2: stimulus_basis = random_basis(512);
        3: stimulus_basis = basis_load(random_sram_basis());
        4: stimulus_basis = single_part_basis(int'($urandom_range(15, 0)), int'($urandom_range(131071, 0)) - 65536);
        default: stimulus_basis = random_basis(int'($urandom_range(131072, 1)));
      endcase
      add(stimulus_window, stimulus_basis, 4'($urandom_range(15, 0)), $sformatf("random update %0d", index));
      if ($urandom_range(7, 0) == 0) begin
        stimuli[$].step = 4'd0;
      end
      // Large aligned window and basis with a small step setting move the basis past 2^19
      if ($urandom_range(7, 0) == 0) begin
        stimuli[$].window = constant_window(-2048 + int'($urandom_range(64, 0)), -2048 + int'($urandom_range(64, 0)));
        stimuli[$].basis = constant_basis(-131072 + int'($urandom_range(8192, 0)), -131072 + int'($urandom_range(8192, 0)));
        stimuli[$].step = 4'($urandom_range(1, 0));
      end
      if ($urandom_range(9, 0) == 0) begin
        stimuli[$].gap = SPACING - 1 + int'($urandom_range(24, 1));
      end
    end
  endfunction

  // Two cells alternating, each fed its own result as the lane loop does
  function automatic void add_tracking(int chirps);
    for (int chirp = 0; chirp < chirps; chirp++) begin
      add(clutter_window(1500, chirp, 3), unit_basis(), 4'd1, $sformatf("strong cell, chirp %0d", chirp));
      if (chirp > 0) stimuli[$].feedback = 2;
      add(clutter_window(12, chirp + 5, 1), unit_basis(), 4'd1, $sformatf("weak cell, chirp %0d", chirp));
      if (chirp > 0) stimuli[$].feedback = 2;
    end
  endfunction

  // Count the saturating cases that the model meets in one update
  function automatic void count_cases(stimulus_t item, lane_trace_t trace, basis_t next);
    longint pi;
    longint pq;
    longint ri;
    longint rq;
    longint vi;
    longint vq;
    int shift;
    bit residual_hit;
    bit moved_hit;
    bit renorm_hit;
    if (trace.norm_reset) unit_fallback++;
    if (trace.energy == 0) zero_windows++;
    pi = longint'($signed(trace.projection_i));
    pq = longint'($signed(trace.projection_q));
    shift = int'(item.step) + int'(trace.energy_exponent) - 8;
    residual_hit = 1'b0;
    moved_hit = 1'b0;
    renorm_hit = 1'b0;
    for (int index = 0; index < 8; index++) begin
      ri = window_i(item.window, index) * 16 - ((pi * basis_i(item.basis, index) - pq * basis_q(item.basis, index)) >>> 17);
      rq = window_q(item.window, index) * 16 - ((pi * basis_q(item.basis, index) + pq * basis_i(item.basis, index)) >>> 17);
      if (ri != saturate(ri, 20) || rq != saturate(rq, 20)) residual_hit = 1'b1;
      ri = saturate(ri, 20);
      rq = saturate(rq, 20);
      vi = basis_i(item.basis, index) + floor_shift(pi * ri + pq * rq, shift);
      vq = basis_q(item.basis, index) + floor_shift(pi * rq - pq * ri, shift);
      if (vi != saturate(vi, 20) || vq != saturate(vq, 20)) moved_hit = 1'b1;
    end
    if (!trace.norm_reset) begin
      for (int index = 0; index < 16; index++) begin
        if ($signed(next[18*index +: 18]) == 131071 || $signed(next[18*index +: 18]) == -131072) renorm_hit = 1'b1;
      end
    end
    residual_saturated += int'(residual_hit);
    moved_saturated += int'(moved_hit);
    renorm_saturated += int'(renorm_hit);
  endfunction

  // Drive one start with its expected outputs, then random inputs until the next
  task automatic issue(stimulus_t item);
    expected_t entry;
    lane_trace_t trace;
    basis_t next;
    residual_power_t power;
    if (item.feedback > 0) begin
      item.basis = results[results.size() - item.feedback];
    end
    trace = lane_update_trace(item.window, item.basis, item.step, next, power);
    count_cases(item, trace, next);
    results.push_back(next);
    entry.start_cycle = cycle;
    entry.basis_next = next;
    entry.residual_power = power;
    entry.name = item.name;
    if (results.size() - 1 == break_index) begin
      entry.residual_power[0] = ~entry.residual_power[0];
      $display("note: expected residual power of %s deliberately broken", item.name);
    end
    if (!item.reset_after) expected.push_back(entry);
    start = 1'b1;
    window = item.window;
    basis = item.basis;
    step = item.step;
    idle(1);
    start = 1'b0;
    if (item.reset_after) begin
      idle(10);
      rst_n = 1'b0;
      idle(3);
      rst_n = 1'b1;
      have_output = 1'b0;
      idle(MAX_LATENCY);
    end
    idle(item.gap);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #2;
      if (!start) begin
        window = random_window(2048);
        basis = random_basis(131072);
        step = 4'($urandom_range(15, 0));
      end
    end
  endtask

  initial begin
    int count;
    if (!$value$plusargs("updates=%d", count)) count = 3000;
    if (!$value$plusargs("break=%d", break_index)) break_index = -1;

    add_directed();
    add_random(count);
    stimuli[$].gap = MAX_LATENCY;
    add_tracking(64);
    stimuli[$].gap = MAX_LATENCY;
    add(random_window(2048), random_basis(131072), 4'd1, "dropped by a reset in flight");
    stimuli[$].reset_after = 1'b1;
    add_random(100);
    stimuli[$].gap = MAX_LATENCY + 4;

    idle(4);
    rst_n = 1'b1;
    idle(2);
    while (stimuli.size() > 0) begin
      issue(stimuli.pop_front());
    end

    $display("cases: %0d residual saturations, %0d moved basis saturations, %0d renormalization saturations, %0d unit fallbacks, %0d zero windows",
             residual_saturated, moved_saturated, renorm_saturated, unit_fallback, zero_windows);
    if (expected.size() != 0) begin
      $display("ERROR: %0d updates never finished", expected.size());
      failed += expected.size();
    end
    if (latency > MAX_LATENCY) begin
      $display("ERROR: LATENCY %0d is over %0d", latency, MAX_LATENCY);
      failed++;
    end
    if (latency != u_dut.LATENCY) begin
      $display("ERROR: measured latency %0d, module declares %0d", latency, u_dut.LATENCY);
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("lane_datapath_test PASS");
      $finish;
    end else begin
      $display("lane_datapath_test FAIL");
      $fatal(1, "lane_datapath_test failed");
    end
  end

endmodule
