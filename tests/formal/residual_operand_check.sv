// Second multiplier operand of the projector's element pair 2
module residual_operand_check (
  input logic [19:0] operand,
  input logic        step_issue,
  input logic [19:0] residual
);

  // Bits 19:17 at 100 make Booth digit 9 select minus twice the multiplicand.
  // The window, energy and basis operands are sign-extended from 12 or 18
  // bits, so only the residual can bring that pattern.
  always_comb begin
    if (operand[19:17] == 3'b100) begin
      assert (step_issue && residual[19:17] == 3'b100);
    end
  end

endmodule

bind lane_projector residual_operand_check u_residual_operand_check (
  .operand    (g_pair[2].y[1]),
  .step_issue (issue_step_q),
`ifdef FIRST_ELEMENT
  .residual   (residual_q[39:20])
`else
  .residual   (residual_q[79:60])
`endif
);
