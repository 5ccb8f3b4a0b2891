// Presence engine top: cube distribution, partitions, zone sums and registers
module presence_engine
  import presence_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  axi_clk,
  input  logic                  axi_rst_n,

  // Cube stream from the front end
  input  logic                  cube_valid,
  input  logic                  cube_first,
  input  logic [63:0]           cube_data,
  output logic                  cube_ready,

  // Zone stream to the safety MCU
  output logic                  zone_valid,
  output logic [31:0]           zone_data,
  input  logic                  zone_ready,
  output logic                  zone_irq,

  // AXI4-Lite slave on axi_clk
  input  logic [11:0]           s_axi_awaddr,
  input  logic [2:0]            s_axi_awprot,
  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  output logic [1:0]            s_axi_bresp,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  input  logic [11:0]           s_axi_araddr,
  input  logic [2:0]            s_axi_arprot,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,

  // Test
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  // Protection types are not checked
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]                   unused_prot;
  assign unused_prot = {s_axi_awprot, s_axi_arprot};
  /* verilator lint_on UNUSEDSIGNAL */

  // Resets. Registers that cross between the clocks and the SRAM read
  // registers take the resets synchronously, all others asynchronously.
  /* verilator lint_off SYNCASYNCNET */
  logic                         core_rst_n;
  logic                         axi_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic                         count_rst_n;
  logic                         core_rst_axi_n;
  logic [3:0]                   partition_rst_n;

  reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_n)
  );

  reset_sync u_axi_reset_sync (
    .clk         (axi_clk),
    .reset_in_n  (axi_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (axi_reset_n)
  );

  // The bus reset on clk clears only the frame count
  reset_sync u_count_reset_sync (
    .clk         (clk),
    .reset_in_n  (axi_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (count_rst_n)
  );

  // Core reset on axi_clk. The slave sees its assertion at once, rather
  // than when the availability flag has passed its synchronizer.
  reset_sync u_core_axi_reset_sync (
    .clk         (axi_clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_axi_n)
  );

  reset_pipeline u_reset_pipeline (
    .clk             (clk),
    .reset_in_n      (core_rst_n),
    .test_mode       (test_mode),
    .partition_rst_n (partition_rst_n)
  );

  // Cube input and distributor
  logic                         cube_valid_q;
  logic [63:0]                  cube_data_q;
  logic [3:0]                   link_valid_q;
  logic                         link_first_q;
  logic [63:0]                  link_data_q;
  logic [3:0]                   credit_q;
  logic                         enable;
  logic [CHIRPS_WIDTH-1:0]      cfg_chirps;
  logic [STEP_WIDTH-1:0]        cfg_step;
  logic [POWER_SHIFT_WIDTH-1:0] cfg_power_shift;
  logic                         memories_ready;
  logic                         init_done;
  logic                         table_ready;
  logic                         map_ready;
  logic                         results_done;
  logic                         results_done_bank;
  logic                         stream_done;
  logic                         frame_start;
  logic                         frame_error;
  logic                         in_frame;
  logic                         frames_busy;
  logic                         links_ready;

  assign memories_ready = table_ready & map_ready;
  assign init_done = memories_ready & links_ready;

  cube_input u_cube_input (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cube_valid   (cube_valid),
    .cube_data    (cube_data),
    .cube_ready   (cube_ready),
    .cube_valid_q (cube_valid_q),
    .cube_data_q  (cube_data_q)
  );

  distributor u_distributor (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cube_valid     (cube_valid),
    .cube_first     (cube_first),
    .cube_ready     (cube_ready),
    .cube_valid_q   (cube_valid_q),
    .cube_data_q    (cube_data_q),
    .enable         (enable),
    .cfg_chirps     (cfg_chirps),
    .memories_ready (memories_ready),
    .link_valid_q   (link_valid_q),
    .link_first_q   (link_first_q),
    .link_data_q    (link_data_q),
    .link_credit    (credit_q),
    .results_done   (results_done),
    .stream_done    (stream_done),
    .frame_start    (frame_start),
    .frame_error    (frame_error),
    .in_frame       (in_frame),
    .frames_busy    (frames_busy),
    .links_ready    (links_ready)
  );

  // Stations and partitions
  logic [3:0]                   station_valid;
  logic [3:0]                   station_first;
  logic [3:0][63:0]             station_data;
  logic [3:0]                   partition_credit;
  logic [3:0]                   partition_result_valid;
  logic [3:0][31:0]             partition_result_data;
  logic [3:0]                   result_valid;
  logic [3:0][31:0]             result_data;
  logic [3:0][PARTITION_CHAINS-1:0] partition_scan_in;
  logic [3:0][PARTITION_CHAINS-1:0] partition_scan_out;

  link_station u_link_station_0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .beat_valid     (link_valid_q[0]),
    .beat_first     (link_first_q),
    .beat_data      (link_data_q),
    .link_valid_q   (station_valid[0]),
    .link_first_q   (station_first[0]),
    .link_data_q    (station_data[0]),
    .link_credit    (partition_credit[0]),
    .credit_q       (credit_q[0]),
    .result_valid   (partition_result_valid[0]),
    .result_data    (partition_result_data[0]),
    .result_valid_q (result_valid[0]),
    .result_data_q  (result_data[0])
  );

  link_station u_link_station_1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .beat_valid     (link_valid_q[1]),
    .beat_first     (link_first_q),
    .beat_data      (link_data_q),
    .link_valid_q   (station_valid[1]),
    .link_first_q   (station_first[1]),
    .link_data_q    (station_data[1]),
    .link_credit    (partition_credit[1]),
    .credit_q       (credit_q[1]),
    .result_valid   (partition_result_valid[1]),
    .result_data    (partition_result_data[1]),
    .result_valid_q (result_valid[1]),
    .result_data_q  (result_data[1])
  );

  link_station u_link_station_2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .beat_valid     (link_valid_q[2]),
    .beat_first     (link_first_q),
    .beat_data      (link_data_q),
    .link_valid_q   (station_valid[2]),
    .link_first_q   (station_first[2]),
    .link_data_q    (station_data[2]),
    .link_credit    (partition_credit[2]),
    .credit_q       (credit_q[2]),
    .result_valid   (partition_result_valid[2]),
    .result_data    (partition_result_data[2]),
    .result_valid_q (result_valid[2]),
    .result_data_q  (result_data[2])
  );

  link_station u_link_station_3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .beat_valid     (link_valid_q[3]),
    .beat_first     (link_first_q),
    .beat_data      (link_data_q),
    .link_valid_q   (station_valid[3]),
    .link_first_q   (station_first[3]),
    .link_data_q    (station_data[3]),
    .link_credit    (partition_credit[3]),
    .credit_q       (credit_q[3]),
    .result_valid   (partition_result_valid[3]),
    .result_data    (partition_result_data[3]),
    .result_valid_q (result_valid[3]),
    .result_data_q  (result_data[3])
  );

  // Top chain k runs through partition k/2's chains 2(k mod 2) and 2(k mod 2)+1
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_scan
    assign partition_scan_in[p] = {partition_scan_out[p][2], scan_in[2 * p + 1],
                                   partition_scan_out[p][0], scan_in[2 * p]};
    assign scan_out[2 * p] = partition_scan_out[p][1];
    assign scan_out[2 * p + 1] = partition_scan_out[p][3];
  end

  clutter_partition u_partition_0 (
    .clk             (clk),
    .rst_n           (partition_rst_n[0]),
    .link_valid      (station_valid[0]),
    .link_first      (station_first[0]),
    .link_data       (station_data[0]),
    .link_credit     (partition_credit[0]),
    .result_valid    (partition_result_valid[0]),
    .result_data     (partition_result_data[0]),
    .cfg_chirps      (cfg_chirps),
    .cfg_step        (cfg_step),
    .cfg_power_shift (cfg_power_shift),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (partition_scan_in[0]),
    .scan_out        (partition_scan_out[0])
  );

  clutter_partition u_partition_1 (
    .clk             (clk),
    .rst_n           (partition_rst_n[1]),
    .link_valid      (station_valid[1]),
    .link_first      (station_first[1]),
    .link_data       (station_data[1]),
    .link_credit     (partition_credit[1]),
    .result_valid    (partition_result_valid[1]),
    .result_data     (partition_result_data[1]),
    .cfg_chirps      (cfg_chirps),
    .cfg_step        (cfg_step),
    .cfg_power_shift (cfg_power_shift),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (partition_scan_in[1]),
    .scan_out        (partition_scan_out[1])
  );

  clutter_partition u_partition_2 (
    .clk             (clk),
    .rst_n           (partition_rst_n[2]),
    .link_valid      (station_valid[2]),
    .link_first      (station_first[2]),
    .link_data       (station_data[2]),
    .link_credit     (partition_credit[2]),
    .result_valid    (partition_result_valid[2]),
    .result_data     (partition_result_data[2]),
    .cfg_chirps      (cfg_chirps),
    .cfg_step        (cfg_step),
    .cfg_power_shift (cfg_power_shift),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (partition_scan_in[2]),
    .scan_out        (partition_scan_out[2])
  );

  clutter_partition u_partition_3 (
    .clk             (clk),
    .rst_n           (partition_rst_n[3]),
    .link_valid      (station_valid[3]),
    .link_first      (station_first[3]),
    .link_data       (station_data[3]),
    .link_credit     (partition_credit[3]),
    .result_valid    (partition_result_valid[3]),
    .result_data     (partition_result_data[3]),
    .cfg_chirps      (cfg_chirps),
    .cfg_step        (cfg_step),
    .cfg_power_shift (cfg_power_shift),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (partition_scan_in[3]),
    .scan_out        (partition_scan_out[3])
  );

  // Zone sums and presence map
  logic                         map_valid;
  logic [7:0]                   map_address;
  logic [1:0]                   map_slot;
  logic [15:0]                  map_mean;
  logic                         stream_bank;
  logic [3:0]                   stream_zone;
  logic                         clear_valid;
  logic                         clear_bank;
  logic [3:0]                   clear_zone;
  logic [25:0]                  stream_sum;
  logic                         table_request;
  logic                         table_done;
  logic [15:0]                  table_read_data;
  logic                         map_request;
  logic                         map_done;
  logic [31:0]                  map_read_data;
  logic                         access_valid;
  logic                         access_write;
  logic [11:2]                  access_address;
  logic [31:0]                  access_data;
  logic [3:0]                   access_strobe;

  zone_accumulator u_zone_accumulator (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .result_valid      (result_valid),
    .result_data       (result_data),
    .map_valid         (map_valid),
    .map_address       (map_address),
    .map_slot          (map_slot),
    .map_mean          (map_mean),
    .table_request     (table_request),
    .table_write       (access_write),
    .table_address     (access_address[9:2]),
    .table_data        (access_data[15:0]),
    .table_strobe      (access_strobe[1:0]),
    .table_done        (table_done),
    .table_read_data   (table_read_data),
    .table_ready       (table_ready),
    .stream_bank       (stream_bank),
    .stream_zone       (stream_zone),
    .stream_sum        (stream_sum),
    .clear_valid       (clear_valid),
    .clear_bank        (clear_bank),
    .clear_zone        (clear_zone),
    .results_done      (results_done),
    .results_done_bank (results_done_bank)
  );

  presence_map_writer u_presence_map_writer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .map_valid     (map_valid),
    .map_address   (map_address),
    .map_slot      (map_slot),
    .map_mean      (map_mean),
    .bus_request   (map_request),
    .bus_write     (access_write),
    .bus_address   (access_address[10:2]),
    .bus_data      (access_data),
    .bus_strobe    (access_strobe),
    .bus_done      (map_done),
    .bus_read_data (map_read_data),
    .map_ready     (map_ready)
  );

  // Zone stream
  logic [15:0]                  zone_enable;
  logic [25:0]                  zone_threshold;
  logic                         zone_event;
  logic [15:0]                  frame_count;
  logic                         zone_pending;

  zone_stream u_zone_stream (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .count_rst_n       (count_rst_n),
    .frame_start       (frame_start),
    .results_done      (results_done),
    .results_done_bank (results_done_bank),
    .stream_bank       (stream_bank),
    .stream_zone       (stream_zone),
    .stream_sum        (stream_sum),
    .clear_valid       (clear_valid),
    .clear_bank        (clear_bank),
    .clear_zone        (clear_zone),
    .zone_valid        (zone_valid),
    .zone_data         (zone_data),
    .zone_ready        (zone_ready),
    .zone_enable       (zone_enable),
    .zone_threshold    (zone_threshold),
    .stream_done       (stream_done),
    .zone_event        (zone_event),
    .frame_count       (frame_count),
    .zone_pending      (zone_pending)
  );

  // Bus slave and crossing
  logic                         axi_phase;
  logic                         request_valid;
  logic                         core_available;
  logic                         response_valid;
  logic [31:0]                  response_data;
  logic                         access_done;
  logic [31:0]                  access_read_data;

  axi_lite_slave u_axi_lite_slave (
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_reset_n),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .core_rst_n      (core_rst_axi_n),
    .core_available  (core_available),
    .axi_phase       (axi_phase),
    .request_valid   (request_valid),
    .request_write   (access_write),
    .request_address (access_address),
    .request_data    (access_data),
    .request_strobe  (access_strobe),
    .response_valid  (response_valid),
    .response_data   (response_data)
  );

  clock_crossing u_clock_crossing (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .axi_phase        (axi_phase),
    .request_valid    (request_valid),
    .access_valid     (access_valid),
    .access_done      (access_done),
    .access_read_data (access_read_data),
    .init_done        (init_done),
    .core_available   (core_available),
    .response_valid   (response_valid),
    .response_data    (response_data)
  );

  control_registers u_control_registers (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_data       (access_data),
    .access_strobe     (access_strobe),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .table_request     (table_request),
    .table_done        (table_done),
    .table_read_data   (table_read_data),
    .map_request       (map_request),
    .map_done          (map_done),
    .map_read_data     (map_read_data),
    .enable            (enable),
    .cfg_chirps        (cfg_chirps),
    .cfg_step          (cfg_step),
    .cfg_power_shift   (cfg_power_shift),
    .zone_enable       (zone_enable),
    .zone_threshold    (zone_threshold),
    .init_done         (init_done),
    .in_frame          (in_frame),
    .frames_busy       (frames_busy),
    .zone_pending      (zone_pending),
    .frame_count       (frame_count),
    .zone_event        (zone_event),
    .frame_done_event  (stream_done),
    .frame_error_event (frame_error),
    .zone_irq          (zone_irq)
  );

endmodule
