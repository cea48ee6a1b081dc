module case (clk);
  input clk;
  case_cell \u_alpha.r0 (.CLK(clk));
  sg13g2_sdfrbp_1 spare_alpha_0_sdfrbp_0 (.CLK(clk), .D(spare_alpha_0_tie_0_net));
  sg13g2_nand2_1 spare_alpha_0_nand2_0 (.A(spare_alpha_0_tie_0_net), .B(spare_alpha_0_tie_0_net));
  sg13g2_inv_1 spare_alpha_0_inv_0 (.A(spare_alpha_0_tie_0_net));
  sg13g2_tielo spare_alpha_0_tie_0 (.L_LO(spare_alpha_0_tie_0_net));
  sg13g2_sdfrbp_1 spare_beta_0_sdfrbp_0 (.CLK(clk), .D(spare_beta_0_tie_0_net));
  sg13g2_nand2_1 spare_beta_0_nand2_0 (.A(spare_beta_0_tie_0_net), .B(spare_beta_0_tie_0_net));
  sg13g2_inv_1 spare_beta_0_inv_0 (.A(spare_beta_0_tie_0_net));
  sg13g2_tielo spare_beta_0_tie_0 (.L_LO(spare_beta_0_tie_0_net));
endmodule
