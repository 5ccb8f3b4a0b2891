// Signed product cut at bit LOW_WIDTH of y, both halves registered
module lane_multiplier #(
  parameter int X_WIDTH = 21,
  parameter int Y_WIDTH = 20,
  parameter int LOW_WIDTH = 10
) (
  input  logic                                          clk,
  input  logic signed [X_WIDTH-1:0]                     x,
  input  logic signed [Y_WIDTH-1:0]                     y,
  output logic signed [X_WIDTH+Y_WIDTH-LOW_WIDTH-1:0]   high_q,
  output logic signed [X_WIDTH+LOW_WIDTH-1:0]           low_q
);

  logic signed [Y_WIDTH-LOW_WIDTH-1:0] y_high;
  logic signed [LOW_WIDTH:0]           y_low;
  logic signed [X_WIDTH+LOW_WIDTH:0]   low_product;

  assign y_high = y[Y_WIDTH-1:LOW_WIDTH];
  assign y_low = {1'b0, y[LOW_WIDTH-1:0]};
  assign low_product = x * y_low;

  always_ff @(posedge clk) begin
    high_q <= x * y_high;
    low_q <= low_product[X_WIDTH+LOW_WIDTH-1:0];
  end

endmodule
