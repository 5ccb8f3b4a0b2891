// Reset synchronizer: asynchronous assertion, two-stage release
module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // In test mode the port reaches the flip-flops directly, so a shifted
  // zero in the synchronizer never clears the chains.
  assign reset_out_n = test_mode ? reset_in_n : stage_2;

endmodule
