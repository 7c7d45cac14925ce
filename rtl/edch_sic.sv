module edch_sic #(
  parameter int NUM_TAPS = 3
) (
  input  logic        clk,
  input  logic        clk_smp,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        llr_valid,
  input  logic        llr_first,
  input  logic [31:0] llr_data,
  output logic        llr_ready,

  input  logic        hb_valid,
  input  logic        hb_first,
  input  logic [31:0] hb_data,
  output logic        hb_ready,

  input  logic        est_valid,
  input  logic        est_first,
  input  logic [31:0] est_data,
  output logic        est_ready,

  output logic        stat_aligned,
  output logic        stat_late,
  output logic        stat_ring_err,
  output logic        stat_pkt_err,

  input  logic        smp_valid,
  input  logic        smp_ant,
  input  logic        smp_sync,
  input  logic [31:0] smp_data,

  output logic        res_valid,
  output logic        res_ant,
  output logic        res_sync,
  output logic [31:0] res_data
);

  // scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // resets
  logic rst_core_n;
  logic rst_smp_n;

  edch_sic_reset_sync u_reset_sync_core (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_core_n)
  );

  edch_sic_reset_sync u_reset_sync_smp (
    .clk      (clk_smp),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_smp_n)
  );

  // time base
  logic         tb_aligned;
  logic         tb_period_start;
  logic [2:0]   tb_fill_tag;
  logic [9:0]   tb_fill_fs;
  logic         tb_fill_buf;
  logic         tb_realign;
  logic         tb_closing;
  logic         tb_near_end;
  logic         tb_last_slot;
  logic         tb_end_window;
  logic         ring_err;

  // users
  logic [14:0]  usr_active;
  logic [149:0] usr_d;
  logic [14:0]  usr_restart;

  // staging
  logic         stg_we;
  logic [8:0]   stg_addr;
  logic [31:0]  stg_wdata;
  logic         stg_done;
  logic [3:0]   stg_user;
  logic         stg_clear;
  logic [3:0]   stg_clear_user;
  logic [14:0]  stg_flags;
  logic [14:0]  stg_fill_flags;
  logic         stgr_req;
  logic [8:0]   stgr_addr;
  logic [31:0]  stgr_rdata;

  // context port of the run preload
  logic         ctxb_req;
  logic         ctxb_we;
  logic [7:0]   ctxb_addr;
  logic [47:0]  ctxb_wdata;
  logic         ctxb_gnt;
  logic         ctxb_rvalid;
  logic [47:0]  ctxb_rdata;
  logic         ctxb_lock;
  logic [3:0]   ctxb_lock_user;
  logic         cmt_busy;
  logic [3:0]   cmt_user;
  logic         run_late;

  // memories of the front end
  logic         ctx_men;
  logic         ctx_wen;
  logic         ctx_ren;
  logic [7:0]   ctx_addr;
  logic [47:0]  ctx_din;
  logic [47:0]  ctx_dout;
  logic         hbm_men;
  logic         hbm_wen;
  logic         hbm_ren;
  logic [7:0]   hbm_addr;
  logic [15:0]  hbm_din;
  logic [15:0]  hbm_dout;

  edch_sic_front #(.NUM_TAPS(NUM_TAPS)) u_front (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .llr_valid      (llr_valid),
    .llr_first      (llr_first),
    .llr_data       (llr_data),
    .llr_ready      (llr_ready),
    .hb_valid       (hb_valid),
    .hb_first       (hb_first),
    .hb_data        (hb_data),
    .hb_ready       (hb_ready),
    .est_valid      (est_valid),
    .est_first      (est_first),
    .est_data       (est_data),
    .est_ready      (est_ready),
    .stat_aligned   (stat_aligned),
    .stat_late      (stat_late),
    .stat_ring_err  (stat_ring_err),
    .stat_pkt_err   (stat_pkt_err),
    .tb_aligned     (tb_aligned),
    .tb_period_start(tb_period_start),
    .tb_fill_tag    (tb_fill_tag),
    .tb_fill_fs     (tb_fill_fs),
    .tb_realign     (tb_realign),
    .tb_closing     (tb_closing),
    .tb_near_end    (tb_near_end),
    .tb_last_slot   (tb_last_slot),
    .tb_end_window  (tb_end_window),
    .usr_active     (usr_active),
    .usr_d          (usr_d),
    .usr_restart    (usr_restart),
    .stg_we         (stg_we),
    .stg_addr       (stg_addr),
    .stg_wdata      (stg_wdata),
    .stg_done       (stg_done),
    .stg_user       (stg_user),
    .stg_clear      (stg_clear),
    .stg_clear_user (stg_clear_user),
    .stg_fill_flags (stg_fill_flags),
    .ctxb_req       (ctxb_req),
    .ctxb_we        (ctxb_we),
    .ctxb_addr      (ctxb_addr),
    .ctxb_wdata     (ctxb_wdata),
    .ctxb_gnt       (ctxb_gnt),
    .ctxb_rvalid    (ctxb_rvalid),
    .ctxb_rdata     (ctxb_rdata),
    .ctxb_lock      (ctxb_lock),
    .ctxb_lock_user (ctxb_lock_user),
    .cmt_busy       (cmt_busy),
    .cmt_user       (cmt_user),
    .run_late       (run_late),
    .ring_err       (ring_err),
    .ctx_men        (ctx_men),
    .ctx_wen        (ctx_wen),
    .ctx_ren        (ctx_ren),
    .ctx_addr       (ctx_addr),
    .ctx_din        (ctx_din),
    .ctx_dout       (ctx_dout),
    .hbm_men        (hbm_men),
    .hbm_wen        (hbm_wen),
    .hbm_ren        (hbm_ren),
    .hbm_addr       (hbm_addr),
    .hbm_din        (hbm_din),
    .hbm_dout       (hbm_dout)
  );

  edch_sic_ram_ctx u_context (
    .clk (clk),
    .men (ctx_men),
    .wen (ctx_wen),
    .ren (ctx_ren),
    .addr(ctx_addr),
    .din (ctx_din),
    .dout(ctx_dout)
  );

  edch_sic_ram_hb u_hard_bits (
    .clk (clk),
    .men (hbm_men),
    .wen (hbm_wen),
    .ren (hbm_ren),
    .addr(hbm_addr),
    .din (hbm_din),
    .dout(hbm_dout)
  );

  // sample input
  logic        smp_out_valid;
  logic        smp_out_ant;
  logic        smp_out_sync;
  logic [31:0] smp_out_data;
  logic        smp_out_ready;
  logic        smp_overflow;
  logic        smp_write;
  logic [9:0]  smp_pos;

  edch_sic_smp_input u_smp_input (
    .clk_smp  (clk_smp),
    .rst_smp_n(rst_smp_n),
    .clk      (clk),
    .rst_n    (rst_core_n),
    .scan_en  (scan_en),
    .smp_valid(smp_valid),
    .smp_ant  (smp_ant),
    .smp_sync (smp_sync),
    .smp_data (smp_data),
    .out_valid(smp_out_valid),
    .out_ant  (smp_out_ant),
    .out_sync (smp_out_sync),
    .out_data (smp_out_data),
    .out_ready(smp_out_ready),
    .overflow (smp_overflow)
  );

  // scheduler
  logic       run_start;
  logic       run_stop;
  logic       run_valid;
  logic [3:0] run_user;
  logic [9:0] run_fs;
  logic       run_buf;
  logic [9:0] run_pos;
  logic       next_valid;
  logic [3:0] next_user;
  logic [9:0] next_d;
  logic [9:0] next_fs;
  logic       next_buf;
  logic       stream_en;
  logic [2:0] stream_slot;

  edch_sic_scheduler u_scheduler (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .smp_take       (smp_out_valid && smp_out_ready),
    .smp_ant        (smp_out_ant),
    .smp_sync       (smp_out_sync),
    .overflow       (smp_overflow),
    .smp_write      (smp_write),
    .smp_pos        (smp_pos),
    .usr_active     (usr_active),
    .usr_d          (usr_d),
    .tb_aligned     (tb_aligned),
    .tb_period_start(tb_period_start),
    .tb_fill_tag    (tb_fill_tag),
    .tb_fill_fs     (tb_fill_fs),
    .tb_fill_buf    (tb_fill_buf),
    .tb_realign     (tb_realign),
    .tb_closing     (tb_closing),
    .tb_near_end    (tb_near_end),
    .tb_last_slot   (tb_last_slot),
    .tb_end_window  (tb_end_window),
    .ring_err       (ring_err),
    .run_start      (run_start),
    .run_stop       (run_stop),
    .run_valid      (run_valid),
    .run_user       (run_user),
    .run_fs         (run_fs),
    .run_buf        (run_buf),
    .run_pos        (run_pos),
    .next_valid     (next_valid),
    .next_user      (next_user),
    .next_d         (next_d),
    .next_fs        (next_fs),
    .next_buf       (next_buf),
    .stream_en      (stream_en),
    .stream_slot    (stream_slot)
  );

  // staging buffers
  logic        stage0_men;
  logic        stage0_wen;
  logic        stage0_ren;
  logic [8:0]  stage0_addr;
  logic [31:0] stage0_din;
  logic [31:0] stage0_dout;
  logic        stage1_men;
  logic        stage1_wen;
  logic        stage1_ren;
  logic [8:0]  stage1_addr;
  logic [31:0] stage1_din;
  logic [31:0] stage1_dout;

  edch_sic_stage_ctrl u_stage_ctrl (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .tb_period_start(tb_period_start),
    .tb_fill_buf    (tb_fill_buf),
    .tb_realign     (tb_realign),
    .stg_we         (stg_we),
    .stg_addr       (stg_addr),
    .stg_wdata      (stg_wdata),
    .stg_done       (stg_done),
    .stg_user       (stg_user),
    .stg_clear      (stg_clear),
    .stg_clear_user (stg_clear_user),
    .stgr_req       (stgr_req),
    .stgr_addr      (stgr_addr),
    .stgr_rdata     (stgr_rdata),
    .stg_flags      (stg_flags),
    .stg_fill_flags (stg_fill_flags),
    .ram0_men       (stage0_men),
    .ram0_wen       (stage0_wen),
    .ram0_ren       (stage0_ren),
    .ram0_addr      (stage0_addr),
    .ram0_din       (stage0_din),
    .ram0_dout      (stage0_dout),
    .ram1_men       (stage1_men),
    .ram1_wen       (stage1_wen),
    .ram1_ren       (stage1_ren),
    .ram1_addr      (stage1_addr),
    .ram1_din       (stage1_din),
    .ram1_dout      (stage1_dout)
  );

  edch_sic_ram_stage u_stage_0 (
    .clk (clk),
    .men (stage0_men),
    .wen (stage0_wen),
    .ren (stage0_ren),
    .addr(stage0_addr),
    .din (stage0_din),
    .dout(stage0_dout)
  );

  edch_sic_ram_stage u_stage_1 (
    .clk (clk),
    .men (stage1_men),
    .wen (stage1_wen),
    .ren (stage1_ren),
    .addr(stage1_addr),
    .din (stage1_din),
    .dout(stage1_dout)
  );

  // chip side
  logic [14:0]         chip_i;
  logic [14:0]         chip_q;
  logic                chip_shift;
  logic                chip_first;
  logic                chip_copy;
  logic                chip_contrib;
  logic                chip_tail;
  logic [47:0]         coef_data;
  logic                coef_delay_load;
  logic [NUM_TAPS-1:0] coef_tap_load;
  logic                contrib_valid;
  logic [31:0]         contrib_a0;
  logic [31:0]         contrib_a1;
  logic [7:0]          chip_skip;

  edch_sic_spreader #(.NUM_TAPS(NUM_TAPS)) u_spreader (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .run_start      (run_start),
    .run_stop       (run_stop),
    .run_valid      (run_valid),
    .run_user       (run_user),
    .run_fs         (run_fs),
    .run_buf        (run_buf),
    .next_valid     (next_valid),
    .next_user      (next_user),
    .next_d         (next_d),
    .next_fs        (next_fs),
    .next_buf       (next_buf),
    .run_late       (run_late),
    .stg_flags      (stg_flags),
    .stgr_req       (stgr_req),
    .stgr_addr      (stgr_addr),
    .stgr_rdata     (stgr_rdata),
    .usr_restart    (usr_restart),
    .ctxb_req       (ctxb_req),
    .ctxb_we        (ctxb_we),
    .ctxb_addr      (ctxb_addr),
    .ctxb_wdata     (ctxb_wdata),
    .ctxb_gnt       (ctxb_gnt),
    .ctxb_rvalid    (ctxb_rvalid),
    .ctxb_rdata     (ctxb_rdata),
    .ctxb_lock      (ctxb_lock),
    .ctxb_lock_user (ctxb_lock_user),
    .cmt_busy       (cmt_busy),
    .cmt_user       (cmt_user),
    .chip_i         (chip_i),
    .chip_q         (chip_q),
    .chip_shift     (chip_shift),
    .chip_first     (chip_first),
    .chip_copy      (chip_copy),
    .chip_contrib   (chip_contrib),
    .chip_tail      (chip_tail),
    .chip_skip      (chip_skip),
    .coef_data      (coef_data),
    .coef_delay_load(coef_delay_load),
    .coef_tap_load  (coef_tap_load)
  );

  edch_sic_combiner #(.NUM_TAPS(NUM_TAPS)) u_combiner (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .run_stop       (run_stop),
    .chip_i         (chip_i),
    .chip_q         (chip_q),
    .chip_shift     (chip_shift),
    .chip_first     (chip_first),
    .chip_copy      (chip_copy),
    .chip_contrib   (chip_contrib),
    .chip_tail      (chip_tail),
    .chip_skip      (chip_skip),
    .coef_data      (coef_data),
    .coef_delay_load(coef_delay_load),
    .coef_tap_load  (coef_tap_load),
    .contrib_valid  (contrib_valid),
    .contrib_a0     (contrib_a0),
    .contrib_a1     (contrib_a1)
  );

  // residual ring
  logic        even_read_en;
  logic [8:0]  even_read_addr;
  logic        odd_read_en;
  logic [8:0]  odd_read_addr;
  logic [31:0] ant0_even_rdata;
  logic [31:0] ant0_odd_rdata;
  logic [31:0] ant1_even_rdata;
  logic [31:0] ant1_odd_rdata;
  logic        ant0_even_write_en;
  logic        ant0_odd_write_en;
  logic        ant1_even_write_en;
  logic        ant1_odd_write_en;
  logic [8:0]  even_write_addr;
  logic [8:0]  odd_write_addr;
  logic [31:0] ant0_even_wdata;
  logic [31:0] ant0_odd_wdata;
  logic [31:0] ant1_even_wdata;
  logic [31:0] ant1_odd_wdata;

  edch_sic_residual u_residual (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .run_start         (run_start),
    .run_stop          (run_stop),
    .run_valid         (run_valid),
    .run_user          (run_user),
    .run_buf           (run_buf),
    .run_pos           (run_pos),
    .stg_flags         (stg_flags),
    .contrib_valid     (contrib_valid),
    .contrib_a0        (contrib_a0),
    .contrib_a1        (contrib_a1),
    .tb_period_start   (tb_period_start),
    .stream_en         (stream_en),
    .stream_slot       (stream_slot),
    .smp_valid         (smp_out_valid),
    .smp_ant           (smp_out_ant),
    .smp_data          (smp_out_data),
    .smp_write         (smp_write),
    .smp_pos           (smp_pos),
    .smp_ready         (smp_out_ready),
    .res_valid         (res_valid),
    .res_ant           (res_ant),
    .res_sync          (res_sync),
    .res_data          (res_data),
    .even_read_en      (even_read_en),
    .even_read_addr    (even_read_addr),
    .odd_read_en       (odd_read_en),
    .odd_read_addr     (odd_read_addr),
    .ant0_even_rdata   (ant0_even_rdata),
    .ant0_odd_rdata    (ant0_odd_rdata),
    .ant1_even_rdata   (ant1_even_rdata),
    .ant1_odd_rdata    (ant1_odd_rdata),
    .ant0_even_write_en(ant0_even_write_en),
    .ant0_odd_write_en (ant0_odd_write_en),
    .ant1_even_write_en(ant1_even_write_en),
    .ant1_odd_write_en (ant1_odd_write_en),
    .even_write_addr   (even_write_addr),
    .odd_write_addr    (odd_write_addr),
    .ant0_even_wdata   (ant0_even_wdata),
    .ant0_odd_wdata    (ant0_odd_wdata),
    .ant1_even_wdata   (ant1_even_wdata),
    .ant1_odd_wdata    (ant1_odd_wdata)
  );

  edch_sic_ram_res u_res_a0_even (
    .clk   (clk),
    .a_men (even_read_en),
    .a_ren (even_read_en),
    .a_addr(even_read_addr),
    .a_dout(ant0_even_rdata),
    .b_men (ant0_even_write_en),
    .b_wen (ant0_even_write_en),
    .b_addr(even_write_addr),
    .b_din (ant0_even_wdata)
  );

  edch_sic_ram_res u_res_a0_odd (
    .clk   (clk),
    .a_men (odd_read_en),
    .a_ren (odd_read_en),
    .a_addr(odd_read_addr),
    .a_dout(ant0_odd_rdata),
    .b_men (ant0_odd_write_en),
    .b_wen (ant0_odd_write_en),
    .b_addr(odd_write_addr),
    .b_din (ant0_odd_wdata)
  );

  edch_sic_ram_res u_res_a1_even (
    .clk   (clk),
    .a_men (even_read_en),
    .a_ren (even_read_en),
    .a_addr(even_read_addr),
    .a_dout(ant1_even_rdata),
    .b_men (ant1_even_write_en),
    .b_wen (ant1_even_write_en),
    .b_addr(even_write_addr),
    .b_din (ant1_even_wdata)
  );

  edch_sic_ram_res u_res_a1_odd (
    .clk   (clk),
    .a_men (odd_read_en),
    .a_ren (odd_read_en),
    .a_addr(odd_read_addr),
    .a_dout(ant1_odd_rdata),
    .b_men (ant1_odd_write_en),
    .b_wen (ant1_odd_write_en),
    .b_addr(odd_write_addr),
    .b_din (ant1_odd_wdata)
  );

endmodule
