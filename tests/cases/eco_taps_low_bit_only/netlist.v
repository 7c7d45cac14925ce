module edch_sic (clk, rst_n, group_low, group_low_n);
  input clk;
  input rst_n;
  output group_low;
  output group_low_n;

  sg13g2_dfrbpq_1 \u_front.u_symbol.frame_position_reg[0]  (.CLK(clk), .RESET_B(rst_n), .D(fp_next0), .Q(\u_front.u_symbol.frame_position[0] ));
  sg13g2_dfrbpq_1 \u_front.u_symbol.frame_position_reg[1]  (.CLK(clk), .RESET_B(rst_n), .D(fp_next1), .Q(\u_front.u_symbol.frame_position[1] ));
  sg13g2_dfrbpq_1 \u_front.u_symbol.frame_position_reg[2]  (.CLK(clk), .RESET_B(rst_n), .D(fp_next2), .Q(\u_front.u_symbol.frame_position[2] ));
  sg13g2_dfrbpq_1 \u_front.u_symbol.frame_position_reg[3]  (.CLK(clk), .RESET_B(rst_n), .D(fp_next3), .Q(\u_front.u_symbol.frame_position[3] ));
  sg13g2_dfrbpq_1 \u_front.u_symbol.frame_position_reg[4]  (.CLK(clk), .RESET_B(rst_n), .D(fp_next4), .Q(\u_front.u_symbol.frame_position[4] ));
  sg13g2_dfrbpq_1 \u_front.u_symbol.frame_position_reg[5]  (.CLK(clk), .RESET_B(rst_n), .D(fp_next5), .Q(\u_front.u_symbol.frame_position[5] ));
  sg13g2_dfrbpq_1 \u_front.u_symbol.frame_position_reg[6]  (.CLK(clk), .RESET_B(rst_n), .D(fp_next6), .Q(\u_front.u_symbol.frame_position[6] ));
  sg13g2_dfrbpq_1 \u_front.u_symbol.frame_position_reg[7]  (.CLK(clk), .RESET_B(rst_n), .D(fp_next7), .Q(\u_front.u_symbol.frame_position[7] ));
  sg13g2_dfrbpq_1 \u_front.u_symbol.frame_position_reg[8]  (.CLK(clk), .RESET_B(rst_n), .D(fp_next8), .Q(\u_front.u_symbol.frame_position[8] ));
  sg13g2_dfrbpq_1 \u_front.u_symbol.frame_position_reg[9]  (.CLK(clk), .RESET_B(rst_n), .D(fp_next9), .Q(\u_front.u_symbol.frame_position[9] ));
  sg13g2_dfrbpq_1 \u_front.u_symbol.hs_off_reg[0]  (.CLK(clk), .RESET_B(rst_n), .D(hs_next0), .Q(\u_front.u_symbol.hs_off[0] ));
  sg13g2_dfrbpq_1 \u_front.u_symbol.hs_off_reg[1]  (.CLK(clk), .RESET_B(rst_n), .D(hs_next1), .Q(\u_front.u_symbol.hs_off[1] ));
  sg13g2_dfrbpq_1 \u_front.u_symbol.hs_off_reg[2]  (.CLK(clk), .RESET_B(rst_n), .D(hs_next2), .Q(\u_front.u_symbol.hs_off[2] ));
  sg13g2_dfrbpq_1 \u_front.u_symbol.hs_off_reg[3]  (.CLK(clk), .RESET_B(rst_n), .D(hs_next3), .Q(\u_front.u_symbol.hs_off[3] ));
  sg13g2_dfrbpq_1 \u_front.u_symbol.hs_off_reg[4]  (.CLK(clk), .RESET_B(rst_n), .D(hs_next4), .Q(\u_front.u_symbol.hs_off[4] ));

  sg13g2_xor2_1 u_low (.A(\u_front.u_symbol.frame_position[2] ), .B(\u_front.u_symbol.hs_off[0] ), .X(group_low));
  sg13g2_xnor2_1 u_low_n (.A(\u_front.u_symbol.frame_position[2] ), .B(\u_front.u_symbol.hs_off[0] ), .Y(group_low_n));
endmodule
