// Core reset to the four partitions, two stages on every branch
module reset_pipeline (
  input  logic       clk,
  input  logic       reset_in_n,
  input  logic       test_mode,
  output logic [3:0] partition_rst_n
);

  logic [3:0] stage_1;
  logic [3:0] stage_2;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_1 <= 4'b0000;
      stage_2 <= 4'b0000;
    end else begin
      stage_1 <= 4'b1111;
      stage_2 <= stage_1;
    end
  end

  // In test mode the synchronized reset is already the port, and the stages
  // are on the scan chains, so they are bypassed to keep shifted zeros off
  // the partitions' resets.
  assign partition_rst_n = test_mode ? {4{reset_in_n}} : stage_2;

endmodule
