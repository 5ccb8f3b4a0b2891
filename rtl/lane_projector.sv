// Front half of the lane update: window energy, projection, residual and step.
// Eight multipliers, each cut in two register stages, take one of these jobs
// per cycle: the projection in cycles 1 to 4, the energy in 5 and 6, then the
// residual and the step of each element pair interleaved in cycles 7 to 14. We
// keep every use of the multipliers inside 16 cycles of one update, so that
// two updates never meet on them whatever the spacing of the starts.
module lane_projector (
  input  logic          clk,
  input  logic          scan_en,
  input  logic [16:1]   phase,
  input  logic [191:0]  window,
  input  logic [287:0]  basis,
  input  logic [3:0]    step,
  output logic [79:0]   residual_q,
  output logic [319:0]  moved_q
);

  localparam int X_WIDTH = 21;
  localparam int Y_WIDTH = 20;
  localparam int HIGH_WIDTH = 31;
  localparam int LOW_WIDTH = 31;
  localparam int SUM_WIDTH = 42;
  localparam int ACCUMULATOR_WIDTH = 33;

  // Schedule
  logic       issue_project;
  logic       issue_energy;
  logic       issue_residual;
  logic       issue_step;
  logic [1:0] issue_pair;
  logic       energy_half;
  logic       combine_project;
  logic       combine_accumulate;
  logic       combine_first;
  logic       combine_residual;
  logic       combine_step;
  logic [1:0] combine_pair;
  logic       projection_done;
  logic       energy_done;
  logic       scale_valid;
  logic [1:0] scale_pair;

  assign issue_project = |phase[4:1];
  assign issue_energy = |phase[6:5];
  assign issue_residual = phase[7] | phase[8] | phase[11] | phase[12];
  assign issue_step = phase[9] | phase[10] | phase[13] | phase[14];
  assign issue_pair[0] = phase[2] | phase[4] | phase[8] | phase[12];
  assign issue_pair[1] = phase[3] | phase[4] | phase[11] | phase[12];
  assign energy_half = phase[6];

  assign combine_project = |phase[5:2];
  assign combine_accumulate = |phase[7:2];
  assign combine_first = phase[2] | phase[6];
  assign combine_residual = phase[8] | phase[9] | phase[12] | phase[13];
  assign combine_step = phase[10] | phase[11] | phase[14] | phase[15];
  assign combine_pair[0] = phase[9] | phase[13];
  assign combine_pair[1] = phase[12] | phase[13];

  assign projection_done = phase[6];
  assign energy_done = phase[8];

  assign scale_valid = phase[11] | phase[12] | phase[15] | phase[16];
  assign scale_pair[0] = phase[12] | phase[16];
  assign scale_pair[1] = phase[15] | phase[16];

  // Element pair for the first stage
  logic [71:0] basis_pair;
  logic [47:0] window_pair;
  logic [95:0] window_half;

  assign basis_pair = basis[72*issue_pair +: 72];
  assign window_pair = window[48*issue_pair +: 48];
  assign window_half = energy_half ? window[191:96] : window[95:0];

  // Projection registers
  logic signed [20:0] projection_i_q;
  logic signed [20:0] projection_q_q;
  logic signed [20:0] negated_i_q;
  logic signed [20:0] negated_q_q;

  // Multipliers
  logic signed [HIGH_WIDTH-1:0] high_q [8];
  logic signed [LOW_WIDTH-1:0]  low_q [8];

  for (genvar index = 0; index < 8; index++) begin : g_multiplier
    localparam int ELEMENT = index / 4;
    localparam int IMAGINARY = (index / 2) % 2;
    localparam int SECOND = index % 2;
    localparam int PART = SECOND ^ IMAGINARY;

    logic signed [X_WIDTH-1:0] x;
    logic signed [Y_WIDTH-1:0] y;
    logic signed [17:0]        basis_x;
    logic signed [17:0]        basis_y;
    logic signed [11:0]        window_y;
    logic signed [11:0]        energy_part;
    logic signed [19:0]        residual_y;
    logic signed [20:0]        projection_x;

    assign basis_x = basis_pair[36*ELEMENT+18*SECOND +: 18];
    assign basis_y = basis_pair[36*ELEMENT+18*PART +: 18];
    assign window_y = window_pair[24*ELEMENT+12*PART +: 12];
    assign energy_part = window_half[24*(index/2)+12*SECOND +: 12];
    assign residual_y = residual_q[40*ELEMENT+20*PART +: 20];

    // The residual negates p so that the sum can take the window directly
    if (SECOND == 0) begin : g_real_p
      assign projection_x = issue_residual ? negated_i_q : projection_i_q;
    end else if (IMAGINARY == 1) begin : g_negated_q
      assign projection_x = negated_q_q;
    end else begin : g_plain_q
      assign projection_x = projection_q_q;
    end

    always_comb begin
      x = '0;
      y = '0;
      if (issue_project) begin
        x = X_WIDTH'(basis_x);
        y = Y_WIDTH'(window_y);
      end
      if (issue_energy) begin
        x = X_WIDTH'(energy_part);
        y = Y_WIDTH'(energy_part);
      end
      if (issue_residual) begin
        x = projection_x;
        y = Y_WIDTH'(basis_y);
      end
      if (issue_step) begin
        x = projection_x;
        y = residual_y;
      end
    end

    lane_multiplier #(
      .X_WIDTH   (X_WIDTH),
      .Y_WIDTH   (Y_WIDTH),
      .LOW_WIDTH (10)
    ) u_multiplier (
      .clk    (clk),
      .x      (x),
      .y      (y),
      .high_q (high_q[index]),
      .low_q  (low_q[index])
    );
  end

  // Pair sums
  logic [47:0] combine_window;
  logic        accumulator_enable;
  logic        accumulator_clock;
  logic signed [ACCUMULATOR_WIDTH-1:0] accumulator_q [4];
  logic signed [SUM_WIDTH-1:0] pair_sum [4];

  assign combine_window = window[48*combine_pair +: 48];

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    localparam int ELEMENT = pair / 2;
    localparam int PART = pair % 2;

    logic                        negate;
    logic signed [HIGH_WIDTH-1:0] odd_high;
    logic signed [LOW_WIDTH-1:0]  odd_low;
    logic signed [11:0]           window_part;
    logic signed [SUM_WIDTH-1:0]  extra;

    // Imaginary projection subtracts the second product: -(h*2^10 + l) = ~h*2^10 + ~l + 2^10 + 1
    assign negate = combine_project & (PART == 1);
    assign odd_high = high_q[2*pair+1] ^ {HIGH_WIDTH{negate}};
    assign odd_low = low_q[2*pair+1] ^ {LOW_WIDTH{negate}};
    assign window_part = combine_window[24*ELEMENT+12*PART +: 12];

    // Residual rounds p*u down through -(p*u) + 2^17 - 1
    always_comb begin
      extra = '0;
      if (combine_accumulate & ~combine_first) begin
        extra = SUM_WIDTH'(accumulator_q[pair]);
      end
      if (combine_residual) begin
        extra = (SUM_WIDTH'(window_part) <<< 21) + SUM_WIDTH'(131071);
      end
    end

    assign pair_sum[pair] = (SUM_WIDTH'(high_q[2*pair]) <<< 10)
                          + SUM_WIDTH'(low_q[2*pair])
                          + (SUM_WIDTH'(odd_high) <<< 10)
                          + SUM_WIDTH'(odd_low)
                          + extra
                          + (negate ? SUM_WIDTH'(1025) : SUM_WIDTH'(0));
  end

  // Projection and energy accumulators
  assign accumulator_enable = combine_accumulate;

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (accumulator_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clock)
  );

  always_ff @(posedge accumulator_clock) begin
    for (int pair = 0; pair < 4; pair++) begin
      accumulator_q[pair] <= pair_sum[pair][ACCUMULATOR_WIDTH-1:0];
    end
  end

  // Projection p and -p
  logic signed [33:0] sum_i;
  logic signed [33:0] sum_q;
  logic signed [20:0] projection_i;
  logic signed [20:0] projection_q;
  logic               projection_clock;

  assign sum_i = 34'(accumulator_q[0]) + 34'(accumulator_q[2]);
  assign sum_q = 34'(accumulator_q[1]) + 34'(accumulator_q[3]);
  assign projection_i = 21'(sum_i >>> 13);
  assign projection_q = 21'(sum_q >>> 13);

  clock_gate u_projection_gate (
    .clk         (clk),
    .enable      (projection_done),
    .test_enable (scan_en),
    .gated_clk   (projection_clock)
  );

  always_ff @(posedge projection_clock) begin
    projection_i_q <= projection_i;
    projection_q_q <= projection_q;
    negated_i_q <= -projection_i;
    negated_q_q <= -projection_q;
  end

  // Energy exponent and step shift
  logic [26:0] energy;
  logic [4:0]  exponent;
  logic [5:0]  shift_q;
  logic        shift_clock;

  assign energy = 27'(accumulator_q[0]) + 27'(accumulator_q[1]) + 27'(accumulator_q[2]) + 27'(accumulator_q[3]);

  always_comb begin
    exponent = '0;
    for (int position = 1; position < 27; position++) begin
      if (energy[position]) exponent = 5'(position);
    end
  end

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (energy_done),
    .test_enable (scan_en),
    .gated_clk   (shift_clock)
  );

  always_ff @(posedge shift_clock) begin
    shift_q <= 6'(step) + 6'(exponent);
  end

  // Residual register
  logic [79:0] residual;
  logic        residual_clock;

  for (genvar pair = 0; pair < 4; pair++) begin : g_residual
    logic signed [24:0] rounded;

    assign rounded = 25'(pair_sum[pair] >>> 17);

    always_comb begin
      if (rounded > 25'sd524287) begin
        residual[20*pair +: 20] = 20'sd524287;
      end else if (rounded < -25'sd524288) begin
        residual[20*pair +: 20] = -20'sd524288;
      end else begin
        residual[20*pair +: 20] = rounded[19:0];
      end
    end
  end

  clock_gate u_residual_gate (
    .clk         (clk),
    .enable      (combine_residual),
    .test_enable (scan_en),
    .gated_clk   (residual_clock)
  );

  always_ff @(posedge residual_clock) begin
    residual_q <= residual;
  end

  // Step products
  logic signed [SUM_WIDTH-1:0] step_q [4];
  logic                        step_clock;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (combine_step),
    .test_enable (scan_en),
    .gated_clk   (step_clock)
  );

  always_ff @(posedge step_clock) begin
    for (int pair = 0; pair < 4; pair++) begin
      step_q[pair] <= pair_sum[pair];
    end
  end

  // Step scaling and the moved basis v
  logic [71:0] scale_basis;
  logic [79:0] moved;

  assign scale_basis = basis[72*scale_pair +: 72];

  for (genvar pair = 0; pair < 4; pair++) begin : g_scale
    localparam int ELEMENT = pair / 2;
    localparam int PART = pair % 2;

    logic signed [49:0] shifted;
    logic signed [20:0] delta;
    logic signed [17:0] basis_part;
    logic signed [21:0] sum;

    // Clamping d to 21 bits keeps sat_20(u + d) exact, since |u| <= 2^17
    assign shifted = (50'(step_q[pair]) <<< 8) >>> shift_q;
    assign basis_part = scale_basis[36*ELEMENT+18*PART +: 18];

    always_comb begin
      if (shifted > 50'sd1048575) begin
        delta = 21'sd1048575;
      end else if (shifted < -50'sd1048576) begin
        delta = -21'sd1048576;
      end else begin
        delta = shifted[20:0];
      end
    end

    assign sum = 22'(basis_part) + 22'(delta);

    always_comb begin
      if (sum > 22'sd524287) begin
        moved[20*pair +: 20] = 20'sd524287;
      end else if (sum < -22'sd524288) begin
        moved[20*pair +: 20] = -20'sd524288;
      end else begin
        moved[20*pair +: 20] = sum[19:0];
      end
    end
  end

  for (genvar target = 0; target < 4; target++) begin : g_moved
    logic        enable;
    logic        moved_clock;
    logic [79:0] pair_q;

    assign enable = scale_valid & (scale_pair == 2'(target));

    clock_gate u_moved_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (moved_clock)
    );

    always_ff @(posedge moved_clock) begin
      pair_q <= moved;
    end
  end

  assign moved_q = {g_moved[3].pair_q, g_moved[2].pair_q, g_moved[1].pair_q, g_moved[0].pair_q};

endmodule
