// a chain whose one flop feeds the scan input of an unused spare flop, whose
// output is open
module edch_sic (clk, rst_n, scan_en, d, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input d;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire q;

  sg13g2_sdfrbpq_1 stage (.CLK(clk), .D(d), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(q));
  sg13g2_sdfrbpq_1 spare_0_flop_0 (.CLK(clk), .D(d), .RESET_B(rst_n), .SCD(q), .SCE(scan_en), .Q());
endmodule
