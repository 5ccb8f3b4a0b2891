// Back half of the lane update: residual power, norm and renormalization.
// Four carry-save multipliers square the residual and the moved basis as
// each element pair arrives, in cycles 10 to 17, and scale the moved basis by
// the inverse square root in cycles 22 to 25. The renormalized pairs wait in
// a staging register so that the outputs change only with done, in cycle 27.
module lane_normalizer (
  input  logic          clk,
  input  logic          scan_en,
  input  logic [26:9]   phase_next,
  input  logic [79:0]   residual,
  input  logic [319:0]  moved,
  input  logic [15:0]   rsqrt,
  input  logic [4:0]    rsqrt_shift,
  input  logic          unit,
  output logic [42:0]   norm_q,
  output logic [287:0]  basis_next_q,
  output logic [34:0]   residual_power_q
);

  localparam int WIDTH = 20;
  localparam int SUM_WIDTH = 43;
  localparam logic [17:0] UNIT_PART = 18'd46341;

  // Schedule, decoded a cycle ahead from the next state of the start history
  logic       hold_residual_q;
  logic       square_residual_q;
  logic       square_moved_q;
  logic       renormalize_q;
  logic [1:0] moved_pair_q;
  logic       power_accumulate_q;
  logic       power_first_q;
  logic       norm_accumulate_q;
  logic       norm_first_q;
  logic       stage_valid_q;
  logic [1:0] stage_pair_q;
  logic       output_load_q;

  always_ff @(posedge clk) begin
    hold_residual_q <= phase_next[9] | phase_next[10] | phase_next[13] | phase_next[14];
    square_residual_q <= phase_next[10] | phase_next[11] | phase_next[14] | phase_next[15];
    square_moved_q <= phase_next[12] | phase_next[13] | phase_next[16] | phase_next[17];
    renormalize_q <= |phase_next[25:22];
    moved_pair_q[0] <= phase_next[13] | phase_next[17] | phase_next[23] | phase_next[25];
    moved_pair_q[1] <= phase_next[16] | phase_next[17] | phase_next[24] | phase_next[25];
    power_accumulate_q <= phase_next[11] | phase_next[12] | phase_next[15] | phase_next[16];
    power_first_q <= phase_next[11];
    norm_accumulate_q <= phase_next[13] | phase_next[14] | phase_next[17] | phase_next[18];
    norm_first_q <= phase_next[13];
    stage_valid_q <= |phase_next[25:23];
    stage_pair_q[0] <= phase_next[24];
    stage_pair_q[1] <= phase_next[25];
    output_load_q <= phase_next[26];
  end

  // Residual held one cycle, so that every square falls inside cycles 10 to 25
  logic [79:0] residual_q;
  logic        residual_clock;

  clock_gate u_residual_gate (
    .clk         (clk),
    .enable      (hold_residual_q),
    .test_enable (scan_en),
    .gated_clk   (residual_clock)
  );

  always_ff @(posedge residual_clock) begin
    residual_q <= residual;
  end

  // Multipliers
  logic [79:0]          moved_selected;
  logic [SUM_WIDTH-1:0] sum_q [4];
  logic [SUM_WIDTH-1:0] carry_q [4];
  logic [SUM_WIDTH-1:0] product [4];
  logic                 product_issue;

  // The power and norm sums, the staging pairs and the outputs take the
  // products only in cycles 11 to 18 and 23 to 26, so the multipliers load
  // them only in the square and renormalize cycles just before.
  assign product_issue = square_residual_q | square_moved_q | renormalize_q;
  assign moved_selected = moved[80*moved_pair_q +: 80];

  for (genvar index = 0; index < 4; index++) begin : g_multiplier
    logic [0:0][WIDTH-1:0] x;
    logic [0:0][WIDTH-1:0] y;

    assign x[0] = ({WIDTH{square_residual_q}} & residual_q[20*index +: 20])
                | ({WIDTH{square_moved_q}} & moved_selected[20*index +: 20])
                | ({WIDTH{renormalize_q}} & WIDTH'(rsqrt));
    assign y[0] = ({WIDTH{square_residual_q}} & residual_q[20*index +: 20])
                | ({WIDTH{square_moved_q | renormalize_q}} & moved_selected[20*index +: 20]);

    lane_multiplier #(
      .X_WIDTH   (WIDTH),
      .Y_WIDTH   (WIDTH),
      .PRODUCTS  (1),
      .SUM_WIDTH (SUM_WIDTH)
    ) u_multiplier (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (product_issue),
      .x          (x),
      .y          (y),
      .negate     (1'b0),
      .sum_q      (sum_q[index]),
      .carry_q    (carry_q[index])
    );

    assign product[index] = sum_q[index] + carry_q[index];
  end

  // Sums of squares
  logic [SUM_WIDTH-1:0] power_sum_q;
  logic [SUM_WIDTH-1:0] previous;
  logic [SUM_WIDTH-1:0] square_sum;
  logic                 power_clock;
  logic                 norm_clock;

  always_comb begin
    previous = '0;
    if (power_accumulate_q & ~power_first_q) begin
      previous = power_sum_q;
    end
    if (norm_accumulate_q & ~norm_first_q) begin
      previous = norm_q;
    end
  end

  assign square_sum = product[0] + product[1] + product[2] + product[3] + previous;

  clock_gate u_power_gate (
    .clk         (clk),
    .enable      (power_accumulate_q),
    .test_enable (scan_en),
    .gated_clk   (power_clock)
  );

  always_ff @(posedge power_clock) begin
    power_sum_q <= square_sum;
  end

  clock_gate u_norm_gate (
    .clk         (clk),
    .enable      (norm_accumulate_q),
    .test_enable (scan_en),
    .gated_clk   (norm_clock)
  );

  always_ff @(posedge norm_clock) begin
    norm_q <= square_sum;
  end

  // Renormalized parts
  logic [71:0] renormalized;

  for (genvar index = 0; index < 4; index++) begin : g_scale
    logic signed [27:0] shifted;

    assign shifted = 28'($signed(product[index][36:0]) >>> rsqrt_shift);

    always_comb begin
      if (unit) begin
        renormalized[18*index +: 18] = (index % 2 == 0) ? UNIT_PART : 18'd0;
      end else if (shifted > 28'sd131071) begin
        renormalized[18*index +: 18] = 18'sd131071;
      end else if (shifted < -28'sd131072) begin
        renormalized[18*index +: 18] = -18'sd131072;
      end else begin
        renormalized[18*index +: 18] = shifted[17:0];
      end
    end
  end

  // Staging and outputs
  for (genvar target = 0; target < 3; target++) begin : g_stage
    logic        enable;
    logic        stage_clock;
    logic [71:0] pair_q;

    assign enable = stage_valid_q & (stage_pair_q == 2'(target));

    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      pair_q <= renormalized;
    end
  end

  logic output_clock;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load_q),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    basis_next_q <= {renormalized, g_stage[2].pair_q, g_stage[1].pair_q, g_stage[0].pair_q};
    residual_power_q <= power_sum_q[42:8];
  end

endmodule
