// Back half of the lane update: residual power, norm and renormalization.
// Four carry-save multipliers square the residual and the moved basis as each element
// pair arrives, in cycles 10 to 17, and scale the moved basis by the inverse
// square root in cycles 22 to 25. The renormalized pairs wait in a staging
// register so that the outputs change only with done, in cycle 27.
module lane_normalizer (
  input  logic          clk,
  input  logic          scan_en,
  input  logic [26:9]   phase,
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

  // Schedule
  logic       hold_residual;
  logic       square_residual;
  logic       square_moved;
  logic       renormalize;
  logic [1:0] moved_pair;
  logic       power_accumulate;
  logic       power_first;
  logic       norm_accumulate;
  logic       norm_first;
  logic       stage_valid;
  logic [1:0] stage_pair;
  logic       output_load;

  assign hold_residual = phase[9] | phase[10] | phase[13] | phase[14];
  assign square_residual = phase[10] | phase[11] | phase[14] | phase[15];
  assign square_moved = phase[12] | phase[13] | phase[16] | phase[17];
  assign renormalize = |phase[25:22];
  assign moved_pair[0] = phase[13] | phase[17] | phase[23] | phase[25];
  assign moved_pair[1] = phase[16] | phase[17] | phase[24] | phase[25];

  assign power_accumulate = phase[11] | phase[12] | phase[15] | phase[16];
  assign power_first = phase[11];
  assign norm_accumulate = phase[13] | phase[14] | phase[17] | phase[18];
  assign norm_first = phase[13];
  assign stage_valid = |phase[25:23];
  assign stage_pair[0] = phase[24];
  assign stage_pair[1] = phase[25];
  assign output_load = phase[26];

  // Residual held one cycle, so that every square falls inside cycles 10 to 25
  logic [79:0] residual_q;
  logic        residual_clock;

  clock_gate u_residual_gate (
    .clk         (clk),
    .enable      (hold_residual),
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

  assign moved_selected = moved[80*moved_pair +: 80];

  for (genvar index = 0; index < 4; index++) begin : g_multiplier
    logic [0:0][WIDTH-1:0] x;
    logic [0:0][WIDTH-1:0] y;

    always_comb begin
      x = '0;
      y = '0;
      if (square_residual) begin
        x[0] = residual_q[20*index +: 20];
        y[0] = residual_q[20*index +: 20];
      end
      if (square_moved) begin
        x[0] = moved_selected[20*index +: 20];
        y[0] = moved_selected[20*index +: 20];
      end
      if (renormalize) begin
        x[0] = WIDTH'(rsqrt);
        y[0] = moved_selected[20*index +: 20];
      end
    end

    lane_multiplier #(
      .X_WIDTH   (WIDTH),
      .Y_WIDTH   (WIDTH),
      .PRODUCTS  (1),
      .SUM_WIDTH (SUM_WIDTH)
    ) u_multiplier (
      .clk        (clk),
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
    if (power_accumulate & ~power_first) begin
      previous = power_sum_q;
    end
    if (norm_accumulate & ~norm_first) begin
      previous = norm_q;
    end
  end

  assign square_sum = product[0] + product[1] + product[2] + product[3] + previous;

  clock_gate u_power_gate (
    .clk         (clk),
    .enable      (power_accumulate),
    .test_enable (scan_en),
    .gated_clk   (power_clock)
  );

  always_ff @(posedge power_clock) begin
    power_sum_q <= square_sum;
  end

  clock_gate u_norm_gate (
    .clk         (clk),
    .enable      (norm_accumulate),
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

    assign enable = stage_valid & (stage_pair == 2'(target));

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
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    basis_next_q <= {renormalized, g_stage[2].pair_q, g_stage[1].pair_q, g_stage[0].pair_q};
    residual_power_q <= power_sum_q[42:8];
  end

endmodule
