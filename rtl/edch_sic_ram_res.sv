module edch_sic_ram_res (
  input  logic        clk,
  input  logic        a_men,
  input  logic        a_ren,
  input  logic [8:0]  a_addr,
  output logic [31:0] a_dout,
  input  logic        b_men,
  input  logic        b_wen,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_din
);

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (a_men),
    .A_WEN      (1'b0),
    .A_REN      (a_ren),
    .A_ADDR     (a_addr),
    .A_DIN      (32'd0),
    .A_DLY      (1'b1),
    .A_DOUT     (a_dout),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN (32'd0),
    .A_BIST_BM  (32'd0),
    .B_CLK      (clk),
    .B_MEN      (b_men),
    .B_WEN      (b_wen),
    .B_REN      (1'b0),
    .B_ADDR     (b_addr),
    .B_DIN      (b_din),
    .B_DLY      (1'b1),
    .B_DOUT     (),
    .B_BM       ({32{1'b1}}),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR(9'd0),
    .B_BIST_DIN (32'd0),
    .B_BIST_BM  (32'd0)
  );

  // the macro has no read/write conflict handling
  always_ff @(posedge clk) begin
    if (a_men && a_ren && b_men && b_wen) begin
      assert (a_addr != b_addr)
        else $error("residual bank read and write of address %0d in one cycle", a_addr);
    end
  end

endmodule
