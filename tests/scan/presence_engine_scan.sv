// Scan shift through every chain of the top netlist and its partitions
`timescale 1ns / 1ps

module presence_engine_scan;
  import presence_pkg::*;
  import scan_shift_pkg::*;

  localparam int CHAINS = TOP_CHAINS;
  localparam int PINS = CHAINS + 2 * PARTITIONS * PARTITION_CHAINS;
  localparam int SPARE_CYCLES = 32;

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
  logic [CHAINS-1:0]     scan_in;
  logic [CHAINS-1:0]     scan_out;

  presence_engine u_dut (.*);

  // Partition scan pins, seen from inside the top
  logic [PARTITION_CHAINS-1:0] partition_scan_in [PARTITIONS];
  logic [PARTITION_CHAINS-1:0] partition_scan_out [PARTITIONS];

  assign partition_scan_in[0] = u_dut.u_partition_0.scan_in;
  assign partition_scan_in[1] = u_dut.u_partition_1.scan_in;
  assign partition_scan_in[2] = u_dut.u_partition_2.scan_in;
  assign partition_scan_in[3] = u_dut.u_partition_3.scan_in;
  assign partition_scan_out[0] = u_dut.u_partition_0.scan_out;
  assign partition_scan_out[1] = u_dut.u_partition_1.scan_out;
  assign partition_scan_out[2] = u_dut.u_partition_2.scan_out;
  assign partition_scan_out[3] = u_dut.u_partition_3.scan_out;

  // Watched pins: the top's scan_out first, then each partition's scan_in
  // and scan_out
  function automatic int partition_pin(int partition, int chain, bit output_side);
    return CHAINS + 2 * PARTITION_CHAINS * partition + (output_side ? PARTITION_CHAINS : 0) + chain;
  endfunction

  function automatic string pin_name(int pin);
    int partition;
    int offset;
    if (pin < CHAINS) begin
      return $sformatf("scan_out[%0d]", pin);
    end
    partition = (pin - CHAINS) / (2 * PARTITION_CHAINS);
    offset = (pin - CHAINS) % (2 * PARTITION_CHAINS);
    return $sformatf("u_partition_%0d.%s[%0d]", partition,
                     offset < PARTITION_CHAINS ? "scan_in" : "scan_out", offset % PARTITION_CHAINS);
  endfunction

  function automatic logic pin_value(int pin);
    int partition;
    int offset;
    if (pin < CHAINS) begin
      return scan_out[pin];
    end
    partition = (pin - CHAINS) / (2 * PARTITION_CHAINS);
    offset = (pin - CHAINS) % (2 * PARTITION_CHAINS);
    return offset < PARTITION_CHAINS ? partition_scan_in[partition][offset]
                                     : partition_scan_out[partition][offset - PARTITION_CHAINS];
  endfunction

  // Expected arrivals
  // Chain k runs through its top segment into partition k/2 at chain
  // 2(k mod 2), then through chain 2(k mod 2)+1 and out at scan_out[k]. Its
  // pattern must reach those pins after the cycles below and no other pin.
  int chain_length [CHAINS];
  int segment_length [CHAINS];
  int block_length [PARTITION_CHAINS];
  int expected_at [PINS][CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int j = 0; j < PARTITION_CHAINS; j++) begin
      if (!$value$plusargs($sformatf("block_chain_length_%0d=%%d", j), block_length[j])) begin
        $fatal(1, "SCAN FAIL: no +block_chain_length_%0d", j);
      end
    end
    for (int k = 0; k < CHAINS; k++) begin
      int partition;
      int first;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", k), chain_length[k]) ||
          !$value$plusargs($sformatf("segment_length_%0d=%%d", k), segment_length[k])) begin
        $fatal(1, "SCAN FAIL: no +chain_length_%0d or +segment_length_%0d", k, k);
      end
      longest = chain_length[k] > longest ? chain_length[k] : longest;
      for (int pin = 0; pin < PINS; pin++) begin
        expected_at[pin][k] = -1;
      end
      partition = k / 2;
      first = 2 * (k % 2);
      expected_at[partition_pin(partition, first, 0)][k] = segment_length[k];
      expected_at[partition_pin(partition, first, 1)][k] = segment_length[k] + block_length[first];
      expected_at[partition_pin(partition, first + 1, 0)][k] = segment_length[k] + block_length[first];
      expected_at[partition_pin(partition, first + 1, 1)][k] =
        segment_length[k] + block_length[first] + block_length[first + 1];
      expected_at[k][k] = chain_length[k];
    end
  end

  // Pin histories, newest bit in bit 0
  logic [WINDOW_BITS-1:0] history [PINS];
  int seen_at [PINS][CHAINS];

  task automatic observe(int cycle);
    for (int pin = 0; pin < PINS; pin++) begin
      history[pin] = {history[pin][WINDOW_BITS-2:0], pin_value(pin)};
      for (int k = 0; k < CHAINS; k++) begin
        if (seen_at[pin][k] < 0 && history[pin] === window(k)) begin
          seen_at[pin][k] = cycle - (WINDOW_BITS - 1);
        end
      end
    end
  endtask

  // Shift
  // Both clocks run at the shift rate with shared rising edges. Inputs change
  // a quarter period before the edge and the pins are read just before it.
  int cycles;
  int faults;

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    cube_valid = 1'b0;
    cube_first = 1'b0;
    cube_data = '0;
    zone_ready = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    for (int pin = 0; pin < PINS; pin++) begin
      history[pin] = 'x;
      for (int k = 0; k < CHAINS; k++) begin
        seen_at[pin][k] = -1;
      end
    end
    #1;

    cycles = longest + WINDOW_BITS + SPARE_CYCLES;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = stimulus(k, cycle);
      end
      #(HALF_PERIOD_NS / 2);
      observe(cycle);
      #(HALF_PERIOD_NS / 2);
      clk = 1'b1;
      axi_clk = 1'b1;
      #(HALF_PERIOD_NS);
      clk = 1'b0;
      axi_clk = 1'b0;
    end

    // Verdict
    faults = 0;
    $display("SCAN %0d cycles of %0.0f ns", cycles, 2 * HALF_PERIOD_NS);
    $display("SCAN chain  segment  first  second  length  expected  out at");
    for (int k = 0; k < CHAINS; k++) begin
      int partition;
      int first;
      int entry;
      int middle;
      int last;
      string places;
      partition = k / 2;
      first = 2 * (k % 2);
      entry = seen_at[partition_pin(partition, first, 0)][k];
      middle = seen_at[partition_pin(partition, first, 1)][k];
      last = seen_at[partition_pin(partition, first + 1, 1)][k];
      places = "";
      for (int pin = 0; pin < CHAINS; pin++) begin
        if (seen_at[pin][k] >= 0) begin
          places = {places, " ", pin_name(pin)};
        end
      end
      $display("SCAN %5d  %7d  %5d  %6d  %6d  %8d %s", k, entry,
               entry < 0 || middle < 0 ? -1 : middle - entry,
               middle < 0 || last < 0 ? -1 : last - middle,
               seen_at[k][k], chain_length[k], places == "" ? " nowhere" : places);

      for (int pin = 0; pin < PINS; pin++) begin
        if (seen_at[pin][k] == expected_at[pin][k]) begin
          continue;
        end
        faults++;
        if (expected_at[pin][k] < 0) begin
          $error("chain %0d: its pattern came out at %s", k, pin_name(pin));
        end else if (seen_at[pin][k] < 0) begin
          $error("chain %0d: its pattern never reached %s in %0d cycles", k, pin_name(pin), cycles);
        end else begin
          $error("chain %0d: %s after %0d cycles where the netlist has %0d flops before it",
                 k, pin_name(pin), seen_at[pin][k], expected_at[pin][k]);
        end
      end
    end
    $display("SCAN %s", faults == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
