// Two-register stand-in for the partition, for the flat timing and clock report tests
module clutter_partition (clk, link_valid, result_valid);
 input clk;
 input link_valid;
 output result_valid;

 wire clk_root;
 wire link_q;

 sg13g2_buf_4 clock_root (.A(clk), .X(clk_root));
 sg13g2_dfrbpq_1 link_register (.CLK(clk_root), .D(link_valid), .RESET_B(1'b1), .Q(link_q));
 sg13g2_dfrbpq_1 result_register (.CLK(clk_root), .D(link_q), .RESET_B(1'b1), .Q(result_valid));
endmodule
