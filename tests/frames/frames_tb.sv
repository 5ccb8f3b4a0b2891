// Two frames of chosen cell streams through the whole engine, zone words checked against the engine model
`timescale 1ns / 1ps

module frames_tb;

  import lane_model::sample_t;

  localparam int CHIRPS = 16;
  localparam int FRAMES = 2;
  localparam int FRAME_BEATS = 512 * CHIRPS;
  localparam int ZONES = 16;

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        cube_valid = 1'b0;
  logic        cube_first = 1'b0;
  logic [63:0] cube_data = '0;
  logic        cube_ready;
  logic        zone_valid;
  logic [31:0] zone_data;
  logic        zone_irq;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic [7:0]  scan_out;

  presence_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .cube_valid    (cube_valid),
    .cube_first    (cube_first),
    .cube_data     (cube_data),
    .cube_ready    (cube_ready),
    .zone_valid    (zone_valid),
    .zone_data     (zone_data),
    .zone_ready    (1'b1),
    .zone_irq      (zone_irq),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (3'd0),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (4'hF),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (3'd0),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  int     errors = 0;
  longint cycle = 0;
  longint watchdog = 400000;
  real    period_ns = 6.667;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      cycle++;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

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

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    @(negedge clk iff axi_clk);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    do @(negedge clk iff !axi_clk); while (!(s_axi_awready && s_axi_wready));
    @(negedge clk iff axi_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    do @(negedge clk iff !axi_clk); while (!s_axi_bvalid);
    if (s_axi_bresp != 2'b00) fail($sformatf("write of %03h answered %0d", address, s_axi_bresp));
  endtask

  initial begin
    int frame;
    int index;
    bit taken;
    plan_frames();

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    // Zone k holds partition k's cells
    for (int word = 64; word < 256; word++) axi_write(12'h400 + 12'(4 * word), {16'd0, {4{4'(word / 64)}}});
    axi_write(12'h000, {3'd0, 5'd0, 4'd0, 4'd0, 8'(CHIRPS), 8'd1});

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
