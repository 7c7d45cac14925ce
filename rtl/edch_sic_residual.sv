module edch_sic_residual (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        run_start,
  input  logic        run_stop,
  input  logic        run_valid,
  input  logic [3:0]  run_user,
  input  logic        run_buf,
  input  logic [9:0]  run_pos,
  input  logic [14:0] stg_flags,

  input  logic        contrib_valid,
  input  logic [31:0] contrib_a0,
  input  logic [31:0] contrib_a1,

  input  logic        tb_period_start,
  input  logic        stream_en,
  input  logic [2:0]  stream_slot,

  input  logic        smp_valid,
  input  logic        smp_ant,
  input  logic [31:0] smp_data,
  input  logic        smp_write,
  input  logic [9:0]  smp_pos,
  output logic        smp_ready,

  output logic        res_valid,
  output logic        res_ant,
  output logic        res_sync,
  output logic [31:0] res_data,

  output logic        even_read_en,
  output logic [8:0]  even_read_addr,
  output logic        odd_read_en,
  output logic [8:0]  odd_read_addr,
  input  logic [31:0] ant0_even_rdata,
  input  logic [31:0] ant0_odd_rdata,
  input  logic [31:0] ant1_even_rdata,
  input  logic [31:0] ant1_odd_rdata,

  output logic        ant0_even_write_en,
  output logic        ant0_odd_write_en,
  output logic        ant1_even_write_en,
  output logic        ant1_odd_write_en,
  output logic [8:0]  even_write_addr,
  output logic [8:0]  odd_write_addr,
  output logic [31:0] ant0_even_wdata,
  output logic [31:0] ant0_odd_wdata,
  output logic [31:0] ant1_even_wdata,
  output logic [31:0] ant1_odd_wdata
);

  localparam logic [3:0] READ_DELAY = 4'd12;

  function automatic logic [15:0] sub_sat(input logic [15:0] r, input logic [15:0] c);
    logic [16:0] d;
    d = {r[15], r} - {c[15], c};
    if (d[16] != d[15]) begin
      return d[16] ? 16'h8000 : 16'h7fff;
    end
    return d[15:0];
  endfunction

  // run read sequence: sample n is read 14 + n cycles after run_start
  logic       run_armed;
  logic       run_armed_buf;
  logic [9:0] run_armed_pos;
  logic [3:0] start_count;
  logic       seq_on;
  logic [6:0] seq_index;
  logic [9:0] seq_base;
  logic       seq_buf;
  logic       seq_load;
  logic [9:0] seq_pos;

  logic [15:0] staged_of;

  assign staged_of = {1'b0, stg_flags};
  assign seq_load = (start_count == 4'd1);
  assign seq_pos = seq_base + {3'd0, seq_index};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_armed   <= 1'b0;
      start_count <= '0;
      seq_on      <= 1'b0;
    end else if (run_stop) begin
      run_armed   <= 1'b0;
      start_count <= '0;
      seq_on      <= 1'b0;
    end else begin
      if (run_start) begin
        run_armed   <= run_valid && staged_of[run_user];
        start_count <= READ_DELAY;
      end else if (start_count != 4'd0) begin
        start_count <= start_count - 4'd1;
      end
      if (seq_load) begin
        seq_on <= run_armed;
      end else if (seq_index == 7'd127) begin
        seq_on <= 1'b0;
      end
    end
  end

  // run pipeline: address stage, macro cycle, data out, subtract
  logic       pipe1_run;
  logic       pipe2_run;
  logic       pipe3_run;
  logic       pipe1_par;
  logic       pipe2_par;
  logic       pipe3_par;
  logic [8:0] pipe1_addr;
  logic [8:0] pipe2_addr;
  logic [8:0] pipe3_addr;
  logic       pipe1_buf;
  logic       pipe2_buf;
  logic       pipe3_buf;
  logic       run_clk;
  logic       run_busy;
  logic       run_write;

  assign run_busy = run_start || seq_load || seq_on || pipe1_run || pipe2_run;

  edch_sic_clock_gate u_gate_run (
    .clk      (clk),
    .enable   (run_busy),
    .scan_en  (scan_en),
    .gated_clk(run_clk)
  );

  always_ff @(posedge run_clk) begin
    if (run_start) begin
      run_armed_pos <= run_pos;
      run_armed_buf <= run_buf;
    end
    if (seq_load) begin
      seq_base  <= run_armed_pos;
      seq_buf   <= run_armed_buf;
      seq_index <= '0;
    end else begin
      seq_index <= seq_index + 7'd1;
    end
    pipe1_par  <= seq_pos[0];
    pipe1_addr <= seq_pos[9:1];
    pipe1_buf  <= seq_buf;
    pipe2_par  <= pipe1_par;
    pipe2_addr <= pipe1_addr;
    pipe2_buf  <= pipe1_buf;
    pipe3_par  <= pipe2_par;
    pipe3_addr <= pipe2_addr;
    pipe3_buf  <= pipe2_buf;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe1_run <= 1'b0;
      pipe2_run <= 1'b0;
      pipe3_run <= 1'b0;
    end else begin
      pipe1_run <= seq_on && !run_stop;
      pipe2_run <= pipe1_run;
      pipe3_run <= pipe2_run;
    end
  end

  // runs of one period never overlap a pending write, because they are ordered by decreasing d
  logic pending1;
  logic pending2;
  logic pending3;

  assign pending1 = pipe1_run && pipe1_par == seq_pos[0] && pipe1_addr == seq_pos[9:1];
  assign pending2 = pipe2_run && pipe2_par == seq_pos[0] && pipe2_addr == seq_pos[9:1];
  assign pending3 = pipe3_run && pipe3_par == seq_pos[0] && pipe3_addr == seq_pos[9:1];

  always_ff @(posedge clk) begin
    if (seq_on) begin
      assert (!(pending1 && pipe1_buf == seq_buf))
        else $error("run read of bank %0d address %0d with a write pending", seq_pos[0], seq_pos[9:1]);
      assert (!(pending2 && pipe2_buf == seq_buf))
        else $error("run read of bank %0d address %0d with a write pending", seq_pos[0], seq_pos[9:1]);
      assert (!(pending3 && pipe3_buf == seq_buf))
        else $error("run read of bank %0d address %0d with a write pending", seq_pos[0], seq_pos[9:1]);
    end
  end

  // stream requests, one position every 15 cycles, read 7 cycles ahead of its first word
  logic [3:0] stream_cycle;
  logic [6:0] stream_index;
  logic       stream_due;
  logic       stream_pend;
  logic [6:0] stream_k;
  logic [6:0] stream_want_k;
  logic       stream_want;
  logic       stream_take;
  logic [8:0] stream_addr;
  logic       stream_par;
  logic       run_read;
  logic       run_par;

  assign stream_due = stream_en && (tb_period_start || stream_cycle == 4'd0);
  assign stream_want = stream_due || stream_pend;
  assign stream_want_k = stream_due ? (tb_period_start ? 7'd0 : stream_index) : stream_k;
  assign stream_par = stream_want_k[0];
  assign stream_addr = {stream_slot, stream_want_k[6:1]};
  assign run_read = seq_on && !(run_write && pending3);
  assign run_par = seq_pos[0];
  assign stream_take = stream_want && !(run_read && run_par == stream_par);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_cycle <= '0;
      stream_index <= '0;
      stream_pend  <= 1'b0;
      stream_k     <= '0;
    end else begin
      if (tb_period_start) begin
        stream_cycle <= 4'd1;
        stream_index <= 7'd0;
      end else if (stream_cycle == 4'd14) begin
        stream_cycle <= 4'd0;
        stream_index <= stream_index + 7'd1;
      end else begin
        stream_cycle <= stream_cycle + 4'd1;
      end
      stream_pend <= stream_want && !stream_take && stream_en;
      if (stream_due) begin
        stream_k <= stream_want_k;
      end
    end
  end

  // port A, both antennas of a bank together
  logic even_read_d;
  logic odd_read_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_read_en <= 1'b0;
      odd_read_en  <= 1'b0;
      even_read_d  <= 1'b0;
      odd_read_d   <= 1'b0;
    end else begin
      even_read_en <= (run_read && !run_par) || (stream_take && !stream_par);
      odd_read_en  <= (run_read && run_par) || (stream_take && stream_par);
      even_read_d  <= even_read_en;
      odd_read_d   <= odd_read_en;
    end
  end

  always_ff @(posedge clk) begin
    even_read_addr <= (run_read && !run_par) ? seq_pos[9:1] : stream_addr;
    odd_read_addr  <= (run_read && run_par) ? seq_pos[9:1] : stream_addr;
  end

  // read data capture
  logic        capture_even_clk;
  logic        capture_odd_clk;
  logic [31:0] ant0_even_q;
  logic [31:0] ant1_even_q;
  logic [31:0] ant0_odd_q;
  logic [31:0] ant1_odd_q;

  edch_sic_clock_gate u_gate_capture_even (
    .clk      (clk),
    .enable   (even_read_d),
    .scan_en  (scan_en),
    .gated_clk(capture_even_clk)
  );

  edch_sic_clock_gate u_gate_capture_odd (
    .clk      (clk),
    .enable   (odd_read_d),
    .scan_en  (scan_en),
    .gated_clk(capture_odd_clk)
  );

  always_ff @(posedge capture_even_clk) begin
    ant0_even_q <= ant0_even_rdata;
    ant1_even_q <= ant1_even_rdata;
  end

  always_ff @(posedge capture_odd_clk) begin
    ant0_odd_q <= ant0_odd_rdata;
    ant1_odd_q <= ant1_odd_rdata;
  end

  // subtract; a read that missed a pending write of the previous period takes the newest one
  logic        fwd1_valid;
  logic        fwd2_valid;
  logic        fwd3_valid;
  logic        fwd1_par;
  logic        fwd2_par;
  logic        fwd3_par;
  logic [8:0]  fwd1_addr;
  logic [8:0]  fwd2_addr;
  logic [8:0]  fwd3_addr;
  logic [63:0] fwd1_data;
  logic [63:0] fwd2_data;
  logic [63:0] fwd3_data;
  logic        fwd_clk;
  logic [63:0] run_read_data;
  logic [31:0] run_r0;
  logic [31:0] run_r1;
  logic [31:0] run_w0;
  logic [31:0] run_w1;

  assign run_write = contrib_valid && pipe3_run;

  always_comb begin
    run_read_data = pipe3_par ? {ant1_odd_q, ant0_odd_q} : {ant1_even_q, ant0_even_q};
    if (fwd3_valid && fwd3_par == pipe3_par && fwd3_addr == pipe3_addr) begin
      run_read_data = fwd3_data;
    end
    if (fwd2_valid && fwd2_par == pipe3_par && fwd2_addr == pipe3_addr) begin
      run_read_data = fwd2_data;
    end
    if (fwd1_valid && fwd1_par == pipe3_par && fwd1_addr == pipe3_addr) begin
      run_read_data = fwd1_data;
    end
  end

  assign run_r0 = run_read_data[31:0];
  assign run_r1 = run_read_data[63:32];
  assign run_w0 = {sub_sat(run_r0[31:16], contrib_a0[31:16]), sub_sat(run_r0[15:0], contrib_a0[15:0])};
  assign run_w1 = {sub_sat(run_r1[31:16], contrib_a1[31:16]), sub_sat(run_r1[15:0], contrib_a1[15:0])};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd1_valid <= 1'b0;
      fwd2_valid <= 1'b0;
      fwd3_valid <= 1'b0;
    end else begin
      fwd1_valid <= run_write;
      fwd2_valid <= fwd1_valid;
      fwd3_valid <= fwd2_valid;
    end
  end

  edch_sic_clock_gate u_gate_forward (
    .clk      (clk),
    .enable   (run_write || fwd1_valid || fwd2_valid),
    .scan_en  (scan_en),
    .gated_clk(fwd_clk)
  );

  always_ff @(posedge fwd_clk) begin
    fwd1_par  <= pipe3_par;
    fwd1_addr <= pipe3_addr;
    fwd1_data <= {run_w1, run_w0};
    fwd2_par  <= fwd1_par;
    fwd2_addr <= fwd1_addr;
    fwd2_data <= fwd1_data;
    fwd3_par  <= fwd2_par;
    fwd3_addr <= fwd2_addr;
    fwd3_data <= fwd2_data;
  end

  always_ff @(posedge clk) begin
    if (contrib_valid) begin
      assert (pipe3_run)
        else $error("contribution without a run read");
    end
  end

  // sample writer
  logic        pend_valid;
  logic        pend_ant;
  logic        pend_par;
  logic [8:0]  pend_addr;
  logic [31:0] pend_data;
  logic        pend_issue;
  logic        pend_clk;
  logic        pend_load;

  assign smp_ready = !pend_valid;
  assign pend_load = smp_valid && smp_ready && smp_write;
  assign pend_issue = pend_valid && !(run_write && pipe3_par == pend_par);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
    end else if (pend_load) begin
      pend_valid <= 1'b1;
    end else if (pend_issue) begin
      pend_valid <= 1'b0;
    end
  end

  edch_sic_clock_gate u_gate_pend (
    .clk      (clk),
    .enable   (pend_load),
    .scan_en  (scan_en),
    .gated_clk(pend_clk)
  );

  always_ff @(posedge pend_clk) begin
    pend_ant  <= smp_ant;
    pend_par  <= smp_pos[0];
    pend_addr <= smp_pos[9:1];
    pend_data <= smp_data;
  end

  // port B
  logic even_run;
  logic odd_run;
  logic even_sample;
  logic odd_sample;
  logic even_load;
  logic odd_load;
  logic even_write_clk;
  logic odd_write_clk;

  assign even_run = run_write && !pipe3_par;
  assign odd_run = run_write && pipe3_par;
  assign even_sample = pend_issue && !pend_par;
  assign odd_sample = pend_issue && pend_par;
  assign even_load = even_run || even_sample;
  assign odd_load = odd_run || odd_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ant0_even_write_en <= 1'b0;
      ant1_even_write_en <= 1'b0;
      ant0_odd_write_en  <= 1'b0;
      ant1_odd_write_en  <= 1'b0;
    end else begin
      ant0_even_write_en <= even_run || (even_sample && !pend_ant);
      ant1_even_write_en <= even_run || (even_sample && pend_ant);
      ant0_odd_write_en  <= odd_run || (odd_sample && !pend_ant);
      ant1_odd_write_en  <= odd_run || (odd_sample && pend_ant);
    end
  end

  edch_sic_clock_gate u_gate_write_even (
    .clk      (clk),
    .enable   (even_load),
    .scan_en  (scan_en),
    .gated_clk(even_write_clk)
  );

  edch_sic_clock_gate u_gate_write_odd (
    .clk      (clk),
    .enable   (odd_load),
    .scan_en  (scan_en),
    .gated_clk(odd_write_clk)
  );

  always_ff @(posedge even_write_clk) begin
    even_write_addr <= even_run ? pipe3_addr : pend_addr;
    ant0_even_wdata <= even_run ? run_w0 : pend_data;
    ant1_even_wdata <= even_run ? run_w1 : pend_data;
  end

  always_ff @(posedge odd_write_clk) begin
    odd_write_addr <= odd_run ? pipe3_addr : pend_addr;
    ant0_odd_wdata <= odd_run ? run_w0 : pend_data;
    ant1_odd_wdata <= odd_run ? run_w1 : pend_data;
  end

  // stream pipeline and hold buffer
  logic       stream1;
  logic       stream2;
  logic       stream3;
  logic       stream1_par;
  logic       stream2_par;
  logic       stream3_par;
  logic       hold_valid;
  logic       hold_first;
  logic       hold_clk;
  logic [31:0] hold_ant0;
  logic [31:0] hold_ant1;
  logic       stream_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream1     <= 1'b0;
      stream2     <= 1'b0;
      stream3     <= 1'b0;
      stream1_par <= 1'b0;
      stream2_par <= 1'b0;
      stream3_par <= 1'b0;
      stream_first <= 1'b0;
    end else begin
      stream1     <= stream_take;
      stream2     <= stream1;
      stream3     <= stream2;
      stream1_par <= stream_par;
      stream2_par <= stream1_par;
      stream3_par <= stream2_par;
      if (stream_take) begin
        stream_first <= (stream_want_k == 7'd0);
      end
    end
  end

  edch_sic_clock_gate u_gate_hold (
    .clk      (clk),
    .enable   (stream3),
    .scan_en  (scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_ant0 <= stream3_par ? ant0_odd_q : ant0_even_q;
    hold_ant1 <= stream3_par ? ant1_odd_q : ant1_even_q;
  end

  // residual port, words of position k at period cycles 15k + 7 and 15k + 14
  logic send_ant0;
  logic send_ant1;
  logic res_clk;

  assign send_ant0 = stream_en && hold_valid && stream_cycle == 4'd6;
  assign send_ant1 = stream_en && hold_valid && stream_cycle == 4'd13;

  always_ff @(posedge clk) begin
    if (stream_en && !tb_period_start && (stream_cycle == 4'd6 || stream_cycle == 4'd13)) begin
      assert (hold_valid)
        else $error("residual word of position %0d not read in time", stream_index);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_first <= 1'b0;
      res_valid  <= 1'b0;
      res_ant    <= 1'b0;
      res_sync   <= 1'b0;
    end else begin
      if (stream3) begin
        hold_valid <= 1'b1;
        hold_first <= stream_first;
      end else if (send_ant1 || !stream_en) begin
        hold_valid <= 1'b0;
      end
      res_valid <= send_ant0 || send_ant1;
      res_ant   <= send_ant1;
      res_sync  <= send_ant0 && hold_first;
    end
  end

  edch_sic_clock_gate u_gate_res (
    .clk      (clk),
    .enable   (send_ant0 || send_ant1),
    .scan_en  (scan_en),
    .gated_clk(res_clk)
  );

  always_ff @(posedge res_clk) begin
    res_data <= send_ant1 ? hold_ant1 : hold_ant0;
  end

endmodule
