// Scan shift through every chain of the top netlist and its partitions
`timescale 1ns / 1ps

module presence_engine_scan;
  import presence_pkg::*;
  import scan_shift_pkg::*;

  localparam int CHAINS = TOP_CHAINS;
  localparam int PINS = CHAINS + 2 * PARTITIONS * PARTITION_CHAINS;

  `include "../common/presence_engine_ports.svh"

  presence_engine u_dut (.*);

  // Watched pins: the top's scan_out first, then each partition's scan_in
  // and scan_out as seen from inside the top
  logic [PINS-1:0] watched;

  assign watched = {u_dut.u_partition_3.scan_out, u_dut.u_partition_3.scan_in,
                    u_dut.u_partition_2.scan_out, u_dut.u_partition_2.scan_in,
                    u_dut.u_partition_1.scan_out, u_dut.u_partition_1.scan_in,
                    u_dut.u_partition_0.scan_out, u_dut.u_partition_0.scan_in,
                    scan_out};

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

  // Expected arrivals
  // Chain k passes the top flops ahead of partition k/2, if any, enters it
  // at chain 2(k mod 2), then runs through chain 2(k mod 2)+1 and its top
  // segment to scan_out[k]. Its pattern must reach those pins after the
  // cycles below and no other pin.
  int chain_length [CHAINS];
  int segment_length [CHAINS];
  int block_length [PARTITION_CHAINS];
  int expected_at [PINS][CHAINS];

  initial begin
    for (int j = 0; j < PARTITION_CHAINS; j++) begin
      block_length[j] = length_plusarg($sformatf("block_chain_length_%0d", j));
    end
    for (int k = 0; k < CHAINS; k++) begin
      int partition;
      int first;
      chain_length[k] = length_plusarg($sformatf("chain_length_%0d", k));
      segment_length[k] = length_plusarg($sformatf("segment_length_%0d", k));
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

  // Shift
  // Both clocks run at the shift rate with shared rising edges.
  scan_shift_rig #(.CHAINS(CHAINS), .PINS(PINS)) u_rig (.*, .pins(watched));

  assign axi_clk = clk;

  initial begin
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
  end

  // Verdict
  initial begin
    wait (u_rig.done);
    $display("SCAN chain  segment  first  second  length  expected  out at");
    for (int k = 0; k < CHAINS; k++) begin
      int partition;
      int first;
      int entry;
      int middle;
      int last;
      partition = k / 2;
      first = 2 * (k % 2);
      entry = u_rig.seen_at[partition_pin(partition, first, 0)][k];
      middle = u_rig.seen_at[partition_pin(partition, first, 1)][k];
      last = u_rig.seen_at[partition_pin(partition, first + 1, 1)][k];
      $display("SCAN %5d  %7d  %5d  %6d  %6d  %8d %s", k, entry,
               entry < 0 || middle < 0 ? -1 : middle - entry,
               middle < 0 || last < 0 ? -1 : last - middle,
               u_rig.seen_at[k][k], chain_length[k], u_rig.outputs_reached(k));

      for (int pin = 0; pin < PINS; pin++) begin
        if (u_rig.seen_at[pin][k] == expected_at[pin][k]) begin
          continue;
        end
        if (expected_at[pin][k] < 0) begin
          u_rig.fault($sformatf("chain %0d: its pattern came out at %s", k, pin_name(pin)));
        end else if (u_rig.seen_at[pin][k] < 0) begin
          u_rig.fault($sformatf("chain %0d: its pattern never reached %s in %0d cycles",
                                k, pin_name(pin), u_rig.cycles));
        end else begin
          u_rig.fault($sformatf("chain %0d: %s after %0d cycles where the netlist has %0d flops before it",
                                k, pin_name(pin), u_rig.seen_at[pin][k], expected_at[pin][k]));
        end
      end
    end
  end

endmodule
