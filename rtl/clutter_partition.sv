// The partition takes beats from its link into a four-beat buffer, deals them
// to its lanes in frame order and returns a credit for each beat it deals. The
// memory sequencer keeps the bases and the power history in five SRAMs and
// sends one result per cell, in beat order.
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

  // Local reset stage. The reset pin has only half the cycle left after the
  // top, and the partition's reset fans out to some thousand registers. Every
  // reset here is synchronous, so a shifted zero never clears the chains.
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // Frame settings arrive late in the cycle from the top and are stable
  // while a frame runs, so a register stage costs nothing.
  logic [CHIRPS_WIDTH-1:0]      cfg_chirps_q;
  logic [STEP_WIDTH-1:0]        cfg_step_q;
  logic [POWER_SHIFT_WIDTH-1:0] cfg_power_shift_q;

  always_ff @(posedge clk) begin
    cfg_chirps_q <= cfg_chirps;
    cfg_step_q <= cfg_step;
    cfg_power_shift_q <= cfg_power_shift;
  end

  // Link input register
  logic        link_valid_q;
  logic        link_first_q;
  logic [47:0] link_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      link_valid_q <= 1'b0;
    end else begin
      link_valid_q <= link_valid;
    end
  end

  always_ff @(posedge clk) begin
    link_first_q <= link_first;
  end

  // The buffer takes the samples only under link_valid_q, so they load only
  // with a beat. Each half carries I in bits 15:0 and Q in bits 31:16,
  // sign-extended from 12 bits, so we keep only the twelve low bits of each part.
  logic link_data_clock;

  clock_gate u_link_data_gate (
    .clk         (clk),
    .enable      (link_valid),
    .test_enable (scan_en),
    .gated_clk   (link_data_clock)
  );

  always_ff @(posedge link_data_clock) begin
    link_data_q <= {link_data[59:48], link_data[43:32], link_data[27:16], link_data[11:0]};
  end

  // Beat buffer
  logic        buffer_pop;
  logic        head_valid;
  logic        head_first;
  logic [47:0] head_samples;

  partition_beat_buffer u_buffer (
    .clk          (clk),
    .rst_n        (reset_n_q),
    .scan_en      (scan_en),
    .push         (link_valid_q),
    .push_first   (link_first_q),
    .push_samples (link_data_q),
    .pop          (buffer_pop),
    .head_valid   (head_valid),
    .head_first   (head_first),
    .head_samples (head_samples)
  );

  // Beat order
  logic [LANES-1:0] lane_free;
  logic [LANES-1:0] lane_load;
  logic             high_update;
  logic             first_update;
  logic             last_pair;

  partition_beat_router #(
    .LANES (LANES)
  ) u_router (
    .clk          (clk),
    .rst_n        (reset_n_q),
    .cfg_chirps   (cfg_chirps_q),
    .head_valid   (head_valid),
    .head_first   (head_first),
    .lane_free    (lane_free),
    .pop          (buffer_pop),
    .lane_load    (lane_load),
    .high_update  (high_update),
    .first_update (first_update),
    .last_pair    (last_pair)
  );

  // Credits
  logic initial_credit;
  logic link_credit_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      link_credit_q <= 1'b0;
    end else begin
      link_credit_q <= buffer_pop | initial_credit;
    end
  end

  assign link_credit = link_credit_q;

  // Lanes
  logic [LANES-1:0][3:0]   lane_finished;
  logic [LANES-1:0][207:0] lane_basis;
  logic [LANES-1:0][41:0]  lane_power;
  logic [LANES-1:0]        finish_clear;
  logic [LANES-1:0]        preload;
  logic [1:0]              readout_cell;
  logic [1:0]              preload_cell;
  logic [191:0]            basis_read_data;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    clutter_lane u_lane (
      .clk               (clk),
      .rst_n             (reset_n_q),
      .scan_en           (scan_en),
      .cfg_step          (cfg_step_q),
      .beat_load         (lane_load[l]),
      .beat_samples      (head_samples),
      .beat_high_update  (high_update),
      .beat_first_update (first_update),
      .beat_last_pair    (last_pair),
      .beat_free         (lane_free[l]),
      .cell_finished     (lane_finished[l]),
      .finish_clear      (finish_clear[l]),
      .readout_cell      (readout_cell),
      .readout_basis     (lane_basis[l]),
      .readout_power     (lane_power[l]),
      .preload           (preload[l]),
      .preload_cell      (preload_cell),
      .preload_basis     (basis_read_data)
    );
  end

  // Memory sequencer
  logic         basis_enable;
  logic         basis_write;
  logic [7:0]   basis_address;
  logic [191:0] basis_write_data;
  logic [1:0]   power_enable;
  logic         power_write;
  logic [7:0]   power_address;
  logic [15:0]  power_write_data;
  logic [63:0]  power_write_mask;
  logic [63:0]  power_read_data_0;
  logic [63:0]  power_read_data_1;
  logic         result_load;
  logic [31:0]  result_word;

  partition_memory_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk               (clk),
    .rst_n             (reset_n_q),
    .scan_en           (scan_en),
    .cfg_power_shift   (cfg_power_shift_q),
    .lane_finished     (lane_finished),
    .lane_basis        (lane_basis),
    .lane_power        (lane_power),
    .readout_cell      (readout_cell),
    .finish_clear      (finish_clear),
    .preload           (preload),
    .preload_cell      (preload_cell),
    .basis_enable      (basis_enable),
    .basis_write       (basis_write),
    .basis_address     (basis_address),
    .basis_write_data  (basis_write_data),
    .power_enable      (power_enable),
    .power_write       (power_write),
    .power_address     (power_address),
    .power_write_data  (power_write_data),
    .power_write_mask  (power_write_mask),
    .power_read_data_0 (power_read_data_0),
    .power_read_data_1 (power_read_data_1),
    .initial_credit    (initial_credit),
    .result_load       (result_load),
    .result_word       (result_word)
  );

  // Basis SRAMs
  sram_256x64 u_basis_sram_0 (
    .clk        (clk),
    .rst_n      (reset_n_q),
    .scan_en    (scan_en),
    .enable     (basis_enable),
    .write      (basis_write),
    .address    (basis_address),
    .write_data (basis_write_data[63:0]),
    .write_mask ({64{1'b1}}),
    .read_data  (basis_read_data[63:0])
  );

  sram_256x64 u_basis_sram_1 (
    .clk        (clk),
    .rst_n      (reset_n_q),
    .scan_en    (scan_en),
    .enable     (basis_enable),
    .write      (basis_write),
    .address    (basis_address),
    .write_data (basis_write_data[127:64]),
    .write_mask ({64{1'b1}}),
    .read_data  (basis_read_data[127:64])
  );

  sram_256x64 u_basis_sram_2 (
    .clk        (clk),
    .rst_n      (reset_n_q),
    .scan_en    (scan_en),
    .enable     (basis_enable),
    .write      (basis_write),
    .address    (basis_address),
    .write_data (basis_write_data[191:128]),
    .write_mask ({64{1'b1}}),
    .read_data  (basis_read_data[191:128])
  );

  // Power SRAMs, frame slots 0 to 3 and 4 to 7
  sram_256x64 u_power_sram_0 (
    .clk        (clk),
    .rst_n      (reset_n_q),
    .scan_en    (scan_en),
    .enable     (power_enable[0]),
    .write      (power_write),
    .address    (power_address),
    .write_data ({4{power_write_data}}),
    .write_mask (power_write_mask),
    .read_data  (power_read_data_0)
  );

  sram_256x64 u_power_sram_1 (
    .clk        (clk),
    .rst_n      (reset_n_q),
    .scan_en    (scan_en),
    .enable     (power_enable[1]),
    .write      (power_write),
    .address    (power_address),
    .write_data ({4{power_write_data}}),
    .write_mask (power_write_mask),
    .read_data  (power_read_data_1)
  );

  // Result register
  logic        result_valid_q;
  logic [31:0] result_data_q;
  logic        result_clock;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      result_valid_q <= 1'b0;
    end else begin
      result_valid_q <= result_load;
    end
  end

  // Result word, loaded with each result and at reset
  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (~reset_n_q | result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    if (!reset_n_q) begin
      result_data_q <= 32'd0;
    end else begin
      result_data_q <= result_word;
    end
  end

  assign result_valid = result_valid_q;
  assign result_data = result_data_q;

  // The chains are stitched after placement
  assign scan_out = '0;

endmodule
