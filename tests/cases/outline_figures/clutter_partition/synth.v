module clutter_partition(clk, rst_n, link_valid, link_credit);
  input clk;
  input rst_n;
  input link_valid;
  output link_credit;
  wire _001_;
  wire _002_;
  sg13g2_dfrbpq_1 \link_valid_q$_DFF_P_  (
    .CLK(clk),
    .D(link_valid),
    .Q(_001_),
    .RESET_B(rst_n)
  );
  sg13g2_nand2_1 _003_ (
    .A(_001_),
    .B(rst_n),
    .Y(_002_)
  );
  sg13g2_inv_1 _004_ (
    .A(_002_),
    .Y(link_credit)
  );
  RM_IHPSG13_1P_256x64_c2_bm_bist \u_basis_sram_0.u_macro  (
    .A_CLK(clk)
  );
endmodule
