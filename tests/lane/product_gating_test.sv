// Clock gating of the lane multipliers' output rows against the update schedule
module product_gating_test;

  localparam int UNITS = 8;

  `include "lane_datapath_rig.svh"

  // Units 0 to 3 are the projector's pairs, 4 to 7 the normalizer's multipliers
  logic [UNITS-1:0] gate_enable;
  logic [85:0]      rows [UNITS];

  assign gate_enable[0] = u_dut.u_projector.g_pair[0].u_multiplier.u_product_gate.enable;
  assign gate_enable[1] = u_dut.u_projector.g_pair[1].u_multiplier.u_product_gate.enable;
  assign gate_enable[2] = u_dut.u_projector.g_pair[2].u_multiplier.u_product_gate.enable;
  assign gate_enable[3] = u_dut.u_projector.g_pair[3].u_multiplier.u_product_gate.enable;
  assign gate_enable[4] = u_dut.u_normalizer.g_multiplier[0].u_multiplier.u_product_gate.enable;
  assign gate_enable[5] = u_dut.u_normalizer.g_multiplier[1].u_multiplier.u_product_gate.enable;
  assign gate_enable[6] = u_dut.u_normalizer.g_multiplier[2].u_multiplier.u_product_gate.enable;
  assign gate_enable[7] = u_dut.u_normalizer.g_multiplier[3].u_multiplier.u_product_gate.enable;

  assign rows[0] = 86'({u_dut.u_projector.g_pair[0].u_multiplier.sum_q, u_dut.u_projector.g_pair[0].u_multiplier.carry_q});
  assign rows[1] = 86'({u_dut.u_projector.g_pair[1].u_multiplier.sum_q, u_dut.u_projector.g_pair[1].u_multiplier.carry_q});
  assign rows[2] = 86'({u_dut.u_projector.g_pair[2].u_multiplier.sum_q, u_dut.u_projector.g_pair[2].u_multiplier.carry_q});
  assign rows[3] = 86'({u_dut.u_projector.g_pair[3].u_multiplier.sum_q, u_dut.u_projector.g_pair[3].u_multiplier.carry_q});
  assign rows[4] = {u_dut.u_normalizer.g_multiplier[0].u_multiplier.sum_q, u_dut.u_normalizer.g_multiplier[0].u_multiplier.carry_q};
  assign rows[5] = {u_dut.u_normalizer.g_multiplier[1].u_multiplier.sum_q, u_dut.u_normalizer.g_multiplier[1].u_multiplier.carry_q};
  assign rows[6] = {u_dut.u_normalizer.g_multiplier[2].u_multiplier.sum_q, u_dut.u_normalizer.g_multiplier[2].u_multiplier.carry_q};
  assign rows[7] = {u_dut.u_normalizer.g_multiplier[3].u_multiplier.sum_q, u_dut.u_normalizer.g_multiplier[3].u_multiplier.carry_q};

  // Bit t is set when an update started t cycles ago, and a reset drops every update in flight
  logic [27:1] history = '0;

  always @(posedge clk) history <= rst_n ? {history[26:1], start} : '0;

  // Issue cycles of the specification's schedule: the projector's 1 to 14,
  // the normalizer's square cycles 10 to 17 and renormalize cycles 22 to 25
  function automatic logic [UNITS-1:0] issued(logic [27:1] starts);
    logic projector;
    logic normalizer;
    projector = |starts[14:1];
    normalizer = (|starts[17:10]) | (|starts[25:22]);
    return {{4{normalizer}}, {4{projector}}};
  endfunction

  function automatic string unit_name(int unit);
    return (unit < 4) ? $sformatf("projector unit %0d", unit) : $sformatf("normalizer unit %0d", unit - 4);
  endfunction

  int passed = 0;
  int failed = 0;
  int shown = 0;
  int enable_errors = 0;
  int row_errors = 0;
  bit checking = 1'b0;
  longint cycle = 0;
  logic [UNITS-1:0] issued_before;
  logic [85:0]      rows_before [UNITS];
  logic             busy_before;
  int loads [UNITS];
  int holds_busy [UNITS];
  int holds_idle [UNITS];

  function automatic void report(int unit, string what);
    failed++;
    if (shown < 20) begin
      $display("ERROR %s, cycle %0d: %s", unit_name(unit), cycle, what);
      shown++;
    end
  endfunction

  // Checker, mid-cycle, when the schedule registers and the rows are settled
  always @(negedge clk) begin
    logic [UNITS-1:0] expected;
    expected = issued(history);
    cycle++;
    if (checking) begin
      for (int unit = 0; unit < UNITS; unit++) begin
        if (gate_enable[unit] !== expected[unit]) begin
          enable_errors++;
          report(unit, $sformatf("gate enable %b outside the schedule's %b", gate_enable[unit], expected[unit]));
        end else begin
          passed++;
        end

        if (issued_before[unit]) begin
          if (rows[unit] !== rows_before[unit]) loads[unit]++;
        end else if (rows[unit] !== rows_before[unit]) begin
          row_errors++;
          report(unit, "rows loaded in a cycle that issued nothing to the unit");
        end else begin
          passed++;
          if (busy_before) holds_busy[unit]++;
          else holds_idle[unit]++;
        end
      end
    end
    issued_before = expected;
    busy_before = |history;
    for (int unit = 0; unit < UNITS; unit++) rows_before[unit] = rows[unit];
  end

  function automatic logic [191:0] random_window();
    logic [191:0] result;
    for (int part = 0; part < 16; part++) result[12*part +: 12] = 12'($urandom);
    return result;
  endfunction

  function automatic logic [287:0] random_basis();
    logic [287:0] result;
    for (int part = 0; part < 16; part++) result[18*part +: 18] = 18'($urandom);
    return result;
  endfunction

  // Starts mostly 16 cycles apart as in a lane at full rate, some further
  // apart, some after long idle stretches, and now and then a reset in flight
  initial begin
    int count;
    int gap;
    if (!$value$plusargs("updates=%d", count)) count = 2000;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    checking = 1'b1;
    repeat (10) @(negedge clk);

    for (int index = 0; index < count; index++) begin
      window = random_window();
      basis = random_basis();
      step = 4'($urandom_range(15, 0));
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;

      case ($urandom_range(19, 0))
        0, 1, 2: gap = int'($urandom_range(40, 17));
        3:       gap = int'($urandom_range(90, 41));
        default: gap = 16;
      endcase

      for (int wait_cycle = 1; wait_cycle < gap; wait_cycle++) begin
        if (index % 97 == 50 && wait_cycle == 9) rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
      end
    end
    repeat (40) @(negedge clk);

    for (int unit = 0; unit < UNITS; unit++) begin
      $display("%s: rows loaded in %0d issue cycles, held in %0d cycles between issues and %0d idle",
               unit_name(unit), loads[unit], holds_busy[unit], holds_idle[unit]);
      if (loads[unit] == 0 || holds_busy[unit] == 0 || holds_idle[unit] == 0) begin
        $display("ERROR %s: the run did not reach every kind of cycle", unit_name(unit));
        failed++;
      end
    end
    $display("gate enable off the schedule in %0d unit cycles, rows loaded outside it in %0d", enable_errors, row_errors);
    $display("%0d cycles, %0d passed, %0d failed", cycle, passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("product_gating_test PASS");
      $finish;
    end else begin
      $display("product_gating_test FAIL");
      $fatal(1, "product_gating_test failed");
    end
  end

endmodule
