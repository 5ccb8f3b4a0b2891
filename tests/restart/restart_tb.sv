// Link restarts at the partition's ports, checked against the engine model
`timescale 1ns / 1ps

module restart_tb;
  import presence_pkg::*;
  import lane_model::sample_t;

  `include "clutter_partition_ports.svh"

  localparam int CELLS = 256;
  localparam int CREDITS = 4;
  localparam int CHIRPS = 16;
  localparam int FRAME_BEATS = CELLS * CHIRPS / 2;
  localparam int GROUP_BEATS = 2 * CHIRPS;

  clutter_partition dut (.*);

  // Frames in the order sent: beats dealt before the next first beat, and the
  // cycles to wait after the credit of the last of them before sending it
  typedef struct {
    int    beats;
    int    hold;
    string note;
  } frame_plan_t;

  // Holds after a cut with two beats of a last pair taken. A first beat sent
  // 28 to 43 cycles after the credit of slot 1's beat reaches the lane between
  // the later chirps of slots 0 and 1, so 36 lets slot 0 finish and not slot
  // 1, and 100 lets both finish.
  localparam int HOLD_BETWEEN = 36;
  localparam int HOLD_LATE = 100;

  frame_plan_t plan [$] = '{
    '{FRAME_BEATS, 0, "whole"},
    '{17, 0, "round 0, pair 4, 1 beat taken"},
    '{22, 0, "round 0, pair 5, 2 beats taken"},
    '{11, 0, "round 0, pair 2, 3 beats taken"},
    '{24, 0, "round 0, pair 6, 0 beats taken"},
    '{31, 0, "round 0, last pair, 3 beats taken"},
    '{2, 0, "round 0, pair 0, 2 beats taken"},
    '{110, 0, "round 3, pair 3, 2 beats taken"},
    '{189, 0, "round 5, last pair, 1 beat taken"},
    '{254, 0, "round 7, last pair, 2 beats taken"},
    '{318, HOLD_LATE, "round 9, last pair, 2 beats taken, late restart"},
    '{382, HOLD_BETWEEN, "round 11, last pair, 2 beats taken, restart between steps"},
    '{416, 0, "group boundary before round 13"},
    '{66, 0, "round 2, pair 0, 2 beats taken"},
    '{2047, 0, "round 63, last pair, 3 beats taken"},
    '{FRAME_BEATS, 0, "whole"},
    '{FRAME_BEATS, 0, "whole"}
  };

  // Clock and run bookkeeping

  real    period_ns = 6.667;
  longint cycle = 0;
  longint watchdog_cycles = 1500000;
  int     errors = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.667;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      cycle++;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("RESTART FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic int unsigned mix(int unsigned a, int unsigned b, int unsigned c);
    int unsigned h;
    h = a * 32'h9E37_79B1 ^ b * 32'h85EB_CA77 ^ c * 32'hC2B2_AE3D;
    h ^= h >> 15;
    h *= 32'h2C1B_3C6D;
    h ^= h >> 13;
    return h;
  endfunction

  // Stimulus: a drifting clutter return per cell and a little noise, so that
  // every frame turns the bases a bit further

  function automatic logic [11:0] clamp12(real value);
    int rounded;
    rounded = $rtoi($floor(value + 0.5));
    if (rounded > 2047) rounded = 2047;
    if (rounded < -2048) rounded = -2048;
    return 12'(rounded);
  endfunction

  function automatic sample_t cell_sample(int take, int cell_index, int chirp);
    int unsigned hash;
    int unsigned noise;
    real amplitude;
    real angle;
    hash = mix(32'(cell_index), 32'd17, 32'd3);
    amplitude = 40.0 + real'(hash % 900);
    angle = real'(hash % 6283) / 1000.0 + real'((hash >> 12) % 41) / 1000.0 * real'(take * CHIRPS + chirp);
    noise = mix(32'(take), 32'(cell_index), 32'(chirp));
    return {clamp12(amplitude * $sin(angle) + real'(int'(noise % 9) - 4)),
            clamp12(amplitude * $cos(angle) + real'(int'((noise >> 8) % 9) - 4))};
  endfunction

  function automatic logic [31:0] chirp_word(sample_t value);
    return {{4{value[23]}}, value[23:12], {4{value[11]}}, value[11:0]};
  endfunction

  // Beat n of a frame at one lane: group n / 32, pair, then slot
  function automatic logic [63:0] beat_word(int take, int index);
    int cell_index;
    int pair;
    cell_index = 4 * (index / GROUP_BEATS) + index % 4;
    pair = (index % GROUP_BEATS) / 4;
    return {chirp_word(cell_sample(take, cell_index, 2 * pair + 1)), chirp_word(cell_sample(take, cell_index, 2 * pair))};
  endfunction

  // Frames as sent and closed

  class frame_record;
    int          beats;
    longint      first_beat;
    longint      first_cycle;
    int          least;
    int          most;
    logic [31:0] words [$];
    longint      first_credit_cycle = -1;
    longint      first_result_cycle = -1;
    longint      last_result_cycle = -1;
  endclass

  frame_record frames [$];
  int          result_frame = 0;
  int          closed = 0;
  bit          outcome_seen [3];
  longint      latest_after_restart = -1000000;
  longint      closest_before_close = 1000000;

  // The frame that receives results is closed by the credit of a later
  // frame's fifth beat. Every frame in between was cut in its first chirp pair
  // and sent nothing.
  function automatic void close_frame(int index, longint close_cycle);
    frame_record frame;
    int count;
    string timing;
    longint after_restart;
    longint before_close;
    frame = frames[index];
    count = frame.words.size();
    engine_model::engine_configure(1, CHIRPS, cfg_step, cfg_power_shift);
    for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
      for (int chirp = 0; chirp < CHIRPS; chirp++) engine_model::set_sample(cell_index, chirp, cell_sample(index, cell_index, chirp));
    end

    if (count < frame.least || count > frame.most) begin
      fail($sformatf("frame %0d (%s) sent %0d results, expected %0d to %0d", index, plan[index].note, count,
                     frame.least, frame.most));
    end
    if (frame.beats == FRAME_BEATS) engine_model::run_frame();
    else engine_model::run_cut_frame(0, count);

    for (int n = 0; n < count; n++) begin
      if (frame.words[n] !== engine_model::result_word(0, n)) begin
        fail($sformatf("frame %0d result %0d is %08h, expected %08h (cell %0d)", index, n, frame.words[n],
                       engine_model::result_word(0, n), engine_model::result_cell(0, n)));
      end
    end

    if (frame.beats % GROUP_BEATS == GROUP_BEATS - 2 && count - frame.least inside {[0:2]}) outcome_seen[count - frame.least] = 1'b1;

    // Timing against the credits: the first result after the frame's first
    // credit, and the last against the next frame's first credit and the
    // credit that closes the frame
    timing = "";
    if (count != 0) timing = $sformatf("%6d", frame.first_result_cycle - frame.first_credit_cycle);
    if (count != 0 && index + 1 < frames.size()) begin
      after_restart = frame.last_result_cycle - frames[index + 1].first_credit_cycle;
      before_close = close_cycle - frame.last_result_cycle;
      timing = {timing, $sformatf(" %6d %6d", after_restart, before_close)};
      if (after_restart > latest_after_restart) latest_after_restart = after_restart;
      if (before_close < closest_before_close) closest_before_close = before_close;
    end
    $display("%5d  %-58s %4d %6d %2d-%-3d %s", index, plan[index].note, frame.beats, count, frame.least, frame.most, timing);
    closed = index + 1;
  endfunction

  // Link driver and monitor, both at the falling edge: the beat driven last
  // was taken at the rising edge just past, and the outputs are those of it

  longint beats_sent = 0;

  longint credit_pulses = 0;
  longint hold_from = -1;
  int     plan_index = 0;
  int     plan_beat = 0;
  longint last_result = -100;

  // Runs until the last frame's results are in and the link has been quiet
  // for a while
  task automatic run_link();
    longint done_cycle = -1;
    while (done_cycle < 0 || cycle < done_cycle + 200) begin
      @(negedge clk);
      if (done_cycle < 0 && frames.size() == plan.size() && frames[frames.size() - 1].words.size() == CELLS) begin
        done_cycle = cycle;
      end
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: %0d beats sent, %0d credits, %0d frames closed", beats_sent, credit_pulses, closed));
        return;
      end

      // Beat taken at the last edge
      if (link_valid) begin
        if (link_first) begin
          frame_record frame = new();
          frame.beats = plan[plan_index].beats;
          frame.first_beat = beats_sent;
          frame.first_cycle = cycle;
          engine_model::engine_configure(1, CHIRPS, cfg_step, cfg_power_shift);
          if (frame.beats == FRAME_BEATS) begin
            frame.least = CELLS;
            frame.most = CELLS;
          end else begin
            engine_model::cut_result_bounds(frame.beats, frame.least, frame.most);
          end
          frames.push_back(frame);
        end
        beats_sent++;
        plan_beat++;
        if (plan_beat == plan[plan_index].beats) begin
          plan_beat = 0;
          plan_index++;
        end
      end

      // Credits, one for each beat taken out of the buffer after the first four
      if (link_credit === 1'b1) begin
        credit_pulses++;
        if (credit_pulses - beats_sent > CREDITS) fail($sformatf("%0d credits held", credit_pulses - beats_sent));
        for (int index = result_frame; index < frames.size(); index++) begin
          if (credit_pulses - CREDITS == frames[index].first_beat + 1) frames[index].first_credit_cycle = cycle;
        end
        for (int index = result_frame + 1; index < frames.size(); index++) begin
          if (frames[index].beats > 4 && credit_pulses - CREDITS == frames[index].first_beat + 5) begin
            close_frame(result_frame, cycle);
            for (int cut = result_frame + 1; cut < index; cut++) close_frame(cut, cycle);
            result_frame = index;
          end
        end
        if (plan_index > 0 && plan_beat == 0 && credit_pulses - CREDITS == beats_sent) hold_from = cycle;
      end else if (link_credit !== 1'b0) begin
        fail("link_credit unknown");
      end

      // Results
      if (result_valid === 1'b1) begin
        if (cycle - last_result < 4) fail($sformatf("results %0d cycles apart", cycle - last_result));
        last_result = cycle;
        if (result_frame >= frames.size()) begin
          fail($sformatf("result %08h before any frame", result_data));
        end else begin
          if (frames[result_frame].words.size() == 0) frames[result_frame].first_result_cycle = cycle;
          frames[result_frame].words.push_back(result_data);
          frames[result_frame].last_result_cycle = cycle;
        end
      end else if (result_valid !== 1'b0) begin
        fail("result_valid unknown");
      end

      // Next beat, against a credit and after the frame's hold. The first
      // beat waits for all four initial credits, since a beat taken out of
      // the buffer in the cycle of the last of them would merge two pulses.
      link_valid = 1'b0;
      link_first = 1'b0;
      if (plan_index < plan.size() && credit_pulses > beats_sent && credit_pulses >= CREDITS) begin
        if (plan_beat != 0 || plan_index == 0 || plan[plan_index - 1].hold == 0
            || (hold_from >= 0 && cycle >= hold_from + plan[plan_index - 1].hold)) begin
          link_valid = 1'b1;
          link_first = (plan_beat == 0);
          link_data = beat_word(plan_index, plan_beat);
          if (plan_beat == 0) hold_from = -1;
        end
      end
      if (!link_valid) link_data = {mix(32'(cycle), 32'd5, 32'd7), mix(32'(cycle), 32'd9, 32'd1)};
    end
  endtask

  initial begin : main
    cfg_chirps = 8'(CHIRPS);
    cfg_step = 4'd2;
    cfg_power_shift = 5'd4;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    link_valid = 1'b0;
    link_first = 1'b0;
    link_data = '0;
    rst_n = 1'b0;
    engine_model::engine_reset();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    $display("frame  cut                                                        beats results bounds first  last  close");
    run_link();

    // The last frame is closed by its own results
    if (result_frame == frames.size() - 1 && closed == result_frame) close_frame(result_frame, cycle);
    if (closed != plan.size()) fail($sformatf("%0d of %0d frames closed", closed, plan.size()));

    // Every beat taken, and every credit back
    if (credit_pulses != beats_sent + CREDITS) fail($sformatf("%0d credits for %0d beats", credit_pulses, beats_sent));
    for (int outcome = 0; outcome < 3; outcome++) begin
      if (!outcome_seen[outcome]) fail($sformatf("no cut with two beats of a last pair taken sent %0d of its results", outcome));
    end

    $display("FIGURE last_cut_result_after_restart %0d", latest_after_restart);
    $display("FIGURE last_cut_result_before_closing_credit %0d", closest_before_close);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
