// Scan shift through every chain of the partition netlist
`timescale 1ns / 1ps

module clutter_partition_scan;
  import presence_pkg::*;
  import scan_shift_pkg::*;

  localparam int CHAINS = PARTITION_CHAINS;

  `include "../common/clutter_partition_ports.svh"

  clutter_partition u_dut (.*);

  scan_shift_rig #(.CHAINS(CHAINS), .PINS(CHAINS)) u_rig (.*, .pins(scan_out));

  initial begin
    rst_n = 1'b1;
    link_valid = 1'b0;
    link_first = 1'b0;
    link_data = '0;
    cfg_chirps = '0;
    cfg_step = '0;
    cfg_power_shift = '0;
  end

  // Verdict
  initial begin
    wait (u_rig.done);
    $display("SCAN chain  expected  measured  out at");
    for (int k = 0; k < CHAINS; k++) begin
      int measured;
      measured = u_rig.seen_at[k][k];
      $display("SCAN %5d  %8d  %8d %s", k, u_rig.chain_length[k], measured, u_rig.outputs_reached(k));
      if (measured < 0) begin
        u_rig.fault($sformatf("chain %0d: its pattern never reached scan_out[%0d] in %0d cycles",
                              k, k, u_rig.cycles));
      end else if (measured != u_rig.chain_length[k]) begin
        u_rig.fault($sformatf("chain %0d: %0d cycles long where the netlist has %0d flops",
                              k, measured, u_rig.chain_length[k]));
      end
      for (int pin = 0; pin < CHAINS; pin++) begin
        if (pin != k && u_rig.seen_at[pin][k] >= 0) begin
          u_rig.fault($sformatf("chain %0d: its pattern came out at scan_out[%0d]", k, pin));
        end
      end
    end
  end

endmodule
