// Beat order of a frame: deals each buffered beat to its lane and tags it
module partition_beat_router
#(
  parameter int LANES = presence_pkg::LANES
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [presence_pkg::CHIRPS_WIDTH-1:0] cfg_chirps,

  input  logic                    head_valid,
  input  logic                    head_first,
  input  logic [LANES-1:0]        lane_free,
  output logic                    pop,
  output logic [LANES-1:0]        lane_load,

  output logic                    high_update,
  output logic                    first_update,
  output logic                    last_pair
);

  localparam int ROUNDS = (presence_pkg::GROUPS_PER_PARTITION + LANES - 1) / LANES;
  localparam int FINAL_LANES = presence_pkg::GROUPS_PER_PARTITION - (ROUNDS - 1) * LANES;
  localparam logic [1:0] LAST_LANE = 2'(LANES - 1);
  localparam logic [1:0] FINAL_LAST_LANE = 2'(FINAL_LANES - 1);
  localparam logic [5:0] LAST_ROUND = 6'(ROUNDS - 1);

  logic [1:0] lane_q;
  logic [1:0] slot_q;
  logic [5:0] pair_q;
  logic [5:0] round_q;

  // A first beat restarts the frame on itself
  logic [1:0] lane;
  logic [1:0] slot;
  logic [5:0] pair;
  logic [5:0] round;

  assign lane = head_first ? 2'd0 : lane_q;
  assign slot = head_first ? 2'd0 : slot_q;
  assign pair = head_first ? 6'd0 : pair_q;
  assign round = head_first ? 6'd0 : round_q;

  // Round and frame limits
  logic [1:0] round_last_lane;
  logic [5:0] frame_last_pair;

  assign round_last_lane = (round == LAST_ROUND) ? FINAL_LAST_LANE : LAST_LANE;
  assign frame_last_pair = 6'((cfg_chirps - 8'd2) >> 1);

  // Hand-off
  for (genvar l = 0; l < LANES; l++) begin : g_load
    assign lane_load[l] = head_valid & (lane == l[1:0]) & lane_free[l];
  end

  assign pop = |lane_load;

  // Chirps 0 to 6 only fill the window, and chirp 7 opens the frame power
  assign high_update = (pair >= 6'd3);
  assign first_update = (pair == 6'd3);
  assign last_pair = (pair == frame_last_pair);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_q <= 2'd0;
      slot_q <= 2'd0;
      pair_q <= 6'd0;
      round_q <= 6'd0;
    end else if (pop) begin
      lane_q <= lane + 2'd1;
      slot_q <= slot;
      pair_q <= pair;
      round_q <= round;
      if (lane == round_last_lane) begin
        lane_q <= 2'd0;
        slot_q <= slot + 2'd1;
        if (slot == 2'd3) begin
          pair_q <= pair + 6'd1;
          if (last_pair) begin
            pair_q <= 6'd0;
            round_q <= (round == LAST_ROUND) ? 6'd0 : round + 6'd1;
          end
        end
      end
    end
  end

endmodule
