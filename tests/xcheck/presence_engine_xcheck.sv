// Four-state reset check of the top: no unknown control output after reset
`timescale 1ns / 1ps

module presence_engine_xcheck;
  import presence_pkg::*;
  import xcheck_pkg::*;

  localparam int BUS_RESET_CYCLES = 2;
  localparam int CHECK_CYCLES = 900;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] THRESHOLD_ADDRESS = 12'h018;

  `include "../common/presence_engine_ports.svh"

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
  int first_ready;

  initial begin
    first_ready = -1;
    wait (core_released && bus_released);

    for (cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      expect_known("cube_ready", cube_ready, cycle);
      expect_known("zone_valid", zone_valid, cycle);
      expect_known("zone_irq", zone_irq, cycle);
      expect_known("s_axi_awready", s_axi_awready, cycle);
      expect_known("s_axi_wready", s_axi_wready, cycle);
      expect_known("s_axi_bvalid", s_axi_bvalid, cycle);
      expect_known("s_axi_arready", s_axi_arready, cycle);
      expect_known("s_axi_rvalid", s_axi_rvalid, cycle);
      if (zone_valid === 1'b1) begin
        expect_known("zone_data", zone_data, cycle);
      end
      if (s_axi_bvalid === 1'b1) begin
        expect_known("s_axi_bresp", s_axi_bresp, cycle);
      end
      if (s_axi_rvalid === 1'b1) begin
        expect_known("s_axi_rresp", s_axi_rresp, cycle);
        expect_known("s_axi_rdata", s_axi_rdata, cycle);
      end
      if (cube_ready === 1'b1 && first_ready < 0) begin
        first_ready = cycle;
      end
      @(negedge clk);
    end

    // The run must reach the end of initialization and both bus responses
    if (first_ready < 0) begin
      missing_event($sformatf("cube_ready never rose in %0d cycles", CHECK_CYCLES));
    end
    if (bus_responses != 2) begin
      missing_event($sformatf("%0d of 2 bus responses in %0d cycles", bus_responses, CHECK_CYCLES));
    end

    $display("XCHECK %0d cycles, %0d checks, cube_ready first high in cycle %0d, %0d bus responses",
             CHECK_CYCLES, checks, first_ready, bus_responses);
    verdict();
    $finish;
  end

endmodule
