// Later-chirp flags that the lane picks at positions 3 and 7, at one lane
module pending_update_check (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       step,
  input logic [2:0] position,
  input logic       pending_index,
  input logic       pending_update_0,
  input logic       pending_update_1,
  input logic       beat_valid,
  input logic       beat_high_update,
  input logic [1:0] slot,
  input logic [5:0] pair
);

  // Checked from the first reset on, as the lane's own assertions are
  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
    end
  end

  // Update flag of every beat of the router's current chirp pair
  logic pair_update;
  logic [1:0] taken;

  assign pair_update = (pair >= 6'd3);

  // Beats the lane has taken in this chirp pair, at each position
  always_comb begin
    case (position)
      3'd0: taken = 2'd0;
      3'd1: taken = 2'd1;
      3'd2, 3'd3, 3'd4: taken = 2'd2;
      3'd5: taken = 2'd3;
      default: taken = 2'd0;
    endcase
  end

  always_comb begin
    assume (!scan_en);
    if (reset_seen_q) begin
      // The mutant's select differs from the design's only here
      if (step && position[1] && pending_index) begin
        assert (pending_update_0 == pending_update_1);
      end

`ifndef NO_LEMMAS
      // Lemmas: the lane's place in the pair, the beat it holds and the first
      // pending flag of each half all follow the router's count
      assert (slot == taken + 2'(beat_valid));
      if (position[1]) begin
        assert (pending_update_0 == pending_update_1);
      end
      if (beat_valid && slot[0]) begin
        assert (beat_high_update == pair_update);
      end
      if (position[1:0] == 2'd1) begin
        assert (pending_update_0 == (beat_valid ? beat_high_update : pair_update));
      end
`endif
    end
  end

endmodule

// Whole frames: a first beat leaves the buffer only where the count stands at zero
module whole_frame_rule (
  input logic       pop,
  input logic       head_first,
  input logic [1:0] lane,
  input logic [1:0] slot,
  input logic [5:0] pair,
  input logic [5:0] round
);

`ifndef CUT_FRAMES
  always_comb begin
    if (pop && head_first) begin
      assume (lane == 2'd0 && slot == 2'd0 && pair == 6'd0 && round == 6'd0);
    end
  end
`endif

endmodule

bind clutter_partition pending_update_check u_pending_update_check (
  .clk              (clk),
  .rst_n            (reset_n_q),
  .scan_en          (scan_en),
  .step             (g_lane[0].u_lane.step),
  .position         (g_lane[0].u_lane.position_q),
  .pending_index    (g_lane[0].u_lane.pending_index),
  .pending_update_0 (g_lane[0].u_lane.pending_update[0]),
  .pending_update_1 (g_lane[0].u_lane.pending_update[1]),
  .beat_valid       (g_lane[0].u_lane.beat_valid_q),
  .beat_high_update (g_lane[0].u_lane.beat_high_update_q),
  .slot             (u_router.slot_q),
  .pair             (u_router.pair_q)
);

bind partition_beat_router whole_frame_rule u_whole_frame_rule (
  .pop        (pop),
  .head_first (head_first),
  .lane       (lane_q),
  .slot       (slot_q),
  .pair       (pair_q),
  .round      (round_q)
);
