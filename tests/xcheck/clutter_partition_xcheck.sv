// Four-state reset check of the partition: no unknown control output after reset
`timescale 1ns / 1ps

module clutter_partition_xcheck;
  import presence_pkg::*;
  import xcheck_pkg::*;

  localparam int CHECK_CYCLES = 600;
  localparam int CREDITS_AFTER_INIT = 4;

  `include "../common/clutter_partition_ports.svh"

  clutter_partition u_dut (.*);

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_NS) clk = ~clk;
  end

  // Every input starts unknown
  initial begin
    rst_n = 1'bx;
    link_valid = 1'bx;
    link_first = 1'bx;
    link_data = 'x;
    cfg_chirps = 'x;
    cfg_step = 'x;
    cfg_power_shift = 'x;
    test_mode = 1'bx;
    scan_en = 1'bx;
    scan_in = 'x;
  end

  // Outputs checked in each cycle counted from the reset release
  int cycle;
  int credits;
  int first_credit;

  initial begin
    credits = 0;
    first_credit = -1;

    // Unknown start, then the reset for its minimum length
    repeat (1 + $urandom_range(3)) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    link_valid = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    cfg_chirps = 8'd64;
    cfg_step = 4'($urandom_range(15));
    cfg_power_shift = 5'($urandom_range(31));
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Outputs sampled in the middle of each cycle
    for (cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      expect_known("link_credit", link_credit, cycle);
      expect_known("result_valid", result_valid, cycle);
      if (result_valid === 1'b1) begin
        expect_known("result_data", result_data, cycle);
      end
      if (link_credit === 1'b1) begin
        credits++;
        if (first_credit < 0) begin
          first_credit = cycle;
        end
      end
      @(negedge clk);
    end

    // The run must reach the credits that end initialization
    if (credits != CREDITS_AFTER_INIT) begin
      missing_event($sformatf("%0d link_credit pulses in %0d cycles, %0d expected",
                              credits, CHECK_CYCLES, CREDITS_AFTER_INIT));
    end

    $display("XCHECK %0d cycles, %0d checks, first credit in cycle %0d, %0d credits",
             CHECK_CYCLES, checks, first_credit, credits);
    verdict();
    $finish;
  end

endmodule
