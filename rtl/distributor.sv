// The distributor deals the beats of a frame to the partitions in turn and
// drives cube_ready. A credit is taken from the due link when a beat is taken
// at the pins, so every beat in the cube input register has a buffer entry
// waiting and moves on without stalling. Outside a frame it discards beats
// until one with cube_first starts a frame, which also needs a free bank of
// zone sums.
module distributor
  import presence_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Cube port and input register
  input  logic                    cube_valid,
  input  logic                    cube_first,
  output logic                    cube_ready,
  input  logic                    cube_valid_q,
  input  logic [63:0]             cube_data_q,

  // Settings and readiness
  input  logic                    enable,
  input  logic [CHIRPS_WIDTH-1:0] cfg_chirps,
  input  logic                    memories_ready,

  // Links to the stations
  output logic [3:0]              link_valid_q,
  output logic                    link_first_q,
  output logic [63:0]             link_data_q,
  input  logic [3:0]              link_credit,

  // Frame tracking
  input  logic                    results_done,
  input  logic                    stream_done,
  output logic                    frame_start,
  output logic                    frame_error,
  output logic                    in_frame,
  output logic                    frames_busy,
  output logic                    links_ready
);

  logic        enable_q;
  logic [15:0] beat_index;
  logic [15:0] last_index;
  logic        last_beat;
  logic [3:0]  credit_return_q;
  logic [2:0]  credit_count [4];
  logic [2:0]  credit_next [4];
  logic [1:0]  frames_open;
  logic [1:0]  frames_open_next;
  logic [1:0]  frames_accumulating;
  logic        take;
  logic        start;
  logic        deal;
  logic [1:0]  deal_link;
  logic        in_frame_next;
  logic [15:0] beat_index_next;
  logic        credits_present;
  logic        ready_next;
  logic        route_deal_q;
  logic [1:0]  route_link_q;
  logic        route_first_q;
  logic        data_clk;

  // Beat decisions at the pins
  assign take = cube_valid & cube_ready;
  assign start = take & ~in_frame & enable_q & cube_first;
  assign deal = take & (in_frame | (enable_q & cube_first));
  assign deal_link = in_frame ? beat_index[1:0] : 2'd0;

  // A frame is 512 C beats
  assign last_index = {7'(cfg_chirps - 8'd1), 9'h1ff};
  assign last_beat = beat_index == last_index;

  assign in_frame_next = start | (in_frame & ~(take & last_beat));

  always_comb begin
    beat_index_next = beat_index;
    if (deal) begin
      beat_index_next = (in_frame & last_beat) ? 16'd0 : beat_index + 16'd1;
    end
  end

  // Credits
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      credit_next[p] = credit_count[p] + {2'b00, credit_return_q[p]}
                       - {2'b00, deal && deal_link == 2'(p)};
    end
  end

  assign credits_present = (credit_count[0] != 3'd0) && (credit_count[1] != 3'd0)
                           && (credit_count[2] != 3'd0) && (credit_count[3] != 3'd0);

  // Banks of zone sums
  assign frames_open_next = frames_open + {1'b0, start} - {1'b0, stream_done};

  // cube_ready for the next cycle. The three cases are worked out from
  // registers alone, so cube_valid and cube_first only pick one of them.
  // A beat dealt to one link never uses the credit of the next link due.
  logic [3:0] credit_after_return;
  logic       bank_free;
  logic       wait_ready;
  logic       ready_idle;
  logic       ready_dealt;
  logic       ready_started;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      credit_after_return[p] = (credit_count[p] != 3'd0) | credit_return_q[p];
    end
  end

  assign bank_free = (frames_open != 2'd2) | stream_done;
  assign wait_ready = ~enable | (credit_after_return[0] & bank_free);
  assign ready_idle = in_frame ? credit_after_return[beat_index[1:0]] : wait_ready;
  assign ready_dealt = last_beat ? wait_ready : credit_after_return[beat_index[1:0] + 2'd1];
  assign ready_started = credit_after_return[1];

  always_comb begin
    if (!links_ready || !memories_ready) begin
      ready_next = 1'b0;
    end else if (take && in_frame) begin
      ready_next = ready_dealt;
    end else if (start) begin
      ready_next = ready_started;
    end else begin
      ready_next = ready_idle;
    end
  end

  // Frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      in_frame <= 1'b0;
      beat_index <= 16'd0;
      cube_ready <= 1'b0;
      links_ready <= 1'b0;
      frames_open <= 2'd0;
      frames_accumulating <= 2'd0;
      credit_return_q <= 4'b0000;
      frame_start <= 1'b0;
      frame_error <= 1'b0;
      for (int p = 0; p < 4; p++) begin
        credit_count[p] <= 3'd0;
      end
    end else begin
      frame_start <= start;
      frame_error <= take & in_frame & cube_first;
      enable_q <= enable;
      in_frame <= in_frame_next;
      beat_index <= beat_index_next;
      cube_ready <= ready_next;
      links_ready <= links_ready | credits_present;
      frames_open <= frames_open_next;
      frames_accumulating <= frames_accumulating + {1'b0, start} - {1'b0, results_done};
      credit_return_q <= link_credit;
      for (int p = 0; p < 4; p++) begin
        credit_count[p] <= credit_next[p];
      end
    end
  end

  assign frames_busy = frames_accumulating != 2'd0;

  // Route of the beat in the cube input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      route_deal_q <= 1'b0;
      route_link_q <= 2'd0;
      route_first_q <= 1'b0;
    end else if (take) begin
      route_deal_q <= deal;
      route_link_q <= deal_link;
      route_first_q <= start | (in_frame && beat_index[15:2] == 14'd0);
    end
  end

  // Distributor register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid_q <= 4'b0000;
    end else begin
      for (int p = 0; p < 4; p++) begin
        link_valid_q[p] <= cube_valid_q & route_deal_q & (route_link_q == 2'(p));
      end
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (cube_valid_q & route_deal_q),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    link_first_q <= route_first_q;
    link_data_q <= cube_data_q;
  end

endmodule
