// PORTS FIXED; body to be written
module clutter_partition
  import presence_pkg::*;
#(
  parameter int LANES = presence_pkg::LANES
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // Beat link from the distributor
  input  logic                         link_valid,
  input  logic                         link_first,
  input  logic [63:0]                  link_data,
  output logic                         link_credit,

  // Result link to the zone accumulator
  output logic                         result_valid,
  output logic [31:0]                  result_data,

  // Frame settings
  input  logic [CHIRPS_WIDTH-1:0]      cfg_chirps,
  input  logic [STEP_WIDTH-1:0]        cfg_step,
  input  logic [POWER_SHIFT_WIDTH-1:0] cfg_power_shift,

  // Test
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [PARTITION_CHAINS-1:0]  scan_in,
  output logic [PARTITION_CHAINS-1:0]  scan_out
);

endmodule
