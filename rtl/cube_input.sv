// Cube input register at the cube pins
module cube_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cube_valid,
  input  logic [63:0] cube_data,
  input  logic        cube_ready,
  output logic        cube_valid_q,
  output logic [63:0] cube_data_q
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cube_valid_q <= 1'b0;
    end else begin
      cube_valid_q <= cube_valid & cube_ready;
    end
  end

  // Data is caught every cycle and qualified by cube_valid_q
  always_ff @(posedge clk) begin
    cube_data_q <= cube_data;
  end

endmodule
