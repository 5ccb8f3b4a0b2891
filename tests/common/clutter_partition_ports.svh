// Bench signals named after the ports of clutter_partition
logic                         clk, rst_n;
logic                         link_valid, link_first, link_credit;
logic [63:0]                  link_data;
logic                         result_valid;
logic [31:0]                  result_data;
logic [CHIRPS_WIDTH-1:0]      cfg_chirps;
logic [STEP_WIDTH-1:0]        cfg_step;
logic [POWER_SHIFT_WIDTH-1:0] cfg_power_shift;
logic                         test_mode, scan_en;
logic [PARTITION_CHAINS-1:0]  scan_in, scan_out;
