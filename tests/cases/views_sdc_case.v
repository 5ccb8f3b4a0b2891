// Views case for the constraints read-back: two registers behind one clock buffer
module views_sdc_case (clk, rst_n, test_mode, data_in, data_out);
  input clk;
  input rst_n;
  input test_mode;
  input data_in;
  output data_out;

  wire clk_leaf;
  wire first;

  sg13g2_buf_2 u_clock_buffer (.A(clk), .X(clk_leaf));
  sg13g2_dfrbpq_1 u_first (.CLK(clk_leaf), .D(data_in), .RESET_B(rst_n), .Q(first));
  sg13g2_dfrbpq_1 u_second (.CLK(clk_leaf), .D(first), .RESET_B(rst_n), .Q(data_out));
endmodule
