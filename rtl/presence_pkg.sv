// Presence engine sizes shared by both levels
package presence_pkg;

  // Lanes per partition: one lane of the datapath synthesizes to about 37,000
  // cells, so two would double the planned partition
  localparam int LANES = 1;

  localparam int PARTITIONS = 4;
  localparam int CELLS_PER_PARTITION = 256;
  localparam int GROUPS_PER_PARTITION = 64;
  localparam int ZONES = 16;

  // Frame settings
  localparam int CHIRPS_WIDTH = 8;
  localparam int STEP_WIDTH = 4;
  localparam int POWER_SHIFT_WIDTH = 5;

  // Scan chains
  localparam int TOP_CHAINS = 8;
  localparam int PARTITION_CHAINS = 4;

endpackage
