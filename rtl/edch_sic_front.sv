module edch_sic_front #(
  parameter int NUM_TAPS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         llr_valid,
  input  logic         llr_first,
  input  logic [31:0]  llr_data,
  output logic         llr_ready,
  input  logic         hb_valid,
  input  logic         hb_first,
  input  logic [31:0]  hb_data,
  output logic         hb_ready,
  input  logic         est_valid,
  input  logic         est_first,
  input  logic [31:0]  est_data,
  output logic         est_ready,
  output logic         stat_aligned,
  output logic         stat_late,
  output logic         stat_ring_err,
  output logic         stat_pkt_err,
  input  logic         tb_aligned,
  input  logic         tb_period_start,
  input  logic [2:0]   tb_fill_tag,
  input  logic [9:0]   tb_fill_fs,
  input  logic         tb_realign,
  input  logic         tb_closing,
  input  logic         tb_near_end,
  input  logic         tb_last_slot,
  input  logic         tb_end_window,
  output logic [14:0]  usr_active,
  output logic [149:0] usr_d,
  output logic [14:0]  usr_restart,
  output logic         stg_we,
  output logic [8:0]   stg_addr,
  output logic [31:0]  stg_wdata,
  output logic         stg_done,
  output logic [3:0]   stg_user,
  output logic         stg_clear,
  output logic [3:0]   stg_clear_user,
  input  logic [14:0]  stg_fill_flags,
  input  logic         ctxb_req,
  input  logic         ctxb_we,
  input  logic [7:0]   ctxb_addr,
  input  logic [47:0]  ctxb_wdata,
  output logic         ctxb_gnt,
  output logic         ctxb_rvalid,
  output logic [47:0]  ctxb_rdata,
  input  logic         ctxb_lock,
  input  logic [3:0]   ctxb_lock_user,
  output logic         cmt_busy,
  output logic [3:0]   cmt_user,
  input  logic         run_late,
  input  logic         ring_err,
  output logic         ctx_men,
  output logic         ctx_wen,
  output logic         ctx_ren,
  output logic [7:0]   ctx_addr,
  output logic [47:0]  ctx_din,
  input  logic [47:0]  ctx_dout,
  output logic         hbm_men,
  output logic         hbm_wen,
  output logic         hbm_ren,
  output logic [7:0]   hbm_addr,
  output logic [15:0]  hbm_din,
  input  logic [15:0]  hbm_dout
);

  logic [14:0] usr_configured;
  logic [14:0] usr_pending;
  logic [14:0] usr_budget_valid;
  logic        cmt_hold;
  logic        cmt_locked;
  logic        cmt_yield;
  logic        header_ahead;
  logic        status_clear;
  logic        decoder_error;

  logic        decoder_req;
  logic [7:0]  decoder_addr;
  logic [47:0] decoder_wdata;
  logic        decoder_gnt;

  logic [14:0] symbol_busy_users;
  logic        symbol_done;
  logic [3:0]  symbol_done_user;
  logic        symbol_switch;
  logic        symbol_req;
  logic        symbol_we;
  logic [7:0]  symbol_addr;
  logic [47:0] symbol_wdata;
  logic        symbol_gnt;
  logic        symbol_rvalid;
  logic        symbol_late;
  logic        symbol_error;

  logic        lookup_req;
  logic [3:0]  lookup_user;
  logic [2:0]  lookup_tag;
  logic        lookup_ack;
  logic        lookup_hit;
  logic        lookup_valid;
  logic [15:0] lookup_data;
  logic        consume;
  logic [3:0]  consume_user;
  logic [2:0]  consume_tag;
  logic        hard_bits_late;
  logic        hard_bits_error;

  edch_sic_pkt_decoder #(
    .NUM_TAPS(NUM_TAPS)
  ) u_decoder (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .est_valid       (est_valid),
    .est_first       (est_first),
    .est_data        (est_data),
    .est_ready       (est_ready),
    .ctx_req         (decoder_req),
    .ctx_addr        (decoder_addr),
    .ctx_wdata       (decoder_wdata),
    .ctx_gnt         (decoder_gnt),
    .ctxb_lock       (ctxb_lock),
    .ctxb_lock_user  (ctxb_lock_user),
    .symbol_busy_users(symbol_busy_users),
    .symbol_done     (symbol_done),
    .symbol_done_user(symbol_done_user),
    .symbol_switch   (symbol_switch),
    .cmt_hold        (cmt_hold),
    .cmt_busy        (cmt_busy),
    .cmt_locked      (cmt_locked),
    .cmt_yield       (cmt_yield),
    .header_ahead    (header_ahead),
    .cmt_user        (cmt_user),
    .usr_configured  (usr_configured),
    .usr_pending     (usr_pending),
    .usr_budget_valid(usr_budget_valid),
    .usr_active      (usr_active),
    .usr_d           (usr_d),
    .usr_restart     (usr_restart),
    .status_clear    (status_clear),
    .packet_error    (decoder_error)
  );

  edch_sic_symbol_unit u_symbol (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .llr_valid       (llr_valid),
    .llr_first       (llr_first),
    .llr_data        (llr_data),
    .llr_ready       (llr_ready),
    .tb_aligned      (tb_aligned),
    .tb_period_start (tb_period_start),
    .tb_fill_tag     (tb_fill_tag),
    .tb_fill_fs      (tb_fill_fs),
    .tb_realign      (tb_realign),
    .tb_closing      (tb_closing),
    .tb_near_end     (tb_near_end),
    .tb_last_slot    (tb_last_slot),
    .tb_end_window   (tb_end_window),
    .usr_configured  (usr_configured),
    .usr_pending     (usr_pending),
    .usr_budget_valid(usr_budget_valid),
    .stg_fill_flags  (stg_fill_flags),
    .cmt_hold        (cmt_hold),
    .cmt_locked      (cmt_locked),
    .cmt_yield       (cmt_yield),
    .header_ahead    (header_ahead),
    .cmt_user        (cmt_user),
    .busy_users      (symbol_busy_users),
    .done            (symbol_done),
    .done_user       (symbol_done_user),
    .switched        (symbol_switch),
    .ctx_req         (symbol_req),
    .ctx_we          (symbol_we),
    .ctx_addr        (symbol_addr),
    .ctx_wdata       (symbol_wdata),
    .ctx_gnt         (symbol_gnt),
    .ctx_rvalid      (symbol_rvalid),
    .ctx_rdata       (ctxb_rdata[44:0]),
    .lookup_req      (lookup_req),
    .lookup_user     (lookup_user),
    .lookup_tag      (lookup_tag),
    .lookup_ack      (lookup_ack),
    .lookup_hit      (lookup_hit),
    .lookup_valid    (lookup_valid),
    .lookup_data     (lookup_data),
    .consume         (consume),
    .consume_user    (consume_user),
    .consume_tag     (consume_tag),
    .stg_we          (stg_we),
    .stg_addr        (stg_addr),
    .stg_wdata       (stg_wdata),
    .stg_done        (stg_done),
    .stg_user        (stg_user),
    .stg_clear       (stg_clear),
    .stg_clear_user  (stg_clear_user),
    .late            (symbol_late),
    .packet_error    (symbol_error)
  );

  edch_sic_hb_input u_hard_bit_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .hb_valid    (hb_valid),
    .hb_first    (hb_first),
    .hb_data     (hb_data),
    .hb_ready    (hb_ready),
    .tb_aligned  (tb_aligned),
    .tb_period_start(tb_period_start),
    .tb_fill_tag (tb_fill_tag),
    .tb_realign  (tb_realign),
    .lookup_req  (lookup_req),
    .lookup_user (lookup_user),
    .lookup_tag  (lookup_tag),
    .lookup_ack  (lookup_ack),
    .lookup_hit  (lookup_hit),
    .lookup_valid(lookup_valid),
    .lookup_data (lookup_data),
    .consume     (consume),
    .consume_user(consume_user),
    .consume_tag (consume_tag),
    .hbm_men     (hbm_men),
    .hbm_wen     (hbm_wen),
    .hbm_ren     (hbm_ren),
    .hbm_addr    (hbm_addr),
    .hbm_din     (hbm_din),
    .hbm_dout    (hbm_dout),
    .late        (hard_bits_late),
    .packet_error(hard_bits_error)
  );

  edch_sic_ctx_arbiter u_context_arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .ctxb_req     (ctxb_req),
    .ctxb_we      (ctxb_we),
    .ctxb_addr    (ctxb_addr),
    .ctxb_wdata   (ctxb_wdata),
    .ctxb_gnt     (ctxb_gnt),
    .ctxb_rvalid  (ctxb_rvalid),
    .symbol_req   (symbol_req),
    .symbol_we    (symbol_we),
    .symbol_addr  (symbol_addr),
    .symbol_wdata (symbol_wdata),
    .symbol_gnt   (symbol_gnt),
    .symbol_rvalid(symbol_rvalid),
    .decoder_req  (decoder_req),
    .decoder_addr (decoder_addr),
    .decoder_wdata(decoder_wdata),
    .decoder_gnt  (decoder_gnt),
    .read_data    (ctxb_rdata),
    .ctx_men      (ctx_men),
    .ctx_wen      (ctx_wen),
    .ctx_ren      (ctx_ren),
    .ctx_addr     (ctx_addr),
    .ctx_din      (ctx_din),
    .ctx_dout     (ctx_dout)
  );

  edch_sic_status u_status (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .tb_aligned            (tb_aligned),
    .clear                 (status_clear),
    .late_burst            (symbol_late),
    .late_hard_bits        (hard_bits_late),
    .late_run              (run_late),
    .ring_error            (ring_err),
    .packet_error_decoder  (decoder_error),
    .packet_error_burst    (symbol_error),
    .packet_error_hard_bits(hard_bits_error),
    .stat_aligned          (stat_aligned),
    .stat_late             (stat_late),
    .stat_ring_err         (stat_ring_err),
    .stat_pkt_err          (stat_pkt_err)
  );

endmodule
