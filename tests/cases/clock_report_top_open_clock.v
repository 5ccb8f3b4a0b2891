// Stand-in top whose last partition has no clock, for the clock report test
module presence_engine (clk, axi_clk, cube_valid, zone_valid, s_axi_wvalid, s_axi_wready);
 input clk;
 input axi_clk;
 input cube_valid;
 output zone_valid;
 input s_axi_wvalid;
 output s_axi_wready;

 wire clk_root;
 wire clk_leaf;
 wire cube_q;
 wire link_0;
 wire link_1;
 wire link_2;
 wire link_3;

 sg13g2_buf_8 clock_root (.A(clk), .X(clk_root));
 sg13g2_buf_4 clock_leaf (.A(clk_root), .X(clk_leaf));
 sg13g2_dfrbpq_1 cube_register (.CLK(clk_leaf), .D(cube_valid), .RESET_B(1'b1), .Q(cube_q));
 clutter_partition u_partition_0 (.clk(clk_root), .link_valid(cube_q), .result_valid(link_0));
 clutter_partition u_partition_1 (.clk(clk_root), .link_valid(link_0), .result_valid(link_1));
 clutter_partition u_partition_2 (.clk(clk_root), .link_valid(link_1), .result_valid(link_2));
 clutter_partition u_partition_3 (.link_valid(link_2), .result_valid(link_3));
 sg13g2_dfrbpq_1 zone_register (.CLK(clk_leaf), .D(link_3), .RESET_B(1'b1), .Q(zone_valid));
 sg13g2_dfrbpq_1 bus_register (.CLK(axi_clk), .D(s_axi_wvalid), .RESET_B(1'b1), .Q(s_axi_wready));
endmodule
