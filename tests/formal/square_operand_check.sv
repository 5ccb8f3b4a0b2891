// Multiplier operand y of the normalizer's first multiplier
module square_operand_check (
  input logic        clk,
  input logic [19:0] operand,
  input logic        square_residual,
  input logic        square_moved,
  input logic        renormalize,
  input logic [19:0] residual,
  input logic [19:0] moved
);

  // The schedule registers hold their reset values from the second cycle on
  logic ready_q = 1'b0;

  always_ff @(posedge clk) begin
    ready_q <= 1'b1;
  end

  // Bits 19:17 at 011 make Booth digit 9 select plus twice the multiplicand.
  // Only one source drives the operand in any cycle, so the pattern must come
  // whole from the residual part or from the moved basis part.
  always_comb begin
    if (ready_q && operand[19:17] == 3'b011) begin
      assert ((square_residual && !square_moved && !renormalize && residual[19:17] == 3'b011)
           || (!square_residual && (square_moved || renormalize) && moved[19:17] == 3'b011));
    end
  end

endmodule

bind lane_normalizer square_operand_check u_square_operand_check (
  .clk             (clk),
  .operand         (g_multiplier[0].y[0]),
  .square_residual (square_residual_q),
  .square_moved    (square_moved_q),
  .renormalize     (renormalize_q),
`ifdef Q_PART
  .residual        (residual_q[39:20]),
`else
  .residual        (residual_q[19:0]),
`endif
  .moved           (moved_selected[19:0])
);
