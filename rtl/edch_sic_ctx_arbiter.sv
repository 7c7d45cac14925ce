module edch_sic_ctx_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctxb_req,
  input  logic        ctxb_we,
  input  logic [7:0]  ctxb_addr,
  input  logic [47:0] ctxb_wdata,
  output logic        ctxb_gnt,
  output logic        ctxb_rvalid,
  input  logic        symbol_req,
  input  logic        symbol_we,
  input  logic [7:0]  symbol_addr,
  input  logic [47:0] symbol_wdata,
  output logic        symbol_gnt,
  output logic        symbol_rvalid,
  input  logic        decoder_req,
  input  logic [7:0]  decoder_addr,
  input  logic [47:0] decoder_wdata,
  output logic        decoder_gnt,
  output logic [47:0] read_data,
  output logic        ctx_men,
  output logic        ctx_wen,
  output logic        ctx_ren,
  output logic [7:0]  ctx_addr,
  output logic [47:0] ctx_din,
  input  logic [47:0] ctx_dout
);

  logic        grant_any;
  logic        grant_we;
  logic [7:0]  grant_addr;
  logic [47:0] grant_wdata;

  logic [1:0]  backend_read;
  logic [1:0]  symbol_read;

  // fixed priority grant
  assign ctxb_gnt    = ctxb_req;
  assign symbol_gnt  = symbol_req & ~ctxb_req;
  assign decoder_gnt = decoder_req & ~ctxb_req & ~symbol_req;

  assign grant_any = ctxb_req | symbol_req | decoder_req;

  always_comb begin
    if (ctxb_req) begin
      grant_we    = ctxb_we;
      grant_addr  = ctxb_addr;
      grant_wdata = ctxb_wdata;
    end else if (symbol_req) begin
      grant_we    = symbol_we;
      grant_addr  = symbol_addr;
      grant_wdata = symbol_wdata;
    end else begin
      grant_we    = 1'b1;
      grant_addr  = decoder_addr;
      grant_wdata = decoder_wdata;
    end
  end

  // macro pins from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_men <= 1'b0;
      ctx_wen <= 1'b0;
      ctx_ren <= 1'b0;
    end else begin
      ctx_men <= grant_any;
      ctx_wen <= grant_any & grant_we;
      ctx_ren <= grant_any & ~grant_we;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_any) begin
      ctx_addr <= grant_addr;
      ctx_din  <= grant_wdata;
    end
  end

  // read valid pipeline
  always_ff @(posedge clk) begin
    read_data <= ctx_dout;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backend_read  <= 2'b00;
      symbol_read   <= 2'b00;
      ctxb_rvalid   <= 1'b0;
      symbol_rvalid <= 1'b0;
    end else begin
      backend_read  <= {backend_read[0], ctxb_gnt & ~ctxb_we};
      symbol_read   <= {symbol_read[0], symbol_gnt & ~symbol_we};
      ctxb_rvalid   <= backend_read[1];
      symbol_rvalid <= symbol_read[1];
    end
  end

endmodule
