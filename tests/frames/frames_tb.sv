// Two frames of chosen cell streams through the whole engine, zone words checked against the engine model
`timescale 1ns / 1ps

module frames_tb;

  import lane_model::sample_t;

  localparam int CHIRPS = 16;
  localparam int FRAMES = 2;
  localparam int FRAME_BEATS = 512 * CHIRPS;
  localparam int ZONES = 16;

  `include "../common/presence_engine_rig.svh"

  longint watchdog = 400000;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("FRAMES FAIL: %s", message);
  endfunction

  // Cell streams, real samples only. In frame 0 the lane's basis ends with
  // part 14 (I of element 7) at 131,065, whose top 13 bits round past the
  // SRAM's 12-bit range and saturate at 2047. The stream was found by a search
  // over the lane model from the unit basis at step 0. Frame 1 is a ramp, on
  // which the basis read back from SRAM leaves a residual power of 20,200
  // with the saturated part and 65,535 or more with that part at 0.
  localparam int SATURATING [CHIRPS] = '{0, 0, 0, 0, 0, 0, 0, 0, -1, -5, 0, 1, 10, 3, -60, 2047};

  function automatic sample_t stream(int frame, int chirp);
    int value;
    value = (frame == 0) ? SATURATING[chirp] : 10 * chirp;
    return {12'd0, 12'(value)};
  endfunction

  // Beats and zone words of both frames, from the model
  logic [63:0] beats [FRAMES][FRAME_BEATS];
  logic [31:0] expected_words [$];

  task automatic plan_frames();
    engine_model::engine_reset();
    engine_model::engine_configure(presence_pkg::LANES, CHIRPS, 4'd0, 5'd0);
    for (int cell_index = 0; cell_index < 1024; cell_index++) engine_model::set_zone(cell_index, 4'(cell_index / 256));
    for (int frame = 0; frame < FRAMES; frame++) begin
      for (int cell_index = 0; cell_index < 1024; cell_index++) begin
        for (int chirp = 0; chirp < CHIRPS; chirp++) engine_model::set_sample(cell_index, chirp, stream(frame, chirp));
      end
      for (int index = 0; index < FRAME_BEATS; index++) beats[frame][index] = engine_model::beat_data(index);
      engine_model::run_frame();
      for (int zone = 0; zone < ZONES; zone++) expected_words.push_back(engine_model::zone_word(zone));
    end
  endtask

  // Zone words as the stream takes them
  int zone_words = 0;

  always @(negedge clk) begin
    if (zone_valid) begin
      if (expected_words.size() == 0) begin
        fail($sformatf("zone word %08h after the last one expected", zone_data));
      end else begin
        if (zone_data !== expected_words[0]) begin
          fail($sformatf("frame %0d zone %0d: word %08h, model %08h", zone_words / ZONES, zone_words % ZONES,
                         zone_data, expected_words[0]));
        end
        void'(expected_words.pop_front());
      end
      zone_words++;
    end
  end

  // From inside: basis writes whose part 14 saturates in the SRAM format, and
  // the router's count at every first beat of a frame
  int saturated [4];
  int first_beats [4];

  `define PARTITION_MONITOR(N) \
    always @(negedge clk) begin \
      if (dut.u_partition_``N.u_sequencer.basis_enable && dut.u_partition_``N.u_sequencer.basis_write && \
          dut.u_partition_``N.u_sequencer.item_basis_q[13*14 +: 13] == 13'h0FFF) begin \
        saturated[N]++; \
      end \
      if (dut.u_partition_``N.u_router.pop && dut.u_partition_``N.u_router.head_first) begin \
        first_beats[N]++; \
        if (dut.u_partition_``N.u_router.lane_q != 0 || dut.u_partition_``N.u_router.slot_q != 0 || \
            dut.u_partition_``N.u_router.pair_q != 0 || dut.u_partition_``N.u_router.round_q != 0) begin \
          fail($sformatf("partition %0d router at lane %0d, slot %0d, pair %0d, round %0d on a first beat", N, \
                         dut.u_partition_``N.u_router.lane_q, dut.u_partition_``N.u_router.slot_q, \
                         dut.u_partition_``N.u_router.pair_q, dut.u_partition_``N.u_router.round_q)); \
        end \
      end \
    end

  `PARTITION_MONITOR(0)
  `PARTITION_MONITOR(1)
  `PARTITION_MONITOR(2)
  `PARTITION_MONITOR(3)

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    axi_write(address, data);
    if (s_axi_bresp != 2'b00) fail($sformatf("write of %03h answered %0d", address, s_axi_bresp));
  endtask

  initial begin
    int frame;
    int index;
    bit taken;
    plan_frames();

    release_resets();

    // Zone k holds partition k's cells
    for (int word = 64; word < 256; word++) write_register(12'h400 + 12'(4 * word), {16'd0, {4{4'(word / 64)}}});
    write_register(12'h000, {3'd0, 5'd0, 4'd0, 4'd0, 8'(CHIRPS), 8'd1});

    // Both frames back to back, a beat offered in every cycle
    frame = 0;
    index = 0;
    cube_valid = 1'b1;
    cube_first = 1'b1;
    cube_data = beats[0][0];
    while (frame < FRAMES && cycle < watchdog) begin
      taken = cube_ready;
      @(negedge clk);
      if (taken) begin
        index++;
        if (index == FRAME_BEATS) begin
          frame++;
          index = 0;
        end
        cube_valid = (frame < FRAMES);
        cube_first = (frame < FRAMES) && (index == 0);
        cube_data = (frame < FRAMES) ? beats[frame][index] : '0;
      end
    end
    while (zone_words < FRAMES * ZONES && cycle < watchdog) @(negedge clk);
    repeat (100) @(negedge clk);

    if (zone_words != FRAMES * ZONES) fail($sformatf("%0d zone words by cycle %0d, %0d expected", zone_words, cycle, FRAMES * ZONES));
    for (int partition = 0; partition < 4; partition++) begin
      $display("u_partition_%0d: %0d basis writes with part 14 saturated, %0d first beats with the router's count at zero",
               partition, saturated[partition], first_beats[partition]);
      if (saturated[partition] < 256) fail($sformatf("partition %0d saturated part 14 in only %0d cells", partition, saturated[partition]));
      if (first_beats[partition] != FRAMES) fail($sformatf("partition %0d took %0d first beats", partition, first_beats[partition]));
    end
    $display("%0d zone words in %0d cycles", zone_words, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
