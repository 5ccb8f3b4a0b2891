// Starts at least SPACING cycles apart, after a first reset, out of scan
module datapath_start_rule #(
  parameter int SPACING = 16
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic start
);

  logic       first_q = 1'b1;
  logic [4:0] since_q = 5'(SPACING - 1);

  always_ff @(posedge clk) begin
    first_q <= 1'b0;
    if (start) begin
      since_q <= 5'd0;
    end else if (since_q != 5'(SPACING - 1)) begin
      since_q <= since_q + 5'd1;
    end
  end

  always_comb begin
    assume (!scan_en);
    if (first_q) begin
      assume (!rst_n);
    end
    if (start) begin
      assume (since_q == 5'(SPACING - 1));
    end
  end

endmodule

bind lane_datapath datapath_start_rule #(
`ifdef SPACING
  .SPACING (`SPACING)
`else
  .SPACING (16)
`endif
) u_start_rule (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .start   (start)
);
