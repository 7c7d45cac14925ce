module edch_sic (clk,
    d,
    q);
 input clk;
 input d;
 output q;
 wire clknet;
 wire gclk;
 wire dn;
 wire high;
 wire low;
 sg13g2_buf_8 clkbuf_0_clk (.A(clk),
    .X(clknet));
 sg13g2_slgcp_1 \u_unit.u_gate.u_cell  (.GATE(high),
    .SCE(low),
    .CLK(clknet),
    .GCLK(gclk));
 sg13g2_sdfrbpq_1 _7_  (.Q(q),
    .CLK(gclk),
    .RESET_B(high),
    .SCD(d),
    .D(dn),
    .SCE(low));
 sg13g2_inv_1 _1_ (.A(d),
    .Y(dn));
 sg13g2_tiehi \u_unit.tie_high  (.L_HI(high));
 sg13g2_tielo \u_unit.tie_low  (.L_LO(low));
endmodule
