// A lane holds the four cells of one group for a whole frame: their windows,
// bases and frame power. We take one sample every 16 cycles in the order
// (0, 2k), (1, 2k), (0, 2k+1), (1, 2k+1), then the same for slots 2 and 3, so
// the later chirp of each beat waits two steps in a pending register. Every
// step shifts a window, and from chirp 7 on it also starts the datapath, whose
// new basis and residual power return to the cell before its next sample.
module clutter_lane
  import presence_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [STEP_WIDTH-1:0] cfg_step,

  // Beats from the router
  input  logic                  beat_load,
  input  logic [47:0]           beat_samples,
  input  logic                  beat_high_update,
  input  logic                  beat_first_update,
  input  logic                  beat_last_pair,
  output logic                  beat_free,

  // Group end, read by the memory sequencer
  output logic [3:0]            cell_finished,
  input  logic                  finish_clear,
  input  logic [1:0]            readout_cell,
  output logic [207:0]          readout_basis,
  output logic [41:0]           readout_power,

  // Basis load from the basis SRAMs
  input  logic                  preload,
  input  logic [1:0]            preload_cell,
  input  logic [191:0]          preload_basis
);

  // Step sequence
  logic       beat_valid_q;
  logic [2:0] position_q;
  logic [3:0] spacing_q;
  logic       step;
  logic       take_beat;
  logic [1:0] step_cell;
  logic       pending_index;

  assign step_cell = {position_q[2], position_q[0]};
  assign pending_index = position_q[0];
  assign step = (spacing_q == 4'd0) & (position_q[1] | beat_valid_q);
  assign take_beat = step & ~position_q[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_q <= 3'd0;
      spacing_q <= 4'd0;
    end else if (step) begin
      position_q <= position_q + 3'd1;
      spacing_q <= 4'd15;
    end else if (spacing_q != 4'd0) begin
      spacing_q <= spacing_q - 4'd1;
    end
  end

  // Beat register
  logic        beat_clk;
  logic [47:0] beat_samples_q;
  logic        beat_high_update_q;
  logic        beat_first_update_q;
  logic        beat_last_pair_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else if (beat_load) begin
      beat_valid_q <= 1'b1;
    end else if (take_beat) begin
      beat_valid_q <= 1'b0;
    end
  end

  assign beat_free = ~beat_valid_q;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_samples_q <= beat_samples;
    beat_high_update_q <= beat_high_update;
    beat_first_update_q <= beat_first_update;
    beat_last_pair_q <= beat_last_pair;
  end

  // Later chirp of the pair's two beats
  logic [23:0] pending_sample [2];
  logic        pending_update [2];
  logic        pending_first [2];
  logic        pending_last [2];

  for (genvar p = 0; p < 2; p++) begin : g_pending
    logic        pending_clk;
    logic [23:0] pending_sample_q;
    logic        pending_update_q;
    logic        pending_first_q;
    logic        pending_last_q;

    clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (take_beat & (pending_index == p[0])),
      .test_enable (scan_en),
      .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      pending_sample_q <= beat_samples_q[47:24];
      pending_update_q <= beat_high_update_q;
      pending_first_q <= beat_first_update_q;
      pending_last_q <= beat_last_pair_q;
    end

    assign pending_sample[p] = pending_sample_q;
    assign pending_update[p] = pending_update_q;
    assign pending_first[p] = pending_first_q;
    assign pending_last[p] = pending_last_q;
  end

  // Sample of this step
  logic [23:0] step_sample;
  logic        step_update;
  logic        step_first;
  logic        step_last;

  always_comb begin
    if (position_q[1]) begin
      step_sample = pending_sample[pending_index];
      step_update = pending_update[pending_index];
      step_first = pending_first[pending_index];
      step_last = pending_last[pending_index];
    end else begin
      step_sample = beat_samples_q[23:0];
      step_update = beat_high_update_q & ~beat_first_update_q;
      step_first = 1'b0;
      step_last = 1'b0;
    end
  end

  // Windows
  logic [191:0] window [4];
  logic [191:0] step_window;

  assign step_window = {step_sample, window[step_cell][191:24]};

  for (genvar c = 0; c < 4; c++) begin : g_window
    logic         window_clk;
    logic [191:0] window_q;

    clock_gate u_window_gate (
      .clk         (clk),
      .enable      (step & (step_cell == c[1:0])),
      .test_enable (scan_en),
      .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
      window_q <= step_window;
    end

    assign window[c] = window_q;
  end

  // Datapath
  logic         update_start;
  logic [1:0]   update_cell;
  logic         datapath_done;
  logic [287:0] datapath_basis;
  logic [34:0]  datapath_power;
  logic [287:0] basis [4];

  assign update_start = step & step_update;
  assign update_cell = step_cell;

  lane_datapath u_datapath (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (update_start),
    .window         (step_window),
    .basis          (basis[step_cell]),
    .step           (cfg_step),
    .done           (datapath_done),
    .basis_next     (datapath_basis),
    .residual_power (datapath_power)
  );

  // Cells in flight, at most two since the loop is shorter than 32 cycles
  logic       issue_slot_q;
  logic       return_slot_q;
  logic [1:0] flight_cell_q [2];
  logic       flight_first_q [2];
  logic       flight_last_q [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_slot_q <= 1'b0;
      return_slot_q <= 1'b0;
    end else begin
      if (update_start) begin
        issue_slot_q <= ~issue_slot_q;
      end
      if (datapath_done) begin
        return_slot_q <= ~return_slot_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update_start) begin
      flight_cell_q[issue_slot_q] <= update_cell;
      flight_first_q[issue_slot_q] <= step_first;
      flight_last_q[issue_slot_q] <= step_last;
    end
  end

  logic [1:0] done_cell;
  logic       done_first;
  logic       done_last;

  assign done_cell = flight_cell_q[return_slot_q];
  assign done_first = flight_first_q[return_slot_q];
  assign done_last = flight_last_q[return_slot_q];

  // Returned update, kept for the power sum in the next cycle
  logic        accumulate_q;
  logic [1:0]  accumulate_cell_q;
  logic        accumulate_first_q;
  logic        accumulate_last_q;
  logic [34:0] residual_power_q;
  logic        accumulate_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulate_q <= 1'b0;
    end else begin
      accumulate_q <= datapath_done;
    end
  end

  // Returned values, loaded at done
  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (datapath_done),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clock)
  );

  always_ff @(posedge accumulate_clock) begin
    accumulate_cell_q <= done_cell;
    accumulate_first_q <= done_first;
    accumulate_last_q <= done_last;
    residual_power_q <= datapath_power;
  end

  // Bases
  // All four basis registers share one input multiplexer, selected by the
  // SRAM load. An update that returns in the same cycle waits one cycle,
  // which is safe because the datapath holds its basis until the next return
  // at least 16 cycles later, and the loop stays within 29 cycles.
  logic         write_waiting_q;
  logic         basis_written;
  logic [1:0]   basis_written_cell;
  logic [287:0] loaded_basis;
  logic [287:0] basis_input;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_waiting_q <= 1'b0;
    end else begin
      write_waiting_q <= datapath_done & preload;
    end
  end

  assign basis_written = (datapath_done & ~preload) | write_waiting_q;
  assign basis_written_cell = write_waiting_q ? accumulate_cell_q : done_cell;

  for (genvar i = 0; i < 8; i++) begin : g_expand
    assign loaded_basis[36*i +: 18] = {preload_basis[24*i +: 12], 6'd0};
    assign loaded_basis[36*i + 18 +: 18] = {preload_basis[24*i + 12 +: 12], 6'd0};
  end

  assign basis_input = preload ? loaded_basis : datapath_basis;

  for (genvar c = 0; c < 4; c++) begin : g_basis
    logic         basis_clk;
    logic [287:0] basis_q;

    clock_gate u_basis_gate (
      .clk         (clk),
      .enable      ((preload & (preload_cell == c[1:0])) | (basis_written & (basis_written_cell == c[1:0]))),
      .test_enable (scan_en),
      .gated_clk   (basis_clk)
    );

    always_ff @(posedge basis_clk) begin
      basis_q <= basis_input;
    end

    assign basis[c] = basis_q;
  end

  // Frame power, added a cycle after the datapath returns so the 42-bit
  // adder starts from registers
  logic [41:0] power [4];
  logic [41:0] power_sum;

  assign power_sum = (accumulate_first_q ? 42'd0 : power[accumulate_cell_q]) + {7'd0, residual_power_q};

  for (genvar c = 0; c < 4; c++) begin : g_power
    logic        power_clk;
    logic [41:0] power_q;

    clock_gate u_power_gate (
      .clk         (clk),
      .enable      (accumulate_q & (accumulate_cell_q == c[1:0])),
      .test_enable (scan_en),
      .gated_clk   (power_clk)
    );

    always_ff @(posedge power_clk) begin
      power_q <= power_sum;
    end

    assign power[c] = power_q;
  end

  // Group end
  logic [3:0] finished_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished_q <= 4'd0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (accumulate_q & accumulate_last_q & (accumulate_cell_q == c[1:0])) begin
          finished_q[c] <= 1'b1;
        end else if (finish_clear & (readout_cell == c[1:0])) begin
          finished_q[c] <= 1'b0;
        end
      end
    end
  end

  assign cell_finished = finished_q;

  // Write-back rounds at bit 6, so bits 4:0 of each part never reach the SRAM
  for (genvar part = 0; part < 16; part++) begin : g_readout
    assign readout_basis[13*part +: 13] = basis[readout_cell][18*part + 5 +: 13];
  end

  assign readout_power = power[readout_cell];

`ifndef SYNTHESIS
  // A cell's next sample must find its renormalized basis in place, and a
  // preload must never land on a cell that still has an update in flight.
  logic [3:0] busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 4'd0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (update_start & (step_cell == c[1:0])) begin
          busy_q[c] <= 1'b1;
        end else if (basis_written & (basis_written_cell == c[1:0])) begin
          busy_q[c] <= 1'b0;
        end
      end
    end
  end

  // The partition registers its reset port without a reset of its own, so
  // the lane can start out of reset with random state. The checks wait for
  // the first reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(update_start & busy_q[step_cell]))
        else $error("cell %0d sampled before its basis was written", step_cell);
      assert (!(preload & busy_q[preload_cell]))
        else $error("basis load on cell %0d with an update in flight", preload_cell);
    end
  end
`endif

endmodule
