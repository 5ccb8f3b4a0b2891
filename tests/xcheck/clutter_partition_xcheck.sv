// Four-state reset check of the partition: no unknown control output after reset
`timescale 1ns / 1ps

module clutter_partition_xcheck;
  import presence_pkg::*;

  localparam real CLK_HALF_NS = 3.3335;
  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 600;
  localparam int CREDITS_AFTER_INIT = 4;

  logic                         clk;
  logic                         rst_n;
  logic                         link_valid;
  logic                         link_first;
  logic [63:0]                  link_data;
  logic                         link_credit;
  logic                         result_valid;
  logic [31:0]                  result_data;
  logic [CHIRPS_WIDTH-1:0]      cfg_chirps;
  logic [STEP_WIDTH-1:0]        cfg_step;
  logic [POWER_SHIFT_WIDTH-1:0] cfg_power_shift;
  logic                         test_mode;
  logic                         scan_en;
  logic [PARTITION_CHAINS-1:0]  scan_in;
  logic [PARTITION_CHAINS-1:0]  scan_out;

  clutter_partition u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .link_valid      (link_valid),
    .link_first      (link_first),
    .link_data       (link_data),
    .link_credit     (link_credit),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .cfg_chirps      (cfg_chirps),
    .cfg_step        (cfg_step),
    .cfg_power_shift (cfg_power_shift),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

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

  int          cycle;
  int          errors;
  int          checks;
  int          credits;
  int          first_credit;

  // Check of one output, with the cycle counted from the reset release
  task automatic expect_known(input string name, input logic [63:0] value, input bit unknown);
    checks++;
    if (unknown) begin
      errors++;
      if (errors <= 20) begin
        $error("XCHECK %s is %0b in cycle %0d after reset release", name, value, cycle);
      end
    end
  endtask

  initial begin
    errors = 0;
    checks = 0;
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
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Outputs sampled in the middle of each cycle
    for (cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      expect_known("link_credit", 64'(link_credit), $isunknown(link_credit));
      expect_known("result_valid", 64'(result_valid), $isunknown(result_valid));
      if (result_valid === 1'b1) begin
        expect_known("result_data", 64'(result_data), $isunknown(result_data));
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
      errors++;
      $error("XCHECK %0d link_credit pulses in %0d cycles, %0d expected", credits, CHECK_CYCLES, CREDITS_AFTER_INIT);
    end

    $display("XCHECK %0d cycles, %0d checks, first credit in cycle %0d, %0d credits",
             CHECK_CYCLES, checks, first_credit, credits);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d unknown outputs or missing events", errors);
    end
    $finish;
  end

endmodule
