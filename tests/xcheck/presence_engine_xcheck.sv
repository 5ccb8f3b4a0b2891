// Four-state reset check of the top: no unknown control output after reset
`timescale 1ns / 1ps

module presence_engine_xcheck;
  import presence_pkg::*;

  localparam real CLK_HALF_NS = 3.3335;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int BUS_RESET_CYCLES = 2;
  localparam int CHECK_CYCLES = 900;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] THRESHOLD_ADDRESS = 12'h018;

  logic                  clk;
  logic                  rst_n;
  logic                  axi_clk;
  logic                  axi_rst_n;
  logic                  cube_valid;
  logic                  cube_first;
  logic [63:0]           cube_data;
  logic                  cube_ready;
  logic                  zone_valid;
  logic [31:0]           zone_data;
  logic                  zone_ready;
  logic                  zone_irq;
  logic [11:0]           s_axi_awaddr;
  logic [2:0]            s_axi_awprot;
  logic                  s_axi_awvalid;
  logic                  s_axi_awready;
  logic [31:0]           s_axi_wdata;
  logic [3:0]            s_axi_wstrb;
  logic                  s_axi_wvalid;
  logic                  s_axi_wready;
  logic [1:0]            s_axi_bresp;
  logic                  s_axi_bvalid;
  logic                  s_axi_bready;
  logic [11:0]           s_axi_araddr;
  logic [2:0]            s_axi_arprot;
  logic                  s_axi_arvalid;
  logic                  s_axi_arready;
  logic [31:0]           s_axi_rdata;
  logic [1:0]            s_axi_rresp;
  logic                  s_axi_rvalid;
  logic                  s_axi_rready;
  logic                  test_mode;
  logic                  scan_en;
  logic [TOP_CHAINS-1:0] scan_in;
  logic [TOP_CHAINS-1:0] scan_out;

  presence_engine u_dut (.*);

  // Clocks: every second rising edge of clk is one of axi_clk, in the same time step
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(CLK_HALF_NS);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(CLK_HALF_NS);
      clk = 1'b0;
    end
  end

  // Every input starts unknown
  initial begin
    rst_n = 1'bx;
    axi_rst_n = 1'bx;
    cube_valid = 1'bx;
    cube_first = 1'bx;
    cube_data = 'x;
    zone_ready = 1'bx;
    s_axi_awaddr = 'x;
    s_axi_awprot = 'x;
    s_axi_awvalid = 1'bx;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    s_axi_wvalid = 1'bx;
    s_axi_bready = 1'bx;
    s_axi_araddr = 'x;
    s_axi_arprot = 'x;
    s_axi_arvalid = 1'bx;
    s_axi_rready = 1'bx;
    test_mode = 1'bx;
    scan_en = 1'bx;
    scan_in = 'x;
  end

  // Resets asserted together, each released after its minimum length
  event reset_start;
  bit   core_released;
  bit   bus_released;

  initial begin
    repeat (1 + $urandom_range(3)) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    cube_valid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    -> reset_start;
  end

  initial begin
    @(reset_start);
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    @(reset_start);
    repeat (BUS_RESET_CYCLES) @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1'b1;
    bus_released = 1'b1;
  end

  // Ready inputs toggle at random once the resets are applied
  always @(negedge clk) begin
    if (rst_n === 1'b0 || core_released) begin
      zone_ready <= 1'($urandom_range(1));
    end
  end

  always @(posedge axi_clk) begin
    if (axi_rst_n === 1'b0 || bus_released) begin
      s_axi_bready <= #1 1'($urandom_range(1));
      s_axi_rready <= #1 1'($urandom_range(1));
    end
  end

  // One write and one read offered from the first bus cycle after the resets.
  // The slave takes them once the core has cleared its memories.
  int bus_responses;

  initial begin
    bus_responses = 0;
    wait (core_released && bus_released);
    @(posedge axi_clk);
    #1;
    s_axi_awaddr = THRESHOLD_ADDRESS;
    s_axi_awprot = 3'b000;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = 32'h0000_1000;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = STATUS_ADDRESS;
    s_axi_arprot = 3'b000;
    s_axi_arvalid = 1'b1;
    fork
      begin
        do @(posedge axi_clk); while (s_axi_awready !== 1'b1);
        #1;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 'x;
      end
      begin
        do @(posedge axi_clk); while (s_axi_wready !== 1'b1);
        #1;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = 'x;
        s_axi_wstrb = 'x;
      end
      begin
        do @(posedge axi_clk); while (s_axi_arready !== 1'b1);
        #1;
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 'x;
      end
      begin
        do @(posedge axi_clk); while (!(s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1));
        bus_responses++;
      end
      begin
        do @(posedge axi_clk); while (!(s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1));
        bus_responses++;
      end
    join
  end

  // Output checks, in the middle of each clk cycle
  int cycle;
  int errors;
  int checks;
  int first_ready;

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
    first_ready = -1;
    wait (core_released && bus_released);

    for (cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      expect_known("cube_ready", 64'(cube_ready), $isunknown(cube_ready));
      expect_known("zone_valid", 64'(zone_valid), $isunknown(zone_valid));
      expect_known("zone_irq", 64'(zone_irq), $isunknown(zone_irq));
      expect_known("s_axi_awready", 64'(s_axi_awready), $isunknown(s_axi_awready));
      expect_known("s_axi_wready", 64'(s_axi_wready), $isunknown(s_axi_wready));
      expect_known("s_axi_bvalid", 64'(s_axi_bvalid), $isunknown(s_axi_bvalid));
      expect_known("s_axi_arready", 64'(s_axi_arready), $isunknown(s_axi_arready));
      expect_known("s_axi_rvalid", 64'(s_axi_rvalid), $isunknown(s_axi_rvalid));
      if (zone_valid === 1'b1) begin
        expect_known("zone_data", 64'(zone_data), $isunknown(zone_data));
      end
      if (s_axi_bvalid === 1'b1) begin
        expect_known("s_axi_bresp", 64'(s_axi_bresp), $isunknown(s_axi_bresp));
      end
      if (s_axi_rvalid === 1'b1) begin
        expect_known("s_axi_rresp", 64'(s_axi_rresp), $isunknown(s_axi_rresp));
        expect_known("s_axi_rdata", 64'(s_axi_rdata), $isunknown(s_axi_rdata));
      end
      if (cube_ready === 1'b1 && first_ready < 0) begin
        first_ready = cycle;
      end
      @(negedge clk);
    end

    // The run must reach the end of initialization and both bus responses
    if (first_ready < 0) begin
      errors++;
      $error("XCHECK cube_ready never rose in %0d cycles", CHECK_CYCLES);
    end
    if (bus_responses != 2) begin
      errors++;
      $error("XCHECK %0d of 2 bus responses in %0d cycles", bus_responses, CHECK_CYCLES);
    end

    $display("XCHECK %0d cycles, %0d checks, cube_ready first high in cycle %0d, %0d bus responses",
             CHECK_CYCLES, checks, first_ready, bus_responses);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d unknown outputs or missing events", errors);
    end
    $finish;
  end

endmodule
