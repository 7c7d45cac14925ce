`timescale 1ns / 1ps

module edch_sic_tb;

  localparam int SMP_MAX = 262144;
  localparam int EST_MAX = 4096;
  localparam int LLR_MAX = 32768;
  localparam int HB_MAX = 4096;
  localparam int RST_MAX = 64;
  localparam int CHK_MAX = 512;
  localparam int RES_MAX = 262144;
  localparam int SEG_MAX = 1024;
  localparam int CFG_MAX = 16;
  localparam int FAST_MAX = 16;

  // ports
  logic        clk = 1'b0;
  logic        clk_smp = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;
  logic        llr_valid = 1'b0;
  logic        llr_first = 1'b0;
  logic [31:0] llr_data = 32'd0;
  logic        llr_ready;
  logic        hb_valid = 1'b0;
  logic        hb_first = 1'b0;
  logic [31:0] hb_data = 32'd0;
  logic        hb_ready;
  logic        est_valid = 1'b0;
  logic        est_first = 1'b0;
  logic [31:0] est_data = 32'd0;
  logic        est_ready;
  logic        stat_aligned;
  logic        stat_late;
  logic        stat_ring_err;
  logic        stat_pkt_err;
  logic        smp_valid = 1'b0;
  logic        smp_ant = 1'b0;
  logic        smp_sync = 1'b0;
  logic [31:0] smp_data = 32'd0;
  logic        res_valid;
  logic        res_ant;
  logic        res_sync;
  logic [31:0] res_data;

  edch_sic dut (
    .clk          (clk),
    .clk_smp      (clk_smp),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .llr_valid    (llr_valid),
    .llr_first    (llr_first),
    .llr_data     (llr_data),
    .llr_ready    (llr_ready),
    .hb_valid     (hb_valid),
    .hb_first     (hb_first),
    .hb_data      (hb_data),
    .hb_ready     (hb_ready),
    .est_valid    (est_valid),
    .est_first    (est_first),
    .est_data     (est_data),
    .est_ready    (est_ready),
    .stat_aligned (stat_aligned),
    .stat_late    (stat_late),
    .stat_ring_err(stat_ring_err),
    .stat_pkt_err (stat_pkt_err),
    .smp_valid    (smp_valid),
    .smp_ant      (smp_ant),
    .smp_sync     (smp_sync),
    .smp_data     (smp_data),
    .res_valid    (res_valid),
    .res_ant      (res_ant),
    .res_sync     (res_sync),
    .res_data     (res_data)
  );

  // test vectors
  logic [31:0] cfg [0:CFG_MAX-1];
  logic [49:0] smp_mem [0:SMP_MAX-1];
  logic [83:0] est_mem [0:EST_MAX-1];
  logic [83:0] llr_mem [0:LLR_MAX-1];
  logic [83:0] hb_mem [0:HB_MAX-1];
  logic [63:0] rst_mem [0:RST_MAX-1];
  logic [31:0] chk_mem [0:CHK_MAX-1];
  logic [33:0] res_mem [0:RES_MAX-1];
  logic [51:0] seg_mem [0:SEG_MAX-1];
  logic [63:0] fast_mem [0:FAST_MAX-1];

  string test = "workload";
  bit trace = 1'b0;
  string dir;
  real period_ns = 8.68;
  real unit_ns = 8.68 / 16.0;
  bit loaded = 1'b0;

  int n_smp = 0;
  int n_est = 0;
  int n_llr = 0;
  int n_hb = 0;
  int n_rst = 0;
  int n_chk = 0;
  int n_res = 0;
  int n_seg = 0;
  int end_cycle = 0;
  int noisy_reset = 0;
  int fig_first = 0;
  int fig_count = 0;
  int fig_users = 0;
  int n_fast = 0;

  bit failed = 1'b0;

  // $finish ends the run only after the current time step
  task automatic fail(input string text);
    if (!failed) $display("BENCH FAIL %s", text);
    failed = 1'b1;
    $finish;
  endtask

  task automatic load();
    for (int i = 0; i < CFG_MAX; i++) cfg[i] = 32'd0;
    $readmemh({dir, "cfg.hex"}, cfg);
    n_smp = cfg[0];
    n_est = cfg[1];
    n_llr = cfg[2];
    n_hb = cfg[3];
    n_rst = cfg[4];
    n_chk = cfg[5];
    n_res = cfg[6];
    n_seg = cfg[7];
    end_cycle = cfg[8];
    noisy_reset = cfg[9];
    fig_first = cfg[10];
    fig_count = cfg[11];
    fig_users = cfg[12];
    n_fast = cfg[13];
    if (end_cycle == 0) fail({"no test vectors in ", dir});
    if (n_smp > SMP_MAX || n_est > EST_MAX || n_llr > LLR_MAX || n_hb > HB_MAX
        || n_rst > RST_MAX || n_chk > CHK_MAX || n_res > RES_MAX || n_seg > SEG_MAX
        || n_fast > FAST_MAX)
      fail("test vectors exceed the bench memories");
    if (n_rst == 0) fail("test has no reset");
    if (n_smp > 0) $readmemh({dir, "smp.hex"}, smp_mem);
    if (n_est > 0) $readmemh({dir, "est.hex"}, est_mem);
    if (n_llr > 0) $readmemh({dir, "llr.hex"}, llr_mem);
    if (n_hb > 0) $readmemh({dir, "hb.hex"}, hb_mem);
    $readmemh({dir, "rst.hex"}, rst_mem);
    if (n_chk > 0) $readmemh({dir, "chk.hex"}, chk_mem);
    if (n_res > 0) $readmemh({dir, "res.hex"}, res_mem);
    if (n_seg > 0) $readmemh({dir, "seg.hex"}, seg_mem);
    if (n_fast > 0) $readmemh({dir, "fast.hex"}, fast_mem);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    unit_ns = period_ns / 16.0;
    dir = {"tb/vectors/", test, "/"};
    load();
    if (n_smp > 0) smp_next = int'(smp_mem[0][49:34]);
    $display("test %s: %0d samples, %0d est, %0d llr, %0d hb words, %0d resets, %0d checks, %0d residual words",
             test, n_smp, n_est, n_llr, n_hb, n_rst, n_chk, n_res);
    loaded = 1'b1;
  end

  // clocks: clk_smp is exactly 3.75 clk periods, offset from clk's edges
  initial begin
    wait (loaded);
    forever begin
      #(8.0 * unit_ns);
      clk = ~clk;
    end
  end

  // a test may run stretches of clk_smp edges faster, to fill the sample FIFO
  initial begin
    int edges;
    int stretch;
    real half;
    wait (loaded);
    #(3.0 * unit_ns);
    edges = 0;
    stretch = 0;
    forever begin
      half = 30.0;
      if (stretch < n_fast && edges >= int'(fast_mem[stretch][63:32]) + int'(fast_mem[stretch][31:16]))
        stretch++;
      if (stretch < n_fast && edges >= int'(fast_mem[stretch][63:32]))
        half = real'(fast_mem[stretch][15:0]);
      clk_smp = 1'b1;
      #(half * unit_ns);
      clk_smp = 1'b0;
      #(half * unit_ns);
      edges++;
    end
  end

  // resets, in sixteenths of a clk period
  bit armed = 1'b0;
  bit released = 1'b0;

  initial begin
    longint now_units;
    longint start_units;
    longint length_units;
    wait (loaded);
    now_units = 0;
    for (int i = 0; i < n_rst; i++) begin
      start_units = longint'(rst_mem[i][63:32]);
      length_units = longint'(rst_mem[i][31:0]);
      if (start_units < now_units) fail("resets out of order");
      #(real'(start_units - now_units) * unit_ns);
      rst_n = 1'b0;
      armed = 1'b1;
      #(real'(length_units) * unit_ns);
      rst_n = 1'b1;
      released = 1'b1;
      now_units = start_units + length_units;
    end
  end

  // watchdog
  initial begin
    wait (loaded);
    #(real'(end_cycle + 4 * 1920) * period_ns);
    fail($sformatf("watchdog: run did not end by cycle %0d", end_cycle + 4 * 1920));
  end

  // sample stream
  int smp_edge = 0;
  int smp_idx = 0;
  int smp_next = 0;

  always @(posedge clk_smp) begin
    bit due;
    due = smp_idx < n_smp && smp_edge + 1 == smp_next;
    if (armed && !released && noisy_reset != 0) begin
      smp_valid <= 1'($urandom);
      smp_ant <= 1'($urandom);
      smp_sync <= 1'($urandom);
      smp_data <= $urandom;
    end else if (due) begin
      smp_valid <= 1'b1;
      smp_ant <= smp_mem[smp_idx][33];
      smp_sync <= smp_mem[smp_idx][32];
      smp_data <= smp_mem[smp_idx][31:0];
    end else begin
      smp_valid <= 1'b0;
      smp_ant <= 1'b0;
      smp_sync <= 1'b0;
      smp_data <= 32'd0;
    end
    if (due) begin
      smp_idx <= smp_idx + 1;
      if (smp_idx + 1 < n_smp) smp_next <= smp_next + int'(smp_mem[smp_idx + 1][49:34]);
    end
    smp_edge <= smp_edge + 1;
  end

  // packet streams and checks, all on clk
  int cycle = 0;
  int est_idx = 0;
  int llr_idx = 0;
  int hb_idx = 0;
  int chk_idx = 0;
  int res_idx = 0;
  int seg_idx = 0;
  int seg_word = 0;
  int seg_start = 0;
  int last_sync = -1;
  int fig_start = -1;
  int quiet = 0;
  int reset_edges = 0;
  int misses = 0;
  logic [3:0] trace_flags = 4'd0;

  function automatic string flags_text(input logic [3:0] f);
    return $sformatf("aligned %0d late %0d ring_err %0d pkt_err %0d", f[0], f[1], f[2], f[3]);
  endfunction

  task automatic check_stream(input string name, input int idx, input int count,
                              input logic [83:0] word);
    int deadline;
    deadline = int'(word[59:36]);
    if (idx < count && deadline != 0 && cycle > deadline)
      fail($sformatf("cycle %0d: %s word %0d (offered from cycle %0d) not taken by cycle %0d",
                     cycle, name, idx, int'(word[83:60]), deadline));
  endtask

  always @(posedge clk) begin
    logic [3:0] flags;
    logic [33:0] expect_word;
    logic [51:0] seg_entry;
    int due;

    // from a random start the first reset may act only at an edge
    if (armed && !rst_n) begin
      quiet = 0;
      reset_edges = reset_edges + 1;
    end

    if (armed && !failed && reset_edges > 2) begin
      // reset behaviour
      if (quiet < 2) begin
        if (llr_ready || hb_ready || est_ready || res_valid)
          fail($sformatf("cycle %0d: ready or res_valid high in reset (llr %0d hb %0d est %0d res %0d)",
                         cycle, llr_ready, hb_ready, est_ready, res_valid));
        if (rst_n) quiet = quiet + 1;
      end else begin
        if ($isunknown({llr_ready, hb_ready, est_ready, res_valid, stat_aligned, stat_late,
                        stat_ring_err, stat_pkt_err}))
          fail($sformatf("cycle %0d: unknown value on a control output", cycle));
        if (res_valid && $isunknown({res_ant, res_sync, res_data}))
          fail($sformatf("cycle %0d: unknown value on the residual port", cycle));
      end

      // transfers at this edge
      if (trace && {stat_pkt_err, stat_ring_err, stat_late, stat_aligned} != trace_flags)
        $display("FLAGS %0d %s", cycle, flags_text({stat_pkt_err, stat_ring_err, stat_late,
                                                     stat_aligned}));
      trace_flags = {stat_pkt_err, stat_ring_err, stat_late, stat_aligned};
      if (trace && est_valid && est_ready) $display("EST %0d %0d %08h", cycle, est_idx, est_data);
      if (trace && llr_valid && llr_ready) $display("LLR %0d %0d %08h", cycle, llr_idx, llr_data);
      if (trace && hb_valid && hb_ready) $display("HB %0d %0d %08h", cycle, hb_idx, hb_data);
      if (est_valid && est_ready) est_idx = est_idx + 1;
      if (llr_valid && llr_ready) llr_idx = llr_idx + 1;
      if (hb_valid && hb_ready) hb_idx = hb_idx + 1;
      if (est_idx < n_est) check_stream("est", est_idx, n_est, est_mem[est_idx]);
      if (llr_idx < n_llr) check_stream("llr", llr_idx, n_llr, llr_mem[llr_idx]);
      if (hb_idx < n_hb) check_stream("hb", hb_idx, n_hb, hb_mem[hb_idx]);

      // status checkpoints
      if (chk_idx < n_chk && cycle == int'(chk_mem[chk_idx][31:8])) begin
        flags = {stat_pkt_err, stat_ring_err, stat_late, stat_aligned};
        if ((flags & chk_mem[chk_idx][7:4]) != (chk_mem[chk_idx][3:0] & chk_mem[chk_idx][7:4]))
          fail($sformatf("cycle %0d: checkpoint %0d expected %s, got %s (mask %b)", cycle,
                         chk_idx, flags_text(chk_mem[chk_idx][3:0]), flags_text(flags),
                         chk_mem[chk_idx][7:4]));
        chk_idx = chk_idx + 1;
      end

      // residual stream
      if (res_valid) begin
        if (res_idx >= n_res)
          fail($sformatf("cycle %0d: residual word beyond the %0d expected (ant %0d sync %0d data %08h)",
                         cycle, n_res, res_ant, res_sync, res_data));
        expect_word = res_mem[res_idx];
        if (trace)
          $display("RES %0d %0d %0d %0d %08h %08h", cycle, res_idx, res_ant, res_sync, res_data,
                   expect_word[31:0]);
        // a traced run goes on past wrong data, to show the whole picture
        if ({res_ant, res_sync, res_data} != expect_word && trace && res_sync == expect_word[32])
          misses = misses + 1;
        else if ({res_ant, res_sync, res_data} != expect_word)
          fail($sformatf("cycle %0d: residual word %0d (segment %0d word %0d) expected ant %0d sync %0d data %08h, got ant %0d sync %0d data %08h",
                         cycle, res_idx, seg_idx, seg_word, expect_word[33], expect_word[32],
                         expect_word[31:0], res_ant, res_sync, res_data));
        if (res_sync) begin
          seg_entry = seg_mem[seg_idx];
          if (cycle < int'(seg_entry[47:24]) || cycle > int'(seg_entry[23:0]))
            fail($sformatf("cycle %0d: segment %0d starts outside its period (%0d to %0d)",
                           cycle, seg_idx, int'(seg_entry[47:24]), int'(seg_entry[23:0])));
          if (seg_entry[48] && last_sync >= 0 && cycle != last_sync + 1920)
            fail($sformatf("cycle %0d: segment %0d starts %0d cycles after the one before, not 1920",
                           cycle, seg_idx, cycle - last_sync));
          if (seg_idx == fig_first) fig_start = cycle;
          if (fig_count > 0 && seg_idx == fig_first + fig_count && fig_start >= 0)
            $display("FIGURE user_samples_per_kcycle %0d",
                     (longint'(fig_count) * fig_users * 128 * 1000) / (cycle - fig_start));
          seg_start = cycle;
          last_sync = cycle;
          seg_word = 0;
        end else begin
          due = seg_start + 15 * (seg_word >> 1) + 7 * (seg_word & 1);
          if (cycle != due)
            fail($sformatf("cycle %0d: residual word %0d of segment %0d due in cycle %0d",
                           cycle, seg_word, seg_idx, due));
        end
        res_idx = res_idx + 1;
        seg_word = seg_word + 1;
        if (seg_word == 256) begin
          seg_idx = seg_idx + 1;
          seg_word = 0;
        end
      end

      // missing residual words
      if (res_idx < n_res && seg_word > 0) begin
        due = seg_start + 15 * (seg_word >> 1) + 7 * (seg_word & 1);
        if (cycle >= due)
          fail($sformatf("cycle %0d: residual word %0d of segment %0d missing (due in cycle %0d)",
                         cycle, seg_word, seg_idx, due));
      end
      if (res_idx < n_res && seg_word == 0 && seg_idx < n_seg && cycle >= int'(seg_mem[seg_idx][23:0]))
        fail($sformatf("cycle %0d: segment %0d missing (expected by cycle %0d)", cycle, seg_idx,
                       int'(seg_mem[seg_idx][23:0])));

      // end of the run
      if (cycle >= end_cycle && res_idx == n_res) begin
        if (misses > 0) fail($sformatf("%0d residual words wrong", misses));
        if (chk_idx != n_chk) fail($sformatf("only %0d of %0d checkpoints reached", chk_idx, n_chk));
        if (est_idx != n_est || llr_idx != n_llr || hb_idx != n_hb)
          fail($sformatf("stream words left over: est %0d of %0d, llr %0d of %0d, hb %0d of %0d",
                         est_idx, n_est, llr_idx, n_llr, hb_idx, n_hb));
        if (!failed) begin
          $display("%0d residual words, %0d checkpoints, %0d cycles", n_res, n_chk, cycle);
          $display("BENCH PASS");
        end
        $finish;
      end
    end

    // words offered from the next edge on
    if (armed && !released && noisy_reset != 0) begin
      est_valid <= 1'($urandom);
      est_first <= 1'($urandom);
      est_data <= $urandom;
      llr_valid <= 1'($urandom);
      llr_first <= 1'($urandom);
      llr_data <= $urandom;
      hb_valid <= 1'($urandom);
      hb_first <= 1'($urandom);
      hb_data <= $urandom;
    end else begin
      if (est_idx < n_est && int'(est_mem[est_idx][83:60]) <= cycle + 1) begin
        est_valid <= 1'b1;
        est_first <= est_mem[est_idx][32];
        est_data <= est_mem[est_idx][31:0];
      end else begin
        est_valid <= 1'b0;
        est_first <= 1'b0;
        est_data <= 32'd0;
      end
      if (llr_idx < n_llr && int'(llr_mem[llr_idx][83:60]) <= cycle + 1) begin
        llr_valid <= 1'b1;
        llr_first <= llr_mem[llr_idx][32];
        llr_data <= llr_mem[llr_idx][31:0];
      end else begin
        llr_valid <= 1'b0;
        llr_first <= 1'b0;
        llr_data <= 32'd0;
      end
      if (hb_idx < n_hb && int'(hb_mem[hb_idx][83:60]) <= cycle + 1) begin
        hb_valid <= 1'b1;
        hb_first <= hb_mem[hb_idx][32];
        hb_data <= hb_mem[hb_idx][31:0];
      end else begin
        hb_valid <= 1'b0;
        hb_first <= 1'b0;
        hb_data <= 32'd0;
      end
    end
    cycle = cycle + 1;
  end

endmodule
