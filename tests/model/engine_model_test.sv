// Beat and result order, power history and zone sums of the engine model
module engine_model_test;
  import lane_model::*;
  import engine_model::*;

  int errors = 0;

  // Beats of a cut frame and the fewest and most results it can send
  localparam int CUT_CASES [6][3] = '{'{17, 0, 0}, '{30, 0, 2}, '{31, 2, 2}, '{32, 4, 4}, '{414, 48, 50},
                                      '{2047, 254, 254}};

  function automatic void check(string name, longint actual, longint expected);
    if (actual != expected) begin
      $display("FAIL %s: got %0d, expected %0d", name, actual, expected);
      errors++;
    end
  endfunction

  function automatic sample_t pack_sample(int value_i, int value_q);
    return {12'(value_q), 12'(value_i)};
  endfunction

  // Each (cell, pair) exactly once, partitions in rotation
  function automatic void check_coverage(int lane_count, int chirp_count);
    bit seen [CELLS][64];
    int cell_index;
    int pair;
    engine_configure(lane_count, chirp_count, 4'd0, 5'd0);
    for (int index = 0; index < CELLS; index++) begin
      for (int k = 0; k < 64; k++) seen[index][k] = 1'b0;
    end
    check($sformatf("beats at L=%0d C=%0d", lane_count, chirp_count), longint'(beat_count()), 512 * chirp_count);
    for (int index = 0; index < beat_count(); index++) begin
      beat_position(index, cell_index, pair);
      if (seen[cell_index][pair]) check($sformatf("repeat at L=%0d beat %0d", lane_count, index), 1, 0);
      seen[cell_index][pair] = 1'b1;
      if (cell_index / 256 != index % 4) check($sformatf("partition at L=%0d beat %0d", lane_count, index), cell_index / 256, index % 4);
    end
    for (int index = 0; index < CELLS; index++) begin
      for (int k = 0; k < chirp_count / 2; k++) begin
        if (!seen[index][k]) check($sformatf("missing cell %0d pair %0d at L=%0d", index, k, lane_count), 0, 1);
      end
    end
  endfunction

  initial begin
    int expected_cells [16];
    int sum;
    logic [15:0] p16_log [CELLS][10];
    int zone_check [ZONES];
    int least;
    int most;
    sram_basis_t kept_basis;
    sram_basis_t written_basis;

    engine_reset();

    // first beats at two lanes
    engine_configure(2, 128, 4'd0, 5'd0);
    expected_cells = '{0, 256, 512, 768, 4, 260, 516, 772, 1, 257, 513, 769, 5, 261, 517, 773};
    for (int index = 0; index < 16; index++) begin
      check($sformatf("L=2 beat %0d cell", index), longint'(beat_cell(index)), longint'(expected_cells[index]));
      check($sformatf("L=2 beat %0d pair", index), longint'(beat_pair(index)), 0);
    end
    check("L=2 beat 32 cell", longint'(beat_cell(32)), 0);
    check("L=2 beat 32 pair", longint'(beat_pair(32)), 1);
    check("L=2 round 1 first cell", longint'(beat_cell(2048)), 8);
    check("L=2 round 2 first cell", longint'(beat_cell(4096)), 16);
    check("L=2 last beat cell", longint'(beat_cell(65535)), 1023);
    check("L=2 last beat pair", longint'(beat_pair(65535)), 63);
    check("first flag", longint'(beat_first(0)), 1);
    check("second flag", longint'(beat_first(1)), 0);

    // one lane and three lanes
    engine_configure(1, 64, 4'd0, 5'd0);
    check("L=1 beat 4 cell", longint'(beat_cell(4)), 1);
    check("L=1 beat 16 pair", longint'(beat_pair(16)), 1);
    engine_configure(3, 128, 4'd0, 5'd0);
    check("L=3 beat 4 cell", longint'(beat_cell(4)), 4);
    check("L=3 beat 8 cell", longint'(beat_cell(8)), 8);
    check("L=3 beat 12 cell", longint'(beat_cell(12)), 1);
    check("L=3 last round first beat", longint'(beat_cell(21 * 3 * 4 * 64 * 4)), 252);
    check("L=3 last round beat 5", longint'(beat_cell(21 * 3 * 4 * 64 * 4 + 5)), 257 + 252);
    check("L=3 last round beat 16", longint'(beat_cell(21 * 3 * 4 * 64 * 4 + 16)), 252);
    check("L=3 last round beat 16 pair", longint'(beat_pair(21 * 3 * 4 * 64 * 4 + 16)), 1);
    check("L=3 frame cycles", frame_cycles(3, 128), 180224);
    check("L=2 frame cycles", frame_cycles(2, 128), 262144);
    check("L=1 frame cycles", frame_cycles(1, 64), 262144);

    check_coverage(1, 64);
    check_coverage(2, 128);
    check_coverage(3, 128);
    check_coverage(2, 16);

    // result order
    engine_configure(2, 128, 4'd0, 5'd0);
    expected_cells = '{0, 4, 1, 5, 2, 6, 3, 7, 8, 12, 9, 13, 10, 14, 11, 15};
    for (int index = 0; index < 16; index++) begin
      check($sformatf("L=2 result %0d", index), longint'(result_cell(1, index)), longint'(256 + expected_cells[index]));
    end
    engine_configure(3, 128, 4'd0, 5'd0);
    check("L=3 result 3", longint'(result_cell(0, 3)), 1);
    check("L=3 result 251", longint'(result_cell(0, 251)), 251);
    check("L=3 result 252", longint'(result_cell(0, 252)), 252);
    check("L=3 result 255", longint'(result_cell(0, 255)), 255);
    engine_configure(1, 32, 4'd0, 5'd0);
    check("L=1 result 5", longint'(result_cell(2, 5)), 517);

    // zero frame leaves the unit basis and no power
    engine_reset();
    engine_configure(2, 16, 4'd2, 5'd0);
    run_frame();
    check("zero frame basis", longint'(cell_stored_basis(77) == unit_sram_basis()), 1);
    check("zero frame result", longint'(result_word(3, 10)), 0);

    // ten frames: each cell's window changes from frame to frame
    engine_reset();
    engine_configure(2, 32, 4'd2, 5'd4);
    for (int index = 0; index < CELLS; index++) set_zone(index, 4'((index * 7) % 16));
    for (int frame = 0; frame < 10; frame++) begin
      for (int index = 0; index < CELLS; index++) begin
        for (int chirp = 0; chirp < 32; chirp++) begin
          int amplitude;
          amplitude = (index % 50) * 10 + frame * 13;
          set_sample(index, chirp, pack_sample(((chirp * (index % 7 + frame)) % 9 - 4) * amplitude / 4,
                                               ((chirp + index) % 5 - 2) * amplitude / 3));
        end
      end
      run_frame();
      check($sformatf("frame %0d number", frame), longint'(frame_number()), frame);
      check($sformatf("frame %0d slot", frame), longint'(history_slot()), frame % 8);
      for (int index = 0; index < CELLS; index++) begin
        p16_log[index][frame] = power_scale(cell_frame_power(index), 5'd4);
        sum = 0;
        for (int back = 0; back < 8; back++) begin
          if (frame - back >= 0) sum += int'(p16_log[index][frame - back]);
        end
        check($sformatf("frame %0d cell %0d mean", frame, index), longint'(presence(index)), longint'(sum / 8));
        check($sformatf("frame %0d cell %0d P16", frame, index),
              longint'(cell_result(index) & 32'hffff), longint'(p16_log[index][frame]));
      end
      for (int zone = 0; zone < ZONES; zone++) zone_check[zone] = 0;
      for (int index = 0; index < CELLS; index++) zone_check[(index * 7) % 16] += int'(presence(index));
      for (int zone = 0; zone < ZONES; zone++) begin
        check($sformatf("frame %0d zone %0d", frame, zone), longint'(zone_sum(zone)), longint'(zone_check[zone]));
        check($sformatf("frame %0d zone word %0d", frame, zone), longint'(zone_word(zone)),
              longint'({4'(zone), 2'(frame % 4), 26'(zone_check[zone])}));
      end
    end
    check("power sram word", longint'(power_sram_word(1, 1, 3)),
          longint'({p16_log[259][7], p16_log[259][6], p16_log[259][5], p16_log[259][4]}));
    check("presence word", longint'(presence_word(9)),
          longint'({presence(39), presence(38), presence(37), presence(36)}));
    check("some power seen", longint'(presence(49) != 0), 1);

    // a core reset keeps the frame number and clears the rest
    engine_core_reset();
    engine_frame_lost();
    run_frame();
    check("frame number after core reset", longint'(frame_number()), 11);
    check("slot after core reset", longint'(history_slot()), 0);
    check("zone after core reset", longint'(zone_word(0) >> 26), longint'({4'd0, 2'd3}));
    check("mean after core reset", longint'(presence(49)), longint'(power_scale(cell_frame_power(49), 5'd4) / 8));

    // results of a frame cut at one partition's link, 32 beats a group at C = 16
    engine_configure(1, 16, 4'd2, 5'd4);
    foreach (CUT_CASES[index]) begin
      cut_result_bounds(CUT_CASES[index][0], least, most);
      check($sformatf("cut after %0d beats, least", CUT_CASES[index][0]), least, CUT_CASES[index][1]);
      check($sformatf("cut after %0d beats, most", CUT_CASES[index][0]), most, CUT_CASES[index][2]);
    end

    // a cut frame writes back only the cells it sent, and keeps its slot
    engine_reset();
    engine_configure(1, 16, 4'd2, 5'd4);
    for (int index = 0; index < CELLS; index++) begin
      for (int chirp = 0; chirp < 16; chirp++) set_sample(index, chirp, pack_sample(300 + chirp * (index % 13), 200 - 7 * chirp));
    end
    run_frame();
    kept_basis = cell_stored_basis(6);
    written_basis = cell_stored_basis(5);
    run_cut_frame(0, 6);
    check("cut frame slot", longint'(history_slot()), 1);
    check("cut frame cell 5 written", longint'(cell_stored_basis(5) != written_basis), 1);
    check("cut frame cell 6 kept", longint'(cell_stored_basis(6) == kept_basis), 1);
    check("cut frame cell 5 history", longint'(cell_history(5, 1)), longint'(power_scale(cell_frame_power(5), 5'd4)));
    check("cut frame cell 6 history", longint'(cell_history(6, 1)), 0);
    run_frame();
    check("frame after a cut, slot", longint'(history_slot()), 1);
    check("frame after a cut, number", longint'(frame_number()), 1);

    if (errors != 0) $fatal(1, "%0d checks failed", errors);
    $display("PASS");
    $finish;
  end
endmodule
