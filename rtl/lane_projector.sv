// Front half of the lane update: window energy, projection, residual and step.
// Four units, each the sum of two products in carry-save form, take one of
// these jobs per cycle: the projection in cycles 1 to 4 and the energy in 5
// and 6, then the residual and the step of each element pair interleaved in
// cycles 7 to 14. Every use of the units lies inside 16 cycles of one update,
// so two updates never meet on them whatever the spacing of the starts.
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
  localparam int SUM_WIDTH = 42;

  // Schedule
  logic       issue_project;
  logic       issue_energy;
  logic       issue_residual;
  logic       issue_step;
  logic [1:0] issue_pair;
  logic       energy_half;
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

  // Element pair for the multipliers
  logic [71:0] basis_pair;
  logic [47:0] window_pair;
  logic [95:0] window_half;

  assign basis_pair = basis[72*issue_pair +: 72];
  assign window_pair = window[48*issue_pair +: 48];
  assign window_half = energy_half ? window[191:96] : window[95:0];

  logic signed [20:0] projection_real_q;
  logic signed [20:0] projection_imaginary_q;

  // Pair products, one real or imaginary part of one element each
  logic [SUM_WIDTH-1:0] sum_q [4];
  logic [SUM_WIDTH-1:0] carry_q [4];
  logic [SUM_WIDTH-1:0] pair_total [4];

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    localparam int ELEMENT = pair / 2;
    localparam int PART = pair % 2;

    logic [1:0][X_WIDTH-1:0] x;
    logic [1:0][Y_WIDTH-1:0] y;
    logic [1:0]              negate;
    logic signed [17:0]      basis_i;
    logic signed [17:0]      basis_q;
    logic signed [11:0]      window_i;
    logic signed [11:0]      window_q;
    logic signed [11:0]      energy_i;
    logic signed [11:0]      energy_q;
    logic signed [19:0]      element_residual_i;
    logic signed [19:0]      element_residual_q;

    assign basis_i = basis_pair[36*ELEMENT +: 18];
    assign basis_q = basis_pair[36*ELEMENT+18 +: 18];
    assign window_i = window_pair[24*ELEMENT +: 12];
    assign window_q = window_pair[24*ELEMENT+12 +: 12];
    assign energy_i = window_half[24*pair +: 12];
    assign energy_q = window_half[24*pair+12 +: 12];
    assign element_residual_i = residual_q[40*ELEMENT +: 20];
    assign element_residual_q = residual_q[40*ELEMENT+20 +: 20];

    // Imaginary parts negate the second product, and the residual negates p
    always_comb begin
      x = '0;
      y = '0;
      negate = '0;
      if (issue_project) begin
        x[0] = X_WIDTH'(basis_i);
        x[1] = X_WIDTH'(basis_q);
        y[0] = Y_WIDTH'((PART == 1) ? window_q : window_i);
        y[1] = Y_WIDTH'((PART == 1) ? window_i : window_q);
        negate[1] = (PART == 1);
      end
      if (issue_energy) begin
        x[0] = X_WIDTH'(energy_i);
        x[1] = X_WIDTH'(energy_q);
        y[0] = Y_WIDTH'(energy_i);
        y[1] = Y_WIDTH'(energy_q);
      end
      if (issue_residual) begin
        x[0] = projection_real_q;
        x[1] = projection_imaginary_q;
        y[0] = Y_WIDTH'((PART == 1) ? basis_q : basis_i);
        y[1] = Y_WIDTH'((PART == 1) ? basis_i : basis_q);
        negate[0] = 1'b1;
        negate[1] = (PART == 1);
      end
      if (issue_step) begin
        x[0] = projection_real_q;
        x[1] = projection_imaginary_q;
        y[0] = (PART == 1) ? element_residual_q : element_residual_i;
        y[1] = (PART == 1) ? element_residual_i : element_residual_q;
        negate[1] = (PART == 1);
      end
    end

    lane_multiplier #(
      .X_WIDTH   (X_WIDTH),
      .Y_WIDTH   (Y_WIDTH),
      .PRODUCTS  (2),
      .SUM_WIDTH (SUM_WIDTH)
    ) u_multiplier (
      .clk        (clk),
      .x          (x),
      .y          (y),
      .negate     (negate),
      .sum_q      (sum_q[pair]),
      .carry_q    (carry_q[pair])
    );
  end

  // Pair sums, with the accumulator or the window term
  logic [47:0] combine_window;
  logic [32:0] accumulator_q [4];
  logic        accumulator_clock;

  assign combine_window = window[48*combine_pair +: 48];

  for (genvar pair = 0; pair < 4; pair++) begin : g_total
    localparam int ELEMENT = pair / 2;
    localparam int PART = pair % 2;

    logic [SUM_WIDTH-1:0] extra;

    // The residual takes -(p * u) + 16 w * 2^17 + 2^17 - 1, whose floor by 2^17 rounds p * u down
    always_comb begin
      extra = '0;
      if (combine_accumulate & ~combine_first) begin
        extra = {{(SUM_WIDTH-33){accumulator_q[pair][32]}}, accumulator_q[pair]};
      end
      if (combine_residual) begin
        extra = {{(SUM_WIDTH-33){combine_window[24*ELEMENT+12*PART+11]}}, combine_window[24*ELEMENT+12*PART +: 12], 4'd0, 17'h1ffff};
      end
    end

    assign pair_total[pair] = sum_q[pair] + carry_q[pair] + extra;
  end

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (combine_accumulate),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clock)
  );

  always_ff @(posedge accumulator_clock) begin
    for (int pair = 0; pair < 4; pair++) begin
      accumulator_q[pair] <= pair_total[pair][32:0];
    end
  end

  // Projection p
  logic [33:0] sum_real;
  logic [33:0] sum_imaginary;
  logic        projection_clock;

  assign sum_real = {accumulator_q[0][32], accumulator_q[0]} + {accumulator_q[2][32], accumulator_q[2]};
  assign sum_imaginary = {accumulator_q[1][32], accumulator_q[1]} + {accumulator_q[3][32], accumulator_q[3]};

  clock_gate u_projection_gate (
    .clk         (clk),
    .enable      (projection_done),
    .test_enable (scan_en),
    .gated_clk   (projection_clock)
  );

  always_ff @(posedge projection_clock) begin
    projection_real_q <= sum_real[33:13];
    projection_imaginary_q <= sum_imaginary[33:13];
  end

  // Energy exponent and step shift
  logic [26:0] energy;
  logic [4:0]  exponent;
  logic [5:0]  shift_q;
  logic        shift_clock;

  assign energy = accumulator_q[0][26:0] + accumulator_q[1][26:0] + accumulator_q[2][26:0] + accumulator_q[3][26:0];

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

    assign rounded = 25'($signed(pair_total[pair]) >>> 17);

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
      step_q[pair] <= pair_total[pair];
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
