// Front half of the lane update: window energy, projection, residual and step.
// Four units, each the sum of two products in carry-save form, take one of
// these jobs per cycle: the projection in cycles 1 to 4 and the energy in 5
// and 6, then the residual and the step of each element pair interleaved in
// cycles 7 to 14. Every use of the units lies inside 16 cycles of one update,
// so two updates never meet on them whatever the spacing of the starts.
module lane_projector (
  input  logic          clk,
  input  logic          scan_en,
  input  logic [16:1]   phase_next,
  input  logic [191:0]  window,
  input  logic [287:0]  basis,
  input  logic          start,
  input  logic [47:0]   window_first,
  input  logic [71:0]   basis_first,
  input  logic [3:0]    step,
  output logic [79:0]   residual_q,
  output logic [319:0]  moved_q
);

  localparam int X_WIDTH = 21;
  localparam int Y_WIDTH = 20;
  localparam int SUM_WIDTH = 42;

  // Schedule, decoded a cycle ahead from the next state of the start history
  logic       issue_project_q;
  logic       issue_energy_q;
  logic       issue_residual_q;
  logic       issue_step_q;
  logic       issue_product_q;
  logic       combine_accumulate_q;
  logic       combine_first_q;
  logic       combine_residual_q;
  logic       combine_step_q;
  logic [1:0] combine_pair_q;
  logic       projection_done_q;
  logic       energy_done_q;
  logic       scale_valid_q;
  logic [1:0] scale_pair_q;

  always_ff @(posedge clk) begin
    issue_project_q <= |phase_next[4:1];
    issue_energy_q <= |phase_next[6:5];
    issue_residual_q <= phase_next[7] | phase_next[8] | phase_next[11] | phase_next[12];
    issue_step_q <= phase_next[9] | phase_next[10] | phase_next[13] | phase_next[14];
    issue_product_q <= |phase_next[14:7];
    combine_accumulate_q <= |phase_next[7:2];
    combine_first_q <= phase_next[2] | phase_next[6];
    combine_residual_q <= phase_next[8] | phase_next[9] | phase_next[12] | phase_next[13];
    combine_step_q <= phase_next[10] | phase_next[11] | phase_next[14] | phase_next[15];
    combine_pair_q[0] <= phase_next[9] | phase_next[13];
    combine_pair_q[1] <= phase_next[12] | phase_next[13];
    projection_done_q <= phase_next[6];
    energy_done_q <= phase_next[8];
    scale_valid_q <= phase_next[11] | phase_next[12] | phase_next[15] | phase_next[16];
    scale_pair_q[0] <= phase_next[12] | phase_next[16];
    scale_pair_q[1] <= phase_next[15] | phase_next[16];
  end

  // Elements of the next slot, selected a cycle ahead so that the multipliers start from registers
  logic [1:0]  next_pair;
  logic [71:0] basis_pair_q;
  logic [95:0] window_slot;
  logic [95:0] window_slot_q;
  logic [47:0] window_pair;
  logic [95:0] window_half;
  logic        basis_pair_clock;
  logic        window_slot_clock;

  assign next_pair[0] = phase_next[2] | phase_next[4] | phase_next[8] | phase_next[12];
  assign next_pair[1] = phase_next[3] | phase_next[4] | phase_next[11] | phase_next[12];

  always_comb begin
    window_slot = {48'd0, window[48*next_pair +: 48]};
    if (phase_next[5]) window_slot = window[95:0];
    if (phase_next[6]) window_slot = window[191:96];
  end

  // The units read the basis pair only in the projection and residual cycles
  // 1 to 4, 7, 8, 11 and 12, and the window slot only in the projection and
  // energy cycles 1 to 6, so each register loads only in the cycle before.
  clock_gate u_basis_pair_gate (
    .clk         (clk),
    .enable      (start | (|phase_next[4:2]) | (|phase_next[8:7]) | (|phase_next[12:11])),
    .test_enable (scan_en),
    .gated_clk   (basis_pair_clock)
  );

  clock_gate u_window_slot_gate (
    .clk         (clk),
    .enable      (start | (|phase_next[6:2])),
    .test_enable (scan_en),
    .gated_clk   (window_slot_clock)
  );

  // The first pair comes from the ports, in the cycle of the start
  always_ff @(posedge basis_pair_clock) begin
    if (start) begin
      basis_pair_q <= basis_first;
    end else begin
      basis_pair_q <= basis[72*next_pair +: 72];
    end
  end

  always_ff @(posedge window_slot_clock) begin
    if (start) begin
      window_slot_q <= {48'd0, window_first};
    end else begin
      window_slot_q <= window_slot;
    end
  end

  assign window_pair = window_slot_q[47:0];
  assign window_half = window_slot_q;

  logic signed [20:0] projection_real_q;
  logic signed [20:0] projection_imaginary_q;

  // Pair products, one real or imaginary part of one element each
  logic [SUM_WIDTH-1:0] sum_q [4];
  logic [SUM_WIDTH-1:0] carry_q [4];
  logic [SUM_WIDTH-1:0] pair_total [4];
  logic                 product_issue;

  // The accumulator, residual and step registers take the products only in
  // cycles 2 to 15, so the units load them only in the issue cycles 1 to 14.
  assign product_issue = issue_project_q | issue_energy_q | issue_product_q;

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

    assign basis_i = basis_pair_q[36*ELEMENT +: 18];
    assign basis_q = basis_pair_q[36*ELEMENT+18 +: 18];
    assign window_i = window_pair[24*ELEMENT +: 12];
    assign window_q = window_pair[24*ELEMENT+12 +: 12];
    assign energy_i = window_half[24*pair +: 12];
    assign energy_q = window_half[24*pair+12 +: 12];
    assign element_residual_i = residual_q[40*ELEMENT +: 20];
    assign element_residual_q = residual_q[40*ELEMENT+20 +: 20];

    // Imaginary parts negate the second product, and the residual negates p
    assign x[0] = ({X_WIDTH{issue_project_q}} & X_WIDTH'(basis_i))
                | ({X_WIDTH{issue_energy_q}} & X_WIDTH'(energy_i))
                | ({X_WIDTH{issue_product_q}} & projection_real_q);
    assign x[1] = ({X_WIDTH{issue_project_q}} & X_WIDTH'(basis_q))
                | ({X_WIDTH{issue_energy_q}} & X_WIDTH'(energy_q))
                | ({X_WIDTH{issue_product_q}} & projection_imaginary_q);
    assign y[0] = ({Y_WIDTH{issue_project_q}} & Y_WIDTH'((PART == 1) ? window_q : window_i))
                | ({Y_WIDTH{issue_energy_q}} & Y_WIDTH'(energy_i))
                | ({Y_WIDTH{issue_residual_q}} & Y_WIDTH'((PART == 1) ? basis_q : basis_i))
                | ({Y_WIDTH{issue_step_q}} & ((PART == 1) ? element_residual_q : element_residual_i));
    assign y[1] = ({Y_WIDTH{issue_project_q}} & Y_WIDTH'((PART == 1) ? window_i : window_q))
                | ({Y_WIDTH{issue_energy_q}} & Y_WIDTH'(energy_q))
                | ({Y_WIDTH{issue_residual_q}} & Y_WIDTH'((PART == 1) ? basis_i : basis_q))
                | ({Y_WIDTH{issue_step_q}} & ((PART == 1) ? element_residual_i : element_residual_q));
    assign negate[0] = issue_residual_q;
    assign negate[1] = (PART == 1) & ~issue_energy_q;

    lane_multiplier #(
      .X_WIDTH   (X_WIDTH),
      .Y_WIDTH   (Y_WIDTH),
      .PRODUCTS  (2),
      .SUM_WIDTH (SUM_WIDTH)
    ) u_multiplier (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (product_issue),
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

  assign combine_window = window[48*combine_pair_q +: 48];

  for (genvar pair = 0; pair < 4; pair++) begin : g_total
    localparam int ELEMENT = pair / 2;
    localparam int PART = pair % 2;

    logic [SUM_WIDTH-1:0] extra;

    // The residual takes -(p * u) + 16 w * 2^17 + 2^17 - 1, whose floor by 2^17 rounds p * u down
    always_comb begin
      extra = '0;
      if (combine_accumulate_q & ~combine_first_q) begin
        extra = {{(SUM_WIDTH-33){accumulator_q[pair][32]}}, accumulator_q[pair]};
      end
      if (combine_residual_q) begin
        extra = {{(SUM_WIDTH-33){combine_window[24*ELEMENT+12*PART+11]}}, combine_window[24*ELEMENT+12*PART +: 12], 4'd0, 17'h1ffff};
      end
    end

    assign pair_total[pair] = sum_q[pair] + carry_q[pair] + extra;
  end

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (combine_accumulate_q),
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
    .enable      (projection_done_q),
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
    .enable      (energy_done_q),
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
    .enable      (combine_residual_q),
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
    .enable      (combine_step_q),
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

  assign scale_basis = basis[72*scale_pair_q +: 72];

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

    assign enable = scale_valid_q & (scale_pair_q == 2'(target));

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
