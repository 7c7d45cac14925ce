module edch_sic(clk, clk_smp, rst_n, d, q);
  input clk;
  input clk_smp;
  input rst_n;
  input [3:0] d;
  output [3:0] q;
  wire _00001_;
  wire _00002_;
  sg13g2_buf_1 clkbuf_1 (
    .A(_00001_),
    .X(_00002_)
  );
  sg13g2_slgcp_1 \u_b.u_gate.u_cell  (
    .GCLK(_00001_),
    .CLK(clk),
    .GATE(d[3]),
    .SCE(1'b0)
  );
  sg13g2_dfrbpq_1 \u_a.count[0]$_DFF_PP0_  (
    .Q(q[0]),
    .CLK(clk),
    .D(d[0]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_a.count[1]$_DFF_PP0_  (
    .Q(q[1]),
    .CLK(clk),
    .D(d[1]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_b.word[1][0]$_DFF_P_  (
    .Q(q[2]),
    .CLK(_00002_),
    .D(d[2]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_s.g_w[0].stored$_DFFE_PP_  (
    .Q(q[3]),
    .CLK(clk_smp),
    .D(d[3]),
    .RESET_B(1'b1)
  );
endmodule
