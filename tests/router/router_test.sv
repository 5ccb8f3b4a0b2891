// Beat router against the beat order of a frame, with frames restarted at random beats
`timescale 1ns / 1ps

module router_test;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [7:0] cfg_chirps = 8'd16;

  int cycles = 400000;
  int errors = 0;
  bit restarting = 1'b0;

  always #5 clk = ~clk;

  // Order of a partition's beats: lane, slot, chirp pair, round. Every round
  // has LANES lanes but the last, which takes the groups that are left.
  class beat_order;
    int lanes;
    int chirps;

    function new(int lane_count);
      lanes = lane_count;
      chirps = 16;
    endfunction

    function int round_lanes(int round);
      int remaining = 64 - round * lanes;
      return remaining < lanes ? remaining : lanes;
    endfunction

    // Position of beat n of a frame, the first beat being 0
    function void position(int n, output int lane, output int slot, output int pair, output int round);
      int rest = n % (128 * chirps);
      round = 0;
      while (rest >= 4 * (chirps / 2) * round_lanes(round)) begin
        rest -= 4 * (chirps / 2) * round_lanes(round);
        round++;
      end
      lane = rest % round_lanes(round);
      rest = rest / round_lanes(round);
      slot = rest % 4;
      pair = rest / 4;
    endfunction
  endclass

  // One router for each allowed lane count, each with its own heads
  for (genvar lanes = 1; lanes <= 3; lanes++) begin : g_router
    logic             head_valid = 1'b0;
    logic             head_first = 1'b0;
    logic [lanes-1:0] lane_free = '0;
    logic             pop;
    logic [lanes-1:0] lane_load;
    logic             high_update;
    logic             first_update;
    logic             last_pair;

    partition_beat_router #(.LANES(lanes)) u_router (
      .clk          (clk),
      .rst_n        (rst_n),
      .cfg_chirps   (cfg_chirps),
      .head_valid   (head_valid),
      .head_first   (head_first),
      .lane_free    (lane_free),
      .pop          (pop),
      .lane_load    (lane_load),
      .high_update  (high_update),
      .first_update (first_update),
      .last_pair    (last_pair)
    );

    beat_order order = new(lanes);
    int next_beat = 0;
    int beats = 0;
    int frames = 0;
    int restarts = 0;
    int restarts_in_pair = 0;

    // A head stays until a lane takes it. The first beat of every frame is
    // flagged, and while restarting about one beat in 300 is flagged as well.
    always @(posedge clk) begin
      #1;
      if (!rst_n) begin
        head_valid = 1'b0;
        head_first = 1'b0;
      end else if (!head_valid || pop) begin
        head_valid = ($urandom_range(0, 9) != 0);
        head_first = head_valid && (next_beat % (128 * int'(cfg_chirps)) == 0 ||
                                    (restarting && $urandom_range(0, 299) == 0));
      end
      lane_free = lanes'($urandom);
    end

    // Outputs are read at the falling edge, before the rising edge takes the beat

    always @(negedge clk) begin
      int n;
      int lane;
      int slot;
      int pair;
      int round;
      logic [lanes-1:0] expected_load;
      if (!rst_n) begin
        next_beat = 0;
      end else begin
        order.chirps = int'(cfg_chirps);
        n = head_first ? 0 : next_beat;
        order.position(n, lane, slot, pair, round);
        expected_load = '0;
        if (head_valid && lane_free[lane]) expected_load[lane] = 1'b1;
        if (lane_load !== expected_load || pop !== |expected_load ||
            (head_valid && (high_update !== (pair >= 3) || first_update !== (pair == 3) ||
                            last_pair !== (pair == int'(cfg_chirps) / 2 - 1)))) begin
          errors++;
          if (errors <= 10) begin
            $display("FAIL %0d lanes, %0d chirps, beat %0d of the frame (lane %0d, slot %0d, pair %0d, round %0d): load %b pop %b high %b first %b last %b, expected load %b",
                     lanes, cfg_chirps, n, lane, slot, pair, round, lane_load, pop, high_update, first_update, last_pair,
                     expected_load);
          end
        end
        if (|expected_load) begin
          if (head_first && next_beat % (128 * int'(cfg_chirps)) == 0) begin
            frames++;
          end else if (head_first) begin
            order.position(next_beat, lane, slot, pair, round);
            restarts++;
            if (lane != 0 || slot != 0) restarts_in_pair++;
          end
          next_beat = n + 1;
          beats++;
        end
      end
    end
  end

  `define RESTARTS(LANES) \
    $display("%0d lanes: %0d beats, %0d whole frames, %0d restarts inside a frame, %0d of them inside a chirp pair", \
             LANES, g_router[LANES].beats, g_router[LANES].frames, g_router[LANES].restarts, \
             g_router[LANES].restarts_in_pair); \
    if (g_router[LANES].restarts_in_pair == 0) begin \
      $display("FAIL %0d lanes: no restart inside a chirp pair", LANES); \
      errors++; \
    end

  // A reset and a new frame length every 50,000 cycles, with restarts inside
  // frames in every other stretch
  initial begin
    int chirps [4] = '{16, 32, 64, 128};
    void'($value$plusargs("cycles=%d", cycles));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #1;
      rst_n = (cycle % 50000 != 0);
      if (!rst_n) begin
        cfg_chirps = 8'(chirps[(cycle / 50000) % 4]);
        restarting = (cycle / 50000) % 2 == 1;
      end
    end
    `RESTARTS(1)
    `RESTARTS(2)
    `RESTARTS(3)
    if (errors != 0) $fatal(1, "router test FAIL, %0d errors", errors);
    $display("router test PASS");
    $finish;
  end

endmodule
