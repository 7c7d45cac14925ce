module edch_sic (input a, output y);
  sg13g2_inv_1 u_keep (.A(a), .Y(n0));
  sg13g2_buf_1 u_out (.A(n0), .X(y));
endmodule
