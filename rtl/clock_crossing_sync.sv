// Two-stage synchronizer for one level signal
module clock_crossing_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic async_in,
  output logic sync_out
);

  logic stage_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1 <= RESET_VALUE;
      sync_out <= RESET_VALUE;
    end else begin
      stage_1 <= async_in;
      sync_out <= stage_1;
    end
  end

endmodule
