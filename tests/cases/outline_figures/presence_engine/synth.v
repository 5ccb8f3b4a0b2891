module presence_engine(clk, rst_n, cube_valid, cube_ready);
  input clk;
  input rst_n;
  input cube_valid;
  output cube_ready;
  wire _001_;
  sg13g2_dfrbpq_1 \u_cube_input.valid_q$_DFF_P_  (
    .CLK(clk),
    .D(cube_valid),
    .Q(_001_),
    .RESET_B(rst_n)
  );
  sg13g2_buf_2 _002_ (
    .A(_001_),
    .X(cube_ready)
  );
  clutter_partition u_partition_0 (
    .clk(clk)
  );
  clutter_partition u_partition_1 (
    .clk(clk)
  );
  clutter_partition u_partition_2 (
    .clk(clk)
  );
  clutter_partition u_partition_3 (
    .clk(clk)
  );
  RM_IHPSG13_1P_256x16_c2_bm_bist \u_zone_accumulator.u_zone_table.u_macro  (
    .A_CLK(clk)
  );
  RM_IHPSG13_1P_256x64_c2_bm_bist \u_presence_map_writer.u_presence_map.u_macro  (
    .A_CLK(clk)
  );
endmodule
