// Untimed model of the whole engine, frame by frame
package engine_model;
  /* verilator lint_off UNUSEDSIGNAL */
  import lane_model::*;

  localparam int CELLS = 1024;
  localparam int PARTITIONS = 4;
  localparam int CELLS_PER_PARTITION = 256;
  localparam int GROUPS = 64;
  localparam int ZONES = 16;
  localparam int MAX_CHIRPS = 128;

  // Settings
  int model_lanes = 2;
  int model_chirps = 128;
  logic [3:0] model_step = 4'd0;
  logic [4:0] model_power_shift = 5'd0;

  // State kept from frame to frame
  sram_basis_t model_basis [CELLS];
  logic [15:0] model_history [CELLS][8];
  logic [3:0]  model_zone_table [CELLS];
  logic [15:0] model_presence [CELLS];
  int          model_core_frames;
  int          model_frames_started;

  // Inputs and results of the last frame
  sample_t      model_samples [CELLS][MAX_CHIRPS];
  frame_power_t model_frame_power [CELLS];
  logic [15:0]  model_power16 [CELLS];
  logic [15:0]  model_mean [CELLS];
  logic [25:0]  model_zone_sums [ZONES];
  int           model_last_slot;
  int           model_last_frame;

  // Resets

  function automatic void engine_core_reset();
    for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
      model_basis[cell_index] = unit_sram_basis();
      for (int slot = 0; slot < 8; slot++) model_history[cell_index][slot] = 16'd0;
      model_zone_table[cell_index] = 4'd0;
      model_presence[cell_index] = 16'd0;
      model_frame_power[cell_index] = '0;
      model_power16[cell_index] = 16'd0;
      model_mean[cell_index] = 16'd0;
    end
    for (int zone = 0; zone < ZONES; zone++) model_zone_sums[zone] = 26'd0;
    model_core_frames = 0;
    model_last_slot = 0;
  endfunction

  function automatic void engine_reset();
    engine_core_reset();
    model_frames_started = 0;
    model_last_frame = 0;
    for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
      for (int chirp = 0; chirp < MAX_CHIRPS; chirp++) model_samples[cell_index][chirp] = '0;
    end
  endfunction

  // A frame cut short by a core reset still uses up its number
  function automatic void engine_frame_lost();
    model_frames_started++;
  endfunction

  // Settings and inputs

  function automatic void engine_configure(int lane_count, int chirp_count,
                                           logic [3:0] step_setting,
                                           logic [4:0] shift_setting);
    if (lane_count < 1 || lane_count > 3)
      $fatal(1, "engine_model: %0d lanes not supported", lane_count);
    if (!(chirp_count inside {16, 32, 64, 128}) || (lane_count == 1 && chirp_count == 128))
      $fatal(1, "engine_model: %0d chirps not allowed at %0d lanes", chirp_count, lane_count);
    model_lanes = lane_count;
    model_chirps = chirp_count;
    model_step = step_setting;
    model_power_shift = shift_setting;
  endfunction

  function automatic void set_zone(int cell_index, logic [3:0] zone);
    model_zone_table[cell_index] = zone;
  endfunction

  function automatic logic [15:0] zone_table_word(int word);
    return {model_zone_table[4*word+3], model_zone_table[4*word+2], model_zone_table[4*word+1], model_zone_table[4*word]};
  endfunction

  function automatic void set_sample(int cell_index, int chirp, sample_t sample);
    model_samples[cell_index][chirp] = sample;
  endfunction

  function automatic void set_stored_basis(int cell_index, sram_basis_t basis);
    model_basis[cell_index] = basis;
  endfunction

  // Cell numbering and frame length

  function automatic int cell_number(int partition, int group, int slot);
    return CELLS_PER_PARTITION * partition + 4 * group + slot;
  endfunction

  function automatic int frame_rounds(int lane_count);
    return (GROUPS + lane_count - 1) / lane_count;
  endfunction

  function automatic int round_lanes(int lane_count, int round);
    int remaining;
    remaining = GROUPS - round * lane_count;
    return remaining < lane_count ? remaining : lane_count;
  endfunction

  function automatic longint frame_cycles(int lane_count, int chirp_count);
    return longint'(64) * chirp_count * frame_rounds(lane_count);
  endfunction

  // Cube beats in stream order

  function automatic int beat_count();
    return CELLS * model_chirps / 2;
  endfunction

  function automatic int beats_per_round(int round);
    return 4 * (model_chirps / 2) * round_lanes(model_lanes, round) * PARTITIONS;
  endfunction

  // Returns {cell_index, chirp pair} of a beat
  function automatic void beat_position(int index, output int cell_index, output int pair);
    int rest;
    int round;
    int active;
    int partition;
    int lane;
    int slot;
    rest = index;
    round = 0;
    while (rest >= beats_per_round(round)) begin
      rest -= beats_per_round(round);
      round++;
    end
    active = round_lanes(model_lanes, round);
    partition = rest % PARTITIONS;
    rest = rest / PARTITIONS;
    lane = rest % active;
    rest = rest / active;
    slot = rest % 4;
    pair = rest / 4;
    cell_index = cell_number(partition, round * model_lanes + lane, slot);
  endfunction

  function automatic int beat_cell(int index);
    int cell_index;
    int pair;
    beat_position(index, cell_index, pair);
    return cell_index;
  endfunction

  function automatic int beat_pair(int index);
    int cell_index;
    int pair;
    beat_position(index, cell_index, pair);
    return pair;
  endfunction

  function automatic int beat_partition(int index);
    return index % PARTITIONS;
  endfunction

  function automatic bit beat_first(int index);
    return index == 0;
  endfunction

  function automatic logic [31:0] chirp_word(sample_t sample);
    return {{4{sample[23]}}, sample[23:12], {4{sample[11]}}, sample[11:0]};
  endfunction

  function automatic logic [63:0] beat_data(int index);
    int cell_index;
    int pair;
    beat_position(index, cell_index, pair);
    return {chirp_word(model_samples[cell_index][2*pair+1]), chirp_word(model_samples[cell_index][2*pair])};
  endfunction

  // Beat n of one partition's link
  function automatic int partition_beat_index(int partition, int index);
    return PARTITIONS * index + partition;
  endfunction

  // One frame

  function automatic void run_cell(int cell_index);
    window_t window;
    basis_t basis;
    basis_t next;
    residual_power_t power;
    frame_power_t total;
    window = '0;
    basis = basis_load(model_basis[cell_index]);
    total = '0;
    for (int chirp = 0; chirp < model_chirps; chirp++) begin
      window = window_shift(window, model_samples[cell_index][chirp]);
      if (chirp >= 7) begin
        lane_update(window, basis, model_step, next, power);
        basis = next;
        total = total + frame_power_t'(power);
      end
    end
    model_basis[cell_index] = basis_store(basis);
    model_frame_power[cell_index] = total;
  endfunction

  // Power history and result of a cell whose frame has run
  function automatic void close_cell(int cell_index, int slot);
    int sum;
    model_power16[cell_index] = power_scale(model_frame_power[cell_index], model_power_shift);
    model_history[cell_index][slot] = model_power16[cell_index];
    sum = 0;
    for (int index = 0; index < 8; index++) sum += int'(model_history[cell_index][index]);
    model_mean[cell_index] = 16'(sum / 8);
    model_presence[cell_index] = model_mean[cell_index];
  endfunction

  function automatic void run_frame();
    int slot;
    slot = model_core_frames % 8;
    for (int zone = 0; zone < ZONES; zone++) model_zone_sums[zone] = 26'd0;
    for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
      run_cell(cell_index);
      close_cell(cell_index, slot);
      model_zone_sums[model_zone_table[cell_index]] += 26'(model_mean[cell_index]);
    end
    model_last_slot = slot;
    model_last_frame = model_frames_started;
    model_core_frames++;
    model_frames_started++;
  endfunction

  // Results

  function automatic int result_count(int partition);
    return partition >= 0 && partition < PARTITIONS ? CELLS_PER_PARTITION : 0;
  endfunction

  function automatic int result_cell(int partition, int index);
    int rest;
    int round;
    int active;
    rest = index;
    round = 0;
    while (rest >= 4 * round_lanes(model_lanes, round)) begin
      rest -= 4 * round_lanes(model_lanes, round);
      round++;
    end
    active = round_lanes(model_lanes, round);
    return cell_number(partition, round * model_lanes + rest % active, rest / active);
  endfunction

  function automatic logic [31:0] cell_result(int cell_index);
    return {model_mean[cell_index], model_power16[cell_index]};
  endfunction

  function automatic logic [31:0] result_word(int partition, int index);
    return cell_result(result_cell(partition, index));
  endfunction

  function automatic frame_power_t cell_frame_power(int cell_index);
    return model_frame_power[cell_index];
  endfunction

  function automatic logic [15:0] cell_history(int cell_index, int slot);
    return model_history[cell_index][slot];
  endfunction

  function automatic int history_slot();
    return model_last_slot;
  endfunction

  function automatic logic [63:0] power_sram_word(int partition, int sram, int address);
    int cell_index;
    cell_index = CELLS_PER_PARTITION * partition + address;
    return {model_history[cell_index][4*sram+3], model_history[cell_index][4*sram+2],
            model_history[cell_index][4*sram+1], model_history[cell_index][4*sram]};
  endfunction

  function automatic sram_basis_t cell_stored_basis(int cell_index);
    return model_basis[cell_index];
  endfunction

  function automatic logic [15:0] presence(int cell_index);
    return model_presence[cell_index];
  endfunction

  function automatic logic [63:0] presence_word(int word);
    return {model_presence[4*word+3], model_presence[4*word+2],
            model_presence[4*word+1], model_presence[4*word]};
  endfunction

  function automatic logic [25:0] zone_sum(int zone);
    return model_zone_sums[zone];
  endfunction

  function automatic int frame_number();
    return model_last_frame;
  endfunction

  function automatic logic [31:0] zone_word(int zone);
    return {4'(zone), 2'(model_last_frame % 4), model_zone_sums[zone]};
  endfunction

  // Link restart at one partition

  // A frame cut short by a first beat at one lane: the groups dealt whole
  // give their results, and so do the cells of a group cut in its last chirp
  // pair whose last update ran. With two beats of that pair taken, slots 0
  // and 1 have run theirs only if the first beat came late enough.
  function automatic void cut_result_bounds(int beats, output int least, output int most);
    int group_beats;
    int rest;
    if (model_lanes != 1) $fatal(1, "engine_model: restarts are specified for one lane");
    group_beats = 2 * model_chirps;
    least = 4 * (beats / group_beats);
    most = least;
    rest = beats % group_beats;
    if (rest == group_beats - 2) most += 2;
    if (rest == group_beats - 1) begin
      least += 2;
      most += 2;
    end
  endfunction

  // The partition's first `results` cells in result order ran the whole frame
  // and were written back. The frame slot stays, so the next frame writes the
  // same slot again.
  function automatic void run_cut_frame(int partition, int results);
    int slot;
    int cell_index;
    slot = model_core_frames % 8;
    for (int index = 0; index < results; index++) begin
      cell_index = result_cell(partition, index);
      run_cell(cell_index);
      close_cell(cell_index, slot);
    end
    model_last_slot = slot;
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */
endpackage
