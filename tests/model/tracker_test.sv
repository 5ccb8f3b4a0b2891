// Convergence and disturbance figures of the basis tracker
module tracker_test;
  import lane_model::*;
  import engine_model::*;

  localparam real OFFSET = 0.5;
  localparam real RAMP = 0.22002413;
  localparam real TWO_PI = 6.283185307179586;

  int errors = 0;
  real amplitudes [5] = '{2000.0, 632.456, 200.0, 63.2456, 20.0};
  real phases [5] = '{0.3, 1.1, 2.0, 2.9, -1.7};
  int expected_worst [5] = '{5, 10, 19, 38, 75};
  int limb [8] = '{70, 50, 30, 10, -10, -30, -50, -67};

  function automatic void check(string name, longint actual, longint expected);
    if (actual != expected) begin
      $display("FAIL %s: got %0d, expected %0d", name, actual, expected);
      errors++;
    end
  endfunction

  function automatic int round_real(real value);
    return $rtoi($floor(value + 0.5));
  endfunction

  function automatic sample_t polar_sample(real amplitude, real angle);
    return {12'(round_real(amplitude * $sin(angle))), 12'(round_real(amplitude * $cos(angle)))};
  endfunction

  // cos(0.5) of the static direction plus sin(0.5) of the first Doppler direction
  function automatic sram_basis_t offset_basis();
    sram_basis_t stored;
    real scale;
    scale = 2048.0 / $sqrt(8.0);
    for (int index = 0; index < 8; index++) begin
      stored[24*index +: 12] = 12'(round_real(scale * ($cos(OFFSET) + $sin(OFFSET) * $cos(TWO_PI * index / 8))));
      stored[24*index+12 +: 12] = 12'(round_real(scale * $sin(OFFSET) * $sin(TWO_PI * index / 8)));
    end
    return stored;
  endfunction

  function automatic real cancellation(logic [26:0] energy, residual_power_t power);
    if (power == 0) return 10.0 * $log10(real'(energy)) + 3.0;
    return 10.0 * $log10(real'(energy) / real'(power));
  endfunction

  // Updates until the residual stays 30 dB below the window energy
  function automatic int settle(window_t window_of [121], sram_basis_t start, logic [3:0] step,
                                output real final_db);
    basis_t basis;
    basis_t next;
    residual_power_t power;
    int settled;
    basis = basis_load(start);
    settled = 0;
    final_db = 0.0;
    for (int update = 0; update < 121; update++) begin
      lane_update(window_of[update], basis, step, next, power);
      basis = next;
      if (longint'(power) * 1000 > longint'(window_energy(window_of[update]))) settled = update + 1;
      final_db = cancellation(window_energy(window_of[update]), power);
    end
    return settled + 1;
  endfunction

  function automatic real angle_between(basis_t first, basis_t second);
    real dot_i;
    real dot_q;
    real norm_first;
    real norm_second;
    real ai;
    real aq;
    real bi;
    real bq;
    dot_i = 0.0;
    dot_q = 0.0;
    norm_first = 0.0;
    norm_second = 0.0;
    for (int index = 0; index < 8; index++) begin
      ai = real'(basis_i(first, index));
      aq = real'(basis_q(first, index));
      bi = real'(basis_i(second, index));
      bq = real'(basis_q(second, index));
      dot_i += ai * bi + aq * bq;
      dot_q += ai * bq - aq * bi;
      norm_first += ai * ai + aq * aq;
      norm_second += bi * bi + bq * bq;
    end
    return $acos($sqrt((dot_i * dot_i + dot_q * dot_q) / (norm_first * norm_second)));
  endfunction

  initial begin
    window_t windows [121];
    window_t window;
    int worst [5];
    real floor_db [5];
    real final_db;
    int updates;
    basis_t after_limb;
    basis_t after_seat;
    residual_power_t power;
    lane_trace_t trace;
    int cells [25];
    real clutter [25];
    real worst_frame [2];

    // static returns, basis 0.5 rad off
    $display("Static return, basis 0.5 rad off, 25 cells over 40 dB");
    $display("step  updates to 30 dB  weakest final dB");
    for (int step = 0; step < 5; step++) begin
      worst[step] = 0;
      floor_db[step] = 1000.0;
      for (int level = 0; level < 5; level++) begin
        for (int phase = 0; phase < 5; phase++) begin
          window = {8{polar_sample(amplitudes[level], phases[phase])}};
          for (int update = 0; update < 121; update++) windows[update] = window;
          updates = settle(windows, offset_basis(), 4'(step), final_db);
          if (updates > worst[step]) worst[step] = updates;
          if (final_db < floor_db[step]) floor_db[step] = final_db;
        end
      end
      $display("%4d  %16d  %16.1f", step, worst[step], floor_db[step]);
      check($sformatf("static, step %0d", step), longint'(worst[step]), longint'(expected_worst[step]));
    end

    // phase ramp from the unit basis
    $display("Phase ramp of %.5f rad per chirp from the unit basis", RAMP);
    $display("step  updates to 30 dB  weakest final dB");
    for (int step = 0; step < 5; step++) begin
      worst[step] = 0;
      floor_db[step] = 1000.0;
      for (int level = 0; level < 5; level++) begin
        for (int phase = 0; phase < 5; phase++) begin
          window = '0;
          for (int chirp = 0; chirp < 128; chirp++) begin
            window = window_shift(window, polar_sample(amplitudes[level], phases[phase] + RAMP * chirp));
            if (chirp >= 7) windows[chirp - 7] = window;
          end
          updates = settle(windows, unit_sram_basis(), 4'(step), final_db);
          if (updates > worst[step]) worst[step] = updates;
          if (final_db < floor_db[step]) floor_db[step] = final_db;
        end
      end
      $display("%4d  %16d  %16.1f", step, worst[step], floor_db[step]);
    end

    // the same through the engine, two frames at step 2
    for (int setting = 0; setting < 2; setting++) begin
      int lane_count;
      int chirp_count;
      lane_count = setting == 0 ? 1 : 2;
      chirp_count = setting == 0 ? 64 : 128;
      engine_reset();
      engine_configure(lane_count, chirp_count, 4'd2, 5'd0);
      for (int index = 0; index < 25; index++) cells[index] = 41 * index;
      for (int frame = 0; frame < 2; frame++) begin
        worst_frame[frame] = 1000.0;
        for (int index = 0; index < 25; index++) begin
          clutter[index] = 0.0;
          window = '0;
          for (int chirp = 0; chirp < chirp_count; chirp++) begin
            sample_t sample;
            sample = polar_sample(amplitudes[index / 5], phases[index % 5] + RAMP * chirp);
            set_sample(cells[index], chirp, sample);
            window = window_shift(window, sample);
            if (chirp >= 7) clutter[index] += real'(window_energy(window));
          end
        end
        run_frame();
        for (int index = 0; index < 25; index++) begin
          real ratio;
          ratio = 10.0 * $log10(clutter[index] / real'(cell_frame_power(cells[index]) + 1));
          if (ratio < worst_frame[frame]) worst_frame[frame] = ratio;
        end
        $display("Engine at %0d lanes, %0d chirps, frame %0d: frame power at least %.1f dB below the clutter energy",
                 lane_count, chirp_count, frame, worst_frame[frame]);
      end
      check($sformatf("second frame below 30 dB at %0d lanes", lane_count), longint'(worst_frame[1] >= 30.0), 1);
    end

    // a limb through a seat return of 100
    $display("Limb window through a seat return of 100 on the unit basis");
    $display("step  turn (mrad)  next seat window e  E");
    for (int step = 0; step < 5; step++) begin
      window = '0;
      for (int index = 0; index < 8; index++) window[24*index +: 24] = {12'd0, 12'(limb[index])};
      trace = lane_update_trace(window, unit_basis(), 4'(step), after_limb, power);
      if (step == 0) begin
        check("limb E", longint'(trace.energy), 16389);
        check("limb k", longint'(trace.energy_exponent), 14);
        check("limb p", longint'($signed(trace.projection_i)), 16);
        check("limb e", longint'(power), 16387);
      end
      window = {8{24'(100)}};
      trace = lane_update_trace(window, after_limb, 4'(step), after_seat, power);
      $display("%4d  %11.3f  %18d  %0d", step, 1000.0 * angle_between(unit_basis(), after_limb), power, trace.energy);
      check($sformatf("limb step %0d seat residual", step), longint'(power <= 1), 1);
    end

    if (errors != 0) $fatal(1, "%0d checks failed", errors);
    $display("PASS");
    $finish;
  end
endmodule
