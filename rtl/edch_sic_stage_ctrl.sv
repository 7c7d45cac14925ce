module edch_sic_stage_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        tb_period_start,
  input  logic        tb_fill_buf,
  input  logic        tb_realign,

  input  logic        stg_we,
  input  logic [8:0]  stg_addr,
  input  logic [31:0] stg_wdata,
  input  logic        stg_done,
  input  logic [3:0]  stg_user,
  input  logic        stg_clear,
  input  logic [3:0]  stg_clear_user,

  input  logic        stgr_req,
  input  logic [8:0]  stgr_addr,
  output logic [31:0] stgr_rdata,
  output logic [14:0] stg_flags,
  output logic [14:0] stg_fill_flags,

  output logic        ram0_men,
  output logic        ram0_wen,
  output logic        ram0_ren,
  output logic [8:0]  ram0_addr,
  output logic [31:0] ram0_din,
  input  logic [31:0] ram0_dout,
  output logic        ram1_men,
  output logic        ram1_wen,
  output logic        ram1_ren,
  output logic [8:0]  ram1_addr,
  output logic [31:0] ram1_din,
  input  logic [31:0] ram1_dout
);

  // buffer ports, swapped by period
  assign ram0_men  = tb_fill_buf ? stgr_req : stg_we;
  assign ram0_wen  = !tb_fill_buf && stg_we;
  assign ram0_ren  = tb_fill_buf && stgr_req;
  assign ram0_addr = tb_fill_buf ? stgr_addr : stg_addr;
  assign ram0_din  = stg_wdata;

  assign ram1_men  = tb_fill_buf ? stg_we : stgr_req;
  assign ram1_wen  = tb_fill_buf && stg_we;
  assign ram1_ren  = !tb_fill_buf && stgr_req;
  assign ram1_addr = tb_fill_buf ? stg_addr : stgr_addr;
  assign ram1_din  = stg_wdata;

  // read data capture, one register per buffer
  logic        read0_q;
  logic        read1_q;
  logic        read_buf;
  logic        capture0_clk;
  logic        capture1_clk;
  logic [31:0] capture0;
  logic [31:0] capture1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read0_q  <= 1'b0;
      read1_q  <= 1'b0;
      read_buf <= 1'b0;
    end else begin
      read0_q <= ram0_ren;
      read1_q <= ram1_ren;
      if (read0_q || read1_q) begin
        read_buf <= read1_q;
      end
    end
  end

  edch_sic_clock_gate u_gate_capture0 (
    .clk      (clk),
    .enable   (read0_q),
    .scan_en  (scan_en),
    .gated_clk(capture0_clk)
  );

  edch_sic_clock_gate u_gate_capture1 (
    .clk      (clk),
    .enable   (read1_q),
    .scan_en  (scan_en),
    .gated_clk(capture1_clk)
  );

  always_ff @(posedge capture0_clk) begin
    capture0 <= ram0_dout;
  end

  always_ff @(posedge capture1_clk) begin
    capture1 <= ram1_dout;
  end

  assign stgr_rdata = read_buf ? capture1 : capture0;

  // staged flags
  logic [14:0] flags0;
  logic [14:0] flags1;
  logic [14:0] done_mask;
  logic [14:0] clear_mask;

  always_comb begin
    done_mask  = '0;
    clear_mask = '0;
    for (int u = 0; u < 15; u++) begin
      if (stg_done && stg_user == 4'(u)) begin
        done_mask[u] = 1'b1;
      end
      if (stg_clear && stg_clear_user == 4'(u)) begin
        clear_mask[u] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags0 <= '0;
      flags1 <= '0;
    end else if (tb_realign) begin
      flags0 <= '0;
      flags1 <= '0;
    end else begin
      if (!tb_fill_buf) begin
        flags0 <= ((tb_period_start) ? 15'd0 : flags0 & ~clear_mask) | done_mask;
      end
      if (tb_fill_buf) begin
        flags1 <= ((tb_period_start) ? 15'd0 : flags1 & ~clear_mask) | done_mask;
      end
    end
  end

  assign stg_flags = tb_fill_buf ? flags0 : flags1;
  assign stg_fill_flags = tb_fill_buf ? flags1 : flags0;

endmodule
