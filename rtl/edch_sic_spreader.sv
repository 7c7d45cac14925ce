module edch_sic_spreader #(
  parameter int NUM_TAPS = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                run_start,
  input  logic                run_stop,
  input  logic                run_valid,
  input  logic [3:0]          run_user,
  input  logic [9:0]          run_fs,
  input  logic                run_buf,
  input  logic                next_valid,
  input  logic [3:0]          next_user,
  input  logic [9:0]          next_d,
  input  logic [9:0]          next_fs,
  input  logic                next_buf,
  output logic                run_late,

  input  logic [14:0]         stg_flags,
  output logic                stgr_req,
  output logic [8:0]          stgr_addr,
  input  logic [31:0]         stgr_rdata,

  input  logic [14:0]         usr_restart,

  output logic                ctxb_req,
  output logic                ctxb_we,
  output logic [7:0]          ctxb_addr,
  output logic [47:0]         ctxb_wdata,
  input  logic                ctxb_gnt,
  input  logic                ctxb_rvalid,
  input  logic [47:0]         ctxb_rdata,
  output logic                ctxb_lock,
  output logic [3:0]          ctxb_lock_user,
  input  logic                cmt_busy,
  input  logic [3:0]          cmt_user,

  output logic [14:0]         chip_i,
  output logic [14:0]         chip_q,
  output logic                chip_shift,
  output logic                chip_first,
  output logic                chip_copy,
  output logic                chip_contrib,
  output logic                chip_tail,
  output logic [7:0]          chip_skip,
  output logic [47:0]         coef_data,
  output logic                coef_delay_load,
  output logic [NUM_TAPS-1:0] coef_tap_load
);

  // Sample n of a run leaves the combiner in cycle CONTRIB_LATENCY + n. The
  // combiner takes three cycles from its delay line and the chip pipeline
  // three more, so chip m enters its first stage in cycle FIRST_CHIP + 2m.
  localparam int CONTRIB_LATENCY = 16;
  localparam int FIRST_CHIP = CONTRIB_LATENCY - 7;

  // staging reads, in each 16-cycle block code 3 and 4 (every second block),
  // then code 1 and 2, each loaded two cycles after its read
  localparam logic [6:0] READ_BASE = 7'(FIRST_CHIP - 8);
  localparam logic [6:0] LOAD_SIDE = 7'(FIRST_CHIP - 1);

  // Tail write-back. Words 12 and 13 are written while the word registers
  // hold code 1 and 2 word 6, words 14 and 15 while they hold word 7 and
  // code 3 and 4 word 3. Words 10 and 11 come from the snapshot afterwards.
  localparam logic [6:0] SNAP_POS = 7'(FIRST_CHIP + 96);
  localparam logic [6:0] STORE_LOW = 7'(FIRST_CHIP + 94);
  localparam logic [6:0] STORE_LOW_LAST = 7'(FIRST_CHIP + 109);
  localparam logic [6:0] STORE_HIGH = 7'(FIRST_CHIP + 110);
  localparam logic [6:0] STORE_HIGH_LAST = 7'(FIRST_CHIP - 5);

  // Preload start, first tail chip and first coefficient read. Tail chips and
  // coefficients wait until the combiner has taken the current ones with the
  // first chip of the run.
  localparam logic [6:0] PRELOAD_POS = 7'd3;
  localparam logic [6:0] REGEN_POS = 7'(FIRST_CHIP + 1);
  localparam logic [6:0] COEF_POS = 7'(FIRST_CHIP + 4);

  localparam logic [3:0] WORD_CODE = 4'd3;
  localparam logic [3:0] WORD_DELAY = 4'd4;
  localparam logic [3:0] WORD_STATE_X = 4'd10;
  localparam logic [3:0] WORD_STATE_Y = 4'd11;
  localparam logic [3:0] WORD_TAIL = 4'd12;
  localparam logic [3:0] WORD_COEF_LAST = 4'(4 + NUM_TAPS);

  // slot position
  logic       running;
  logic [6:0] pos;
  logic [6:0] pos_next;

  assign pos_next = run_start ? 7'd1 : pos + 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      pos     <= '0;
    end else begin
      if (run_stop) begin
        running <= 1'b0;
      end else if (run_start) begin
        running <= 1'b1;
      end
      pos <= pos_next;
    end
  end

  // per-user flags, user 15 reads as 0
  logic [14:0] scr_valid;
  logic [14:0] tail_valid;
  logic [14:0] scr_set;
  logic [14:0] tail_set;
  logic [14:0] tail_clear;
  logic [15:0] restart_of;
  logic [15:0] staged_of;
  logic [15:0] scr_valid_of;
  logic [15:0] tail_valid_of;

  assign restart_of = {1'b0, usr_restart};
  assign staged_of = {1'b0, stg_flags};
  assign scr_valid_of = {1'b0, scr_valid};
  assign tail_valid_of = {1'b0, tail_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scr_valid  <= '0;
      tail_valid <= '0;
    end else if (run_stop) begin
      // a ring error loses segments, so no stored state or tail follows its window
      scr_valid  <= '0;
      tail_valid <= '0;
    end else begin
      scr_valid  <= (scr_valid | scr_set) & ~usr_restart;
      tail_valid <= (tail_valid | tail_set) & ~tail_clear & ~usr_restart;
    end
  end

  // preload results for the run that starts next
  logic       pl_ready;
  logic       pl_cont;
  logic       pl_fp0;
  logic       pl_state_ok;
  logic [3:0] pl_user;
  logic [9:0] pl_fs;
  logic [9:0] pl_d;
  logic       pl_skewed;
  logic       start_ok;

  assign start_ok = run_valid && pl_ready && pl_user == run_user && (pl_fp0 || pl_state_ok)
                    && !restart_of[run_user];

  // current run
  logic       cur_valid;
  logic       cur_ok;
  logic       cur_cont;
  logic       cur_fp0;
  logic       cur_cancel;
  logic       cur_contrib;
  logic       cur_skewed;
  logic [3:0] cur_user;
  logic [9:0] cur_fs;
  logic       staged;

  assign staged = staged_of[cur_user];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid   <= 1'b0;
      cur_ok      <= 1'b0;
      cur_cont    <= 1'b0;
      cur_fp0     <= 1'b0;
      cur_cancel  <= 1'b0;
      cur_contrib <= 1'b0;
      cur_skewed  <= 1'b0;
      run_late    <= 1'b0;
    end else begin
      run_late <= 1'b0;
      if (run_stop) begin
        cur_valid   <= 1'b0;
        cur_ok      <= 1'b0;
        cur_cont    <= 1'b0;
        cur_contrib <= 1'b0;
      end else if (run_start) begin
        cur_valid  <= run_valid;
        cur_ok     <= start_ok;
        cur_cont   <= pl_ready && pl_cont;
        cur_fp0    <= pl_fp0;
        cur_cancel <= run_valid && restart_of[run_user];
        cur_skewed <= pl_ready && pl_skewed;
      end else begin
        if (restart_of[cur_user]) begin
          cur_cancel <= 1'b1;
        end
        if (running && pos == LOAD_SIDE) begin
          cur_contrib <= cur_ok && staged && !cur_skewed;
          run_late    <= cur_ok && !staged;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run_start) begin
      cur_user <= run_user;
      cur_fs   <= run_fs;
    end
  end

  always_comb begin
    scr_set = '0;
    if (run_start && run_valid && pl_ready && pl_fp0 && pl_user == run_user) begin
      scr_set[run_user] = 1'b1;
    end
  end

  // staging reads
  logic [3:0] read_user;
  logic       read_ok;
  logic [6:0] read_phase;
  logic       read_code3;
  logic       read_code4;
  logic       read_code1;
  logic       read_code2;
  logic       read_side;
  logic [8:0] read_base;
  logic [4:0] read_offset;

  assign read_user = run_start ? run_user : cur_user;
  assign read_ok = run_start ? start_ok : running && cur_ok;
  assign read_phase = pos_next - READ_BASE;
  assign read_code3 = read_phase[4:0] == 5'd0;
  assign read_code4 = read_phase[4:0] == 5'd1;
  assign read_code1 = read_phase[3:0] == 4'd2;
  assign read_code2 = read_phase[3:0] == 4'd3;
  assign read_side = read_phase == 7'd5;
  assign read_base = {1'b0, read_user, 4'd0} + {2'b0, read_user, 3'd0};

  always_comb begin
    read_offset = {2'd0, read_phase[6:4]};
    if (read_code2) begin
      read_offset = 5'd8 + {2'd0, read_phase[6:4]};
    end else if (read_code3) begin
      read_offset = 5'd16 + {3'd0, read_phase[6:5]};
    end else if (read_code4) begin
      read_offset = 5'd20 + {3'd0, read_phase[6:5]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stgr_req <= 1'b0;
    end else begin
      stgr_req <= read_ok && (read_code1 || read_code2 || read_code3 || read_code4 || read_side);
    end
  end

  always_ff @(posedge clk) begin
    if (read_side) begin
      stgr_addr <= 9'd360 + {5'd0, read_user};
    end else begin
      stgr_addr <= read_base + {4'd0, read_offset};
    end
  end

  // staging word registers
  logic [4:0]  load_phase;
  logic        load_code1;
  logic        load_code2;
  logic        load_code3;
  logic        load_code4;
  logic        clk_code1;
  logic        clk_code2;
  logic        clk_code3;
  logic        clk_code4;
  logic [31:0] word1;
  logic [31:0] word2;
  logic [31:0] word3;
  logic [31:0] word4;

  assign load_phase = pos[4:0] - READ_BASE[4:0];
  assign load_code3 = running && load_phase == 5'd2;
  assign load_code4 = running && load_phase == 5'd3;
  assign load_code1 = running && load_phase[3:0] == 4'd4;
  assign load_code2 = running && load_phase[3:0] == 4'd5;

  edch_sic_clock_gate u_gate_code1 (
    .clk      (clk),
    .enable   (load_code1),
    .scan_en  (scan_en),
    .gated_clk(clk_code1)
  );

  edch_sic_clock_gate u_gate_code2 (
    .clk      (clk),
    .enable   (load_code2),
    .scan_en  (scan_en),
    .gated_clk(clk_code2)
  );

  edch_sic_clock_gate u_gate_code3 (
    .clk      (clk),
    .enable   (load_code3),
    .scan_en  (scan_en),
    .gated_clk(clk_code3)
  );

  edch_sic_clock_gate u_gate_code4 (
    .clk      (clk),
    .enable   (load_code4),
    .scan_en  (scan_en),
    .gated_clk(clk_code4)
  );

  always_ff @(posedge clk_code1) begin
    word1 <= stgr_rdata;
  end

  always_ff @(posedge clk_code2) begin
    word2 <= stgr_rdata;
  end

  always_ff @(posedge clk_code3) begin
    word3 <= stgr_rdata;
  end

  always_ff @(posedge clk_code4) begin
    word4 <= stgr_rdata;
  end

  // gain set and code enables of the burst, zero without a burst
  logic [19:0] gains;
  logic [3:0]  enables;

  always_ff @(posedge clk) begin
    if (running && pos == LOAD_SIDE) begin
      gains   <= (cur_ok && staged && !cur_skewed) ? stgr_rdata[19:0] : '0;
      enables <= (cur_ok && staged && !cur_skewed) ? stgr_rdata[23:20] : '0;
    end
  end

  // scrambling code generators for the run and for the tail
  logic [6:0]  chip_phase;
  logic [5:0]  chip_index;
  logic        run_p1;
  logic        run_load;
  logic [24:0] run_x;
  logic [24:0] run_y;
  logic        run_neg1;
  logic        run_neg2;

  logic        regen_p1;
  logic [3:0]  regen_index;
  logic        regen_load_x;
  logic        regen_load_y;
  logic [24:0] regen_x_in;
  logic [24:0] regen_y_in;
  logic [24:0] regen_x;
  logic [24:0] regen_y;
  logic        regen_neg1;
  logic        regen_neg2;

  assign chip_phase = pos - 7'(FIRST_CHIP);
  assign chip_index = chip_phase[6:1];
  assign run_p1 = running && !chip_phase[0];

  // The run generator takes over the tail generator after the previous run's
  // last chip, except when the run continues the previous one of its user.
  assign run_load = running && pos == LOAD_SIDE && !(cur_cont && !cur_fp0);

  edch_sic_scrambler u_run_code (
    .clk    (clk),
    .step   (run_p1),
    .odd    (chip_index[0]),
    .load_x (run_load),
    .x_in   (regen_x),
    .load_y (run_load),
    .y_in   (regen_y),
    .x_state(run_x),
    .y_state(run_y),
    .neg1   (run_neg1),
    .neg2   (run_neg2)
  );

  edch_sic_scrambler u_tail_code (
    .clk    (clk),
    .step   (regen_p1),
    .odd    (regen_index[0]),
    .load_x (regen_load_x),
    .x_in   (regen_x_in),
    .load_y (regen_load_y),
    .y_in   (regen_y_in),
    .x_state(regen_x),
    .y_state(regen_y),
    .neg1   (regen_neg1),
    .neg2   (regen_neg2)
  );

  // run chip symbols, held while the symbol lasts
  logic signed [7:0] run_sym1;
  logic signed [7:0] run_sym2;
  logic signed [7:0] run_sym3;
  logic signed [7:0] run_sym4;
  logic              run_sign_sf2;
  logic              run_sign_sf4;
  logic              run_sign_q;

  always_ff @(posedge clk) begin
    if (run_p1) begin
      if (!chip_index[0]) begin
        run_sym1 <= enables[0] ? word1[8*chip_index[2:1] +: 8] : '0;
        run_sym2 <= enables[1] ? word2[8*chip_index[2:1] +: 8] : '0;
      end
      if (chip_index[1:0] == 2'd0) begin
        run_sym3 <= enables[2] ? word3[8*chip_index[3:2] +: 8] : '0;
        run_sym4 <= enables[3] ? word4[8*chip_index[3:2] +: 8] : '0;
      end
      run_sign_sf2 <= run_neg1 ^ chip_index[0];
      run_sign_sf4 <= run_neg1 ^ chip_index[1];
      run_sign_q   <= run_neg2;
    end
  end

  // scrambling state at chip 48 with the gain set of the run
  logic        clk_snap;
  logic        snap_load;
  logic [24:0] snap_x;
  logic [24:0] snap_y;
  logic [19:0] snap_gains;
  logic [3:0]  snap_enables;

  assign snap_load = running && pos == SNAP_POS;

  edch_sic_clock_gate u_gate_snap (
    .clk      (clk),
    .enable   (snap_load),
    .scan_en  (scan_en),
    .gated_clk(clk_snap)
  );

  always_ff @(posedge clk_snap) begin
    snap_x       <= run_x;
    snap_y       <= run_y;
    snap_gains   <= gains;
    snap_enables <= enables;
  end

  // preload sequence
  typedef enum logic [2:0] {
    PL_IDLE,
    PL_LOCK,
    PL_WAIT,
    PL_RUN,
    PL_DONE
  } pl_state_t;

  pl_state_t   pl_state;
  logic        pl_abort;
  logic        pl_tail;
  logic        pl_cont_now;
  logic        pl_tail_now;
  logic        pl_go;

  logic [3:0]  tail_word;
  logic        tail_go;
  logic [3:0]  coef_word;
  logic        coef_go;
  logic        code_go;
  logic        regen_busy;
  logic        tail_full;

  logic        rd_tail;
  logic        rd_coef;
  logic        rd_code;
  logic        rd_any;
  logic [3:0]  rd_word;
  logic        rd_fire;
  logic        rd_stale;

  logic [2:0]  tag_valid;
  logic [3:0]  tag_word [3];
  logic        rd_back;
  logic [3:0]  rd_back_word;
  logic [9:0]  stored_fs;
  logic [9:0]  stored_fs_next;
  logic        fs_match;
  logic        fp0;

  logic [5:0]  wb_pend;
  logic [2:0]  wb_left;
  logic        wb_fire;
  logic [2:0]  wb_item;
  logic        wb_abort;
  logic        wb_late;
  logic        wb_granted;
  logic        port_free;

  assign pl_abort = (run_start || run_stop) && pl_state != PL_IDLE;
  // A user that runs last in one period and first in the next keeps the delay
  // line and code generator of its current run, whose tail is not stored yet.
  assign pl_cont_now = cur_valid && cur_user == pl_user && run_buf != next_buf && !cur_cancel;
  assign pl_tail_now = !pl_cont_now && scr_valid_of[pl_user] && tail_valid_of[pl_user];
  assign pl_go = pl_state == PL_WAIT && !(cmt_busy && cmt_user == pl_user) && wb_left == '0;

  assign rd_tail = tail_go;
  assign rd_coef = coef_go && pos >= COEF_POS;
  assign rd_code = code_go && !regen_busy && !coef_go;
  assign rd_any = pl_state == PL_RUN && (rd_tail || rd_coef || rd_code);

  always_comb begin
    rd_word = WORD_CODE;
    if (rd_tail) begin
      rd_word = tail_word;
    end else if (rd_coef) begin
      rd_word = coef_word;
    end
  end

  assign port_free = !ctxb_req || ctxb_gnt;
  assign wb_fire = port_free && wb_pend != '0;
  assign rd_fire = port_free && wb_pend == '0 && rd_any;

  // read data, three cycles after the grant
  assign rd_back = tag_valid[2] && ctxb_rvalid && pl_state == PL_RUN;
  assign rd_back_word = tag_word[2];
  assign stored_fs = ctxb_rdata[38:29];
  assign stored_fs_next = (stored_fs == 10'd599) ? 10'd0 : stored_fs + 10'd1;
  assign fs_match = stored_fs_next == pl_fs;
  assign fp0 = pl_fs == {ctxb_rdata[31:24], 2'b00};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      rd_stale  <= 1'b0;
    end else begin
      tag_valid <= pl_abort ? '0 : {tag_valid[1:0], ctxb_req && ctxb_gnt && !ctxb_we && !rd_stale};
      if (ctxb_gnt) begin
        rd_stale <= 1'b0;
      end else if (pl_abort && ctxb_req && !ctxb_we) begin
        rd_stale <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_word[0] <= ctxb_addr[3:0];
    tag_word[1] <= tag_word[0];
    tag_word[2] <= tag_word[1];
  end

  // The delays are stored with the D of their packet, which the run's window
  // start may not have taken yet. Each tap moves by the difference, and a run
  // whose taps then leave 0 to 31 contributes nothing.
  logic signed [10:0] skew;
  logic signed [11:0] skewed_delay [NUM_TAPS];
  logic [5*NUM_TAPS-1:0] delays_moved;
  logic               delays_outside;

  assign skew = signed'({1'b0, ctxb_rdata[34:25]}) - signed'({1'b0, pl_d});

  always_comb begin
    delays_outside = 1'b0;
    for (int t = 0; t < NUM_TAPS; t++) begin
      skewed_delay[t] = 12'(signed'({1'b0, ctxb_rdata[5*t +: 5]})) + 12'(skew);
      delays_moved[5*t +: 5] = skewed_delay[t][4:0];
      if (skewed_delay[t] < 0 || skewed_delay[t] > 12'sd31) begin
        delays_outside = 1'b1;
      end
    end
  end

  assign coef_data = (rd_back_word == WORD_DELAY) ? {ctxb_rdata[47:5*NUM_TAPS], delays_moved} : ctxb_rdata;
  assign coef_delay_load = rd_back && rd_back_word == WORD_DELAY;

  always_comb begin
    for (int t = 0; t < NUM_TAPS; t++) begin
      coef_tap_load[t] = rd_back && rd_back_word == 4'(5 + t);
    end
  end

  assign regen_load_x = rd_back && (rd_back_word == WORD_STATE_X || (rd_back_word == WORD_CODE && fp0));
  assign regen_load_y = rd_back && (rd_back_word == WORD_STATE_Y || (rd_back_word == WORD_CODE && fp0));
  assign regen_x_in = (rd_back_word == WORD_CODE) ? {1'b1, ctxb_rdata[23:0]} : ctxb_rdata[24:0];
  assign regen_y_in = (rd_back_word == WORD_CODE) ? '1 : ctxb_rdata[24:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pl_state    <= PL_IDLE;
      pl_ready    <= 1'b0;
      pl_cont     <= 1'b0;
      pl_fp0      <= 1'b0;
      pl_state_ok <= 1'b0;
      pl_tail     <= 1'b0;
      ctxb_lock   <= 1'b0;
      tail_go     <= 1'b0;
      coef_go     <= 1'b0;
      code_go     <= 1'b0;
      regen_busy  <= 1'b0;
      tail_full   <= 1'b0;
      regen_index <= '0;
    end else begin
      if (run_start || run_stop) begin
        pl_state   <= PL_IDLE;
        pl_ready   <= 1'b0;
        ctxb_lock  <= 1'b0;
        tail_go    <= 1'b0;
        coef_go    <= 1'b0;
        code_go    <= 1'b0;
        regen_busy <= 1'b0;
      end else begin
        case (pl_state)
          PL_IDLE: begin
            if (running && pos == PRELOAD_POS && next_valid) begin
              pl_state  <= PL_LOCK;
              ctxb_lock <= 1'b1;
            end
          end
          PL_LOCK: begin
            pl_state <= PL_WAIT;
          end
          PL_WAIT: begin
            if (pl_go) begin
              pl_state    <= PL_RUN;
              pl_cont     <= pl_cont_now;
              pl_tail     <= pl_tail_now;
              pl_state_ok <= pl_cont_now && cur_ok;
              tail_go     <= pl_tail_now;
              coef_go     <= 1'b1;
              code_go     <= 1'b1;
              regen_busy  <= !pl_cont_now;
              tail_full   <= 1'b0;
              regen_index <= '0;
            end
          end
          PL_RUN: begin
            if (rd_fire) begin
              if (rd_tail) begin
                tail_go <= tail_word < WORD_TAIL;
              end else if (rd_coef) begin
                coef_go <= coef_word != WORD_COEF_LAST;
              end else begin
                code_go <= 1'b0;
              end
            end
            if (regen_p1) begin
              regen_index <= regen_index + 4'd1;
              if (regen_index[1:0] == 2'd3) begin
                tail_full <= 1'b0;
                tail_go   <= pl_tail && regen_index != 4'd15;
              end
              if (regen_index == 4'd15) begin
                regen_busy <= 1'b0;
              end
            end
            if (rd_back) begin
              if (rd_back_word == WORD_STATE_Y) begin
                pl_state_ok <= fs_match;
              end
              if (rd_back_word >= WORD_TAIL) begin
                tail_full <= 1'b1;
              end
              if (rd_back_word == WORD_CODE) begin
                pl_fp0   <= fp0;
                pl_ready <= 1'b1;
                pl_state <= PL_DONE;
              end
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pl_state == PL_IDLE) begin
      pl_user <= next_user;
      pl_fs   <= next_fs;
      pl_d    <= next_d;
    end
    if (coef_delay_load) begin
      pl_skewed <= delays_outside;
    end
    if (pl_go) begin
      tail_word <= WORD_STATE_X;
      coef_word <= WORD_DELAY;
    end else if (rd_fire && rd_tail) begin
      tail_word <= tail_word + 4'd1;
    end else if (rd_fire && rd_coef) begin
      coef_word <= coef_word + 4'd1;
    end
  end

  assign ctxb_lock_user = pl_user;

  // tail chip source
  logic        clk_tail_word;
  logic        tail_word_load;
  logic [47:0] tail_data;
  logic [19:0] regen_gains;
  logic [3:0]  regen_enables;

  assign tail_word_load = rd_back && rd_back_word >= WORD_TAIL;

  edch_sic_clock_gate u_gate_tail_word (
    .clk      (clk),
    .enable   (tail_word_load),
    .scan_en  (scan_en),
    .gated_clk(clk_tail_word)
  );

  always_ff @(posedge clk_tail_word) begin
    tail_data <= ctxb_rdata;
  end

  always_ff @(posedge clk) begin
    if (pl_go) begin
      regen_gains   <= '0;
      regen_enables <= '0;
    end else if (rd_back && rd_back_word == WORD_STATE_X) begin
      regen_gains <= ctxb_rdata[44:25];
    end else if (rd_back && rd_back_word == WORD_STATE_Y) begin
      regen_enables <= fs_match ? ctxb_rdata[28:25] : '0;
    end
  end

  // tail chip symbols, one chip per free cycle
  logic signed [7:0] regen_sym1;
  logic signed [7:0] regen_sym2;
  logic signed [7:0] regen_sym3;
  logic signed [7:0] regen_sym4;
  logic              regen_sign_sf2;
  logic              regen_sign_sf4;
  logic              regen_sign_q;

  assign regen_p1 = pl_state == PL_RUN && regen_busy && chip_phase[0] && pos >= REGEN_POS
                    && (tail_full || !pl_tail);

  always_ff @(posedge clk) begin
    if (regen_p1) begin
      regen_sym1     <= regen_enables[0] ? tail_data[8*regen_index[1] +: 8] : '0;
      regen_sym2     <= regen_enables[1] ? tail_data[16 + 8*regen_index[1] +: 8] : '0;
      regen_sym3     <= regen_enables[2] ? tail_data[39:32] : '0;
      regen_sym4     <= regen_enables[3] ? tail_data[47:40] : '0;
      regen_sign_sf2 <= regen_neg1 ^ regen_index[0];
      regen_sign_sf4 <= regen_neg1 ^ regen_index[1];
      regen_sign_q   <= regen_neg2;
    end
  end

  // tail write-back
  logic [3:0]  st_user;
  logic [9:0]  st_fs;
  logic        st_cancel;
  logic [3:0]  wb_word;
  logic [47:0] wb_data;

  always_comb begin
    wb_item = 3'd3;
    if (wb_pend[0]) begin
      wb_item = 3'd0;
    end else if (wb_pend[1]) begin
      wb_item = 3'd1;
    end else if (wb_pend[4]) begin
      wb_item = 3'd4;
    end else if (wb_pend[5]) begin
      wb_item = 3'd5;
    end else if (wb_pend[2]) begin
      wb_item = 3'd2;
    end
  end

  always_comb begin
    case (wb_item)
      3'd0: begin
        wb_word = 4'd12;
        wb_data = {word4[7:0], word3[7:0], word2[15:0], word1[15:0]};
      end
      3'd1: begin
        wb_word = 4'd13;
        wb_data = {word4[15:8], word3[15:8], word2[31:16], word1[31:16]};
      end
      3'd2: begin
        wb_word = WORD_STATE_X;
        wb_data = {2'd0, st_covered[9], snap_gains, snap_x};
      end
      3'd3: begin
        wb_word = WORD_STATE_Y;
        wb_data = {st_covered[8:0], st_fs, snap_enables, snap_y};
      end
      3'd4: begin
        wb_word = 4'd14;
        wb_data = {word4[23:16], word3[23:16], word2[15:0], word1[15:0]};
      end
      default: begin
        wb_word = 4'd15;
        wb_data = {word4[31:24], word3[31:24], word2[31:16], word1[31:16]};
      end
    endcase
  end

  assign wb_granted = ctxb_req && ctxb_we && ctxb_gnt && wb_left != '0;
  // a store that misses its data windows or the next store is dropped
  assign wb_late = running && ((pos == STORE_LOW_LAST && wb_pend[1:0] != '0)
                               || (pos == STORE_HIGH_LAST && wb_pend[5:4] != '0)
                               || (pos == STORE_LOW && wb_left != '0));
  assign wb_abort = (run_stop && wb_left != '0) || wb_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_pend   <= '0;
      wb_left   <= '0;
      st_cancel <= 1'b0;
    end else begin
      if (running && pos == STORE_LOW && cur_ok && !cur_cancel && !run_stop) begin
        wb_pend   <= 6'b000011;
        wb_left   <= 3'd6;
        st_cancel <= restart_of[cur_user];
      end else if (wb_abort) begin
        wb_pend <= '0;
        wb_left <= '0;
      end else begin
        if (wb_fire) begin
          wb_pend[wb_item] <= 1'b0;
          if (wb_item == 3'd5) begin
            wb_pend[3:2] <= 2'b11;
          end
        end
        if (running && pos == STORE_HIGH && wb_left != '0) begin
          wb_pend[5:4] <= 2'b11;
        end
        if (wb_granted) begin
          wb_left <= wb_left - 3'd1;
        end
        if (restart_of[st_user]) begin
          st_cancel <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (running && pos == STORE_LOW) begin
      st_user <= cur_user;
      st_fs   <= cur_fs;
    end
  end

  always_comb begin
    tail_set = '0;
    tail_clear = '0;
    if (wb_granted && wb_left == 3'd1 && !st_cancel) begin
      tail_set[st_user] = 1'b1;
    end
    if (wb_abort) begin
      tail_clear[st_user] = 1'b1;
    end
  end

  // Window overlap at a change of D. The end of the samples that the user's
  // runs have covered, counted from the start of the next window's segment,
  // is kept in the spare bits of the state words, and the run of that window
  // leaves out its samples below it.
  logic [9:0]  pl_covered;
  logic [10:0] covered_over;
  logic        covered_on;
  logic [9:0]  cur_covered;
  logic [7:0]  cur_skip;
  logic [9:0]  st_covered;

  logic        covered_clk;

  assign covered_over = {1'b0, pl_covered} - {1'b0, pl_d};
  assign covered_on = pl_state_ok && !covered_over[10];

  // these registers load once or twice a run, so their clock runs only then
  edch_sic_clock_gate u_gate_covered (
    .clk      (clk),
    .enable   ((pl_go & pl_cont_now) | (rd_back & ((rd_back_word == WORD_STATE_X) | (rd_back_word == WORD_STATE_Y)))
               | run_start | (running & (pos == STORE_LOW))),
    .scan_en  (scan_en),
    .gated_clk(covered_clk)
  );

  always_ff @(posedge covered_clk) begin
    if (pl_go && pl_cont_now) begin
      pl_covered <= cur_covered;
    end else if (rd_back && rd_back_word == WORD_STATE_X) begin
      pl_covered[9] <= ctxb_rdata[45];
    end else if (rd_back && rd_back_word == WORD_STATE_Y) begin
      pl_covered[8:0] <= ctxb_rdata[47:39];
    end
  end

  always_ff @(posedge covered_clk) begin
    if (run_start) begin
      cur_covered <= (covered_on && covered_over > 11'd128) ? pl_covered - 10'd128 : pl_d;
    end
    if (running && pos == STORE_LOW) begin
      st_covered <= cur_covered;
    end
  end

  always_ff @(posedge covered_clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_skip <= '0;
    end else if (run_start) begin
      if (!covered_on) begin
        cur_skip <= '0;
      end else if (covered_over >= 11'd128) begin
        cur_skip <= 8'd128;
      end else begin
        cur_skip <= covered_over[7:0];
      end
    end
  end

  assign chip_skip = cur_skip;

  // context port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctxb_req <= 1'b0;
      ctxb_we  <= 1'b0;
    end else if (port_free) begin
      ctxb_req <= wb_fire || rd_fire;
      ctxb_we  <= wb_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_fire) begin
      ctxb_addr  <= {st_user, wb_word};
      ctxb_wdata <= wb_data;
    end else if (rd_fire) begin
      ctxb_addr <= {pl_user, rd_word};
    end
  end

  // gain weighting, run chips and tail chips in alternate cycles
  logic                     p2_run;
  logic signed [7:0]        p2_sym [4];
  logic [4:0]               p2_gain [4];
  logic                     p2_sign_sf2;
  logic                     p2_sign_sf4;
  logic                     p2_sign_q;
  logic signed [13:0]       p2_term [4];
  logic signed [13:0]       p2_i;
  logic signed [13:0]       p2_q;
  logic signed [13:0]       weighted_i;
  logic signed [13:0]       weighted_q;
  logic                     weighted_sign_q;

  assign p2_run = chip_phase[0];
  assign p2_sym[0] = p2_run ? run_sym1 : regen_sym1;
  assign p2_sym[1] = p2_run ? run_sym2 : regen_sym2;
  assign p2_sym[2] = p2_run ? run_sym3 : regen_sym3;
  assign p2_sym[3] = p2_run ? run_sym4 : regen_sym4;
  assign p2_sign_sf2 = p2_run ? run_sign_sf2 : regen_sign_sf2;
  assign p2_sign_sf4 = p2_run ? run_sign_sf4 : regen_sign_sf4;
  assign p2_sign_q = p2_run ? run_sign_q : regen_sign_q;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      p2_gain[k] = p2_run ? gains[5*k +: 5] : regen_gains[5*k +: 5];
      p2_term[k] = 14'(signed'({1'b0, p2_gain[k]})) * 14'(p2_sym[k]);
    end
  end

  assign p2_i = (p2_sign_sf2 ? -p2_term[0] : p2_term[0]) + (p2_sign_sf4 ? -p2_term[2] : p2_term[2]);
  assign p2_q = (p2_sign_sf2 ? -p2_term[1] : p2_term[1]) + (p2_sign_sf4 ? -p2_term[3] : p2_term[3]);

  always_ff @(posedge clk) begin
    weighted_i      <= p2_i;
    weighted_q      <= p2_q;
    weighted_sign_q <= p2_sign_q;
  end

  // complex scrambling by (1 + j s2), s1 already applied
  logic signed [14:0] wide_i;
  logic signed [14:0] wide_q;

  assign wide_i = 15'(weighted_i);
  assign wide_q = 15'(weighted_q);

  always_ff @(posedge clk) begin
    chip_i <= weighted_sign_q ? wide_i + wide_q : wide_i - wide_q;
    chip_q <= weighted_sign_q ? wide_q - wide_i : wide_q + wide_i;
  end

  // chip framing for the combiner
  logic p2_shift;
  logic p2_first;
  logic p2_copy;
  logic p2_contrib;
  logic p2_tail;
  logic p3_shift;
  logic p3_first;
  logic p3_copy;
  logic p3_contrib;
  logic p3_tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_shift     <= 1'b0;
      p2_first     <= 1'b0;
      p2_copy      <= 1'b0;
      p2_contrib   <= 1'b0;
      p2_tail      <= 1'b0;
      p3_shift     <= 1'b0;
      p3_first     <= 1'b0;
      p3_copy      <= 1'b0;
      p3_contrib   <= 1'b0;
      p3_tail      <= 1'b0;
      chip_shift   <= 1'b0;
      chip_first   <= 1'b0;
      chip_copy    <= 1'b0;
      chip_contrib <= 1'b0;
      chip_tail    <= 1'b0;
    end else begin
      p2_shift     <= run_p1;
      p2_first     <= run_p1 && chip_index == '0;
      p2_copy      <= !cur_cont;
      p2_contrib   <= cur_contrib;
      p2_tail      <= regen_p1;
      p3_shift     <= p2_shift;
      p3_first     <= p2_first;
      p3_copy      <= p2_copy;
      p3_contrib   <= p2_contrib;
      p3_tail      <= p2_tail;
      chip_shift   <= p3_shift;
      chip_first   <= p3_first;
      chip_copy    <= p3_copy;
      chip_contrib <= p3_contrib;
      chip_tail    <= p3_tail;
    end
  end

endmodule
