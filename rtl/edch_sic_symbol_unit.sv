module edch_sic_symbol_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        llr_valid,
  input  logic        llr_first,
  input  logic [31:0] llr_data,
  output logic        llr_ready,
  input  logic        tb_aligned,
  input  logic        tb_period_start,
  input  logic [2:0]  tb_fill_tag,
  input  logic [9:0]  tb_fill_fs,
  input  logic        tb_realign,
  input  logic        tb_closing,
  input  logic        tb_near_end,
  input  logic        tb_last_slot,
  input  logic        tb_end_window,
  input  logic [14:0] usr_configured,
  input  logic [14:0] usr_pending,
  input  logic [14:0] usr_budget_valid,
  input  logic [14:0] stg_fill_flags,
  input  logic        cmt_hold,
  input  logic        cmt_locked,
  input  logic        cmt_yield,
  output logic        header_ahead,
  input  logic [3:0]  cmt_user,
  output logic [14:0] busy_users,
  output logic        done,
  output logic [3:0]  done_user,
  output logic        switched,
  output logic        ctx_req,
  output logic        ctx_we,
  output logic [7:0]  ctx_addr,
  output logic [47:0] ctx_wdata,
  input  logic        ctx_gnt,
  input  logic        ctx_rvalid,
  input  logic [44:0] ctx_rdata,
  output logic        lookup_req,
  output logic [3:0]  lookup_user,
  output logic [2:0]  lookup_tag,
  input  logic        lookup_ack,
  input  logic        lookup_hit,
  input  logic        lookup_valid,
  input  logic [15:0] lookup_data,
  output logic        consume,
  output logic [3:0]  consume_user,
  output logic [2:0]  consume_tag,
  output logic        stg_we,
  output logic [8:0]  stg_addr,
  output logic [31:0] stg_wdata,
  output logic        stg_done,
  output logic [3:0]  stg_user,
  output logic        stg_clear,
  output logic [3:0]  stg_clear_user,
  output logic        late,
  output logic        packet_error
);

  typedef enum logic [2:0] {
    HEAD,
    FETCH,
    BUDGET,
    WALK,
    DRAIN
  } state_t;

  typedef enum logic [1:0] {
    IDLE,
    FLUSH,
    WRITE_BACK
  } retire_t;

  localparam int CARRY = 41;

  function automatic logic [5:0] soft_mean(input logic [5:0] magnitude);
    case (magnitude)
      6'd0:    soft_mean = 6'd0;
      6'd1:    soft_mean = 6'd8;
      6'd2:    soft_mean = 6'd15;
      6'd3:    soft_mean = 6'd23;
      6'd4:    soft_mean = 6'd29;
      6'd5:    soft_mean = 6'd35;
      6'd6:    soft_mean = 6'd40;
      6'd7:    soft_mean = 6'd44;
      6'd8:    soft_mean = 6'd48;
      6'd9:    soft_mean = 6'd51;
      6'd10:   soft_mean = 6'd53;
      6'd11:   soft_mean = 6'd55;
      6'd12:   soft_mean = 6'd57;
      6'd13:   soft_mean = 6'd58;
      6'd14:   soft_mean = 6'd59;
      6'd15:   soft_mean = 6'd60;
      6'd16:   soft_mean = 6'd61;
      6'd17:   soft_mean = 6'd61;
      6'd18:   soft_mean = 6'd62;
      6'd19:   soft_mean = 6'd62;
      6'd20:   soft_mean = 6'd62;
      6'd21:   soft_mean = 6'd62;
      6'd22:   soft_mean = 6'd62;
      default: soft_mean = 6'd63;
    endcase
  endfunction

  logic        head_valid;
  logic        head_first;
  logic [31:0] head_data;
  logic        pop;

  state_t      state;
  retire_t     retire;
  logic        discard;
  logic        work_clk;

  // header
  logic [3:0]  header_user;
  logic [2:0]  header_tag;
  logic [2:0]  distance;
  logic [15:0] configured;
  logic [15:0] pending_of;
  logic [15:0] budget_valid_of;
  logic [15:0] staged_of;
  logic        header_wait;
  logic [2:0]  stage_first;
  logic [20:0] stage_low;
  logic [2:0]  stage_ahead;
  logic        start;
  logic        header_pop;
  logic        header_late;
  logic        header_error;

  logic [3:0]  user;
  logic [2:0]  burst_tag;
  logic        crc;
  logic        replay;
  logic [3:0]  mask;
  logic [9:0]  fill_fs;
  logic        pending;
  logic        replacing;
  logic        budget_valid;

  // fetch
  logic [2:0]  issued;
  logic [2:0]  returned;
  logic        acked;
  logic        hit;
  logic [2:0]  beats;
  logic        read_grant;
  logic        words_done;
  logic        lookup_done;
  logic        hit_now;
  logic        fetch_complete;

  logic [4:0]  threshold;
  logic [15:0] budget;
  logic [4:0]  hs_off;
  logic [19:0] gains_in_force;
  logic [15:0] stored_remaining;
  logic [3:0]  stored_slot;
  logic        stored_valid;
  logic [19:0] gains_pending;
  logic [2:0]  gains_subframe;
  logic        gains_dated;
  logic [7:0]  tau;
  logic [15:0] hard_bits [6];
  logic [127:0] hard_bit_vector;

  // frame position and budget
  logic signed [11:0] frame_raw;
  logic [9:0]  frame_position_next;
  logic [9:0]  frame_position;
  logic [3:0]  slot_next;
  logic signed [11:0] subframe_raw;
  logic        subframe_start;
  logic [2:0]  subframe_next;
  logic [2:0]  subframe;
  logic        switch_next;
  logic        load;
  logic [15:0] initial_budget;
  logic [3:0]  slot;
  logic [19:0] gains;
  logic        switch_held;

  // walk
  logic [4:0]  walk_slot;
  logic [4:0]  walk_first;
  logic [4:0]  walk_next;
  logic [1:0]  walk_code;
  logic        walk_side;
  logic        walk_needs_word;
  logic        walk_step;
  logic        cut_short;
  logic        abort;
  logic        abort_late;
  logic        retire_abort;
  logic        kill;
  logic        complete;

  // input stage occupancy and bursts without data words
  logic        port_take;
  logic [1:0]  held;
  logic [1:0]  held_closing;
  logic        head_closing;
  logic        late_header;
  logic        bare;
  logic        settle;
  logic        bare_write;
  logic        settled;
  logic        retire_settled;
  logic        pipe_quiet;
  logic [4:0]  words_left;
  logic        words_owed;
  logic        unit_idle;
  logic        stream_hold;

  logic [3:0]  retire_user;
  logic [2:0]  retire_tag;
  logic        retire_crc;
  logic        write_back_grant;

  // pipeline
  logic [5:0]  magnitude [4];
  logic [5:0]  mean_next [4];
  logic [3:0]  pass_next;
  logic [4:0]  gain_next;
  logic [23:0] carry_mean;

  logic        s1_valid;
  logic        s2_valid;
  logic        s3_valid;
  logic        s4_valid;
  logic        s5_valid;
  logic [CARRY-1:0] s1_carry;
  logic [CARRY-1:0] s2_carry;
  logic [CARRY-1:0] s3_carry;
  logic [CARRY-1:0] s4_carry;
  logic [CARRY-1:0] s5_carry;
  logic [3:0]  s1_pass;
  logic [3:0]  s2_pass;
  logic [3:0]  s3_pass;
  logic [4:0]  s1_gain;
  logic [10:0] s2_product [4];
  logic [9:0]  s3_energy [4];
  logic [3:0]  s4_hard_bits;
  logic [3:0]  s5_hard_bits;
  logic [39:0] energy;
  logic [3:0]  accept;
  logic [15:0] remaining;

  logic        out_side;
  logic        out_enabled;
  logic        out_crc;
  logic        out_replay;
  logic [3:0]  out_user;
  logic [4:0]  out_slot;
  logic [3:0]  out_negative;
  logic [23:0] out_mean;
  logic [7:0]  staged [4];
  logic [7:0]  gated_mean [4];
  logic [7:0]  hard_symbol [4];
  logic        out_we;
  logic        out_done;

  // Words still in the input stage while the time base is not aligned came
  // before a ring error, so they are flushed.
  edch_sic_stream_input u_stream (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (tb_aligned),
    .port_valid(llr_valid),
    .port_first(llr_first),
    .port_data (llr_data),
    .port_ready(llr_ready),
    .head_valid(head_valid),
    .head_first(head_first),
    .head_data (head_data),
    .pop       (pop),
    .flush     (~tb_aligned),
    .hold      (stream_hold),
    .stage_first(stage_first),
    .stage_low (stage_low)
  );

  edch_sic_clock_gate u_work_gate (
    .clk      (clk),
    .enable   ((state != HEAD) | (retire != IDLE)),
    .scan_en  (scan_en),
    .gated_clk(work_clk)
  );

  // header checks
  // A header waits while its user has a commit under way or a burst still
  // in write-back, so each burst sees a packet whole and its own budget. In
  // the last slot it does not wait for a commit that its user's preload
  // holds, because that lasts to the period start. The burst goes first and
  // the commit waits for it, and from the period start on the commit goes
  // first again, so bursts cannot hold it off from period to period. From
  // cycle 1895 to the period end a commit that has not begun its writes
  // gives way to an in-time header of its user anywhere in the input stage,
  // and the header does not wait for it, so a burst whose header came by the
  // deadline is not held past it by a commit that claimed after the header.
  assign header_user     = head_data[3:0];
  assign header_tag      = head_data[6:4];
  assign distance        = header_tag - tb_fill_tag;
  assign configured      = {1'b0, usr_configured};
  assign pending_of      = {1'b0, usr_pending};
  assign budget_valid_of = {1'b0, usr_budget_valid};
  assign staged_of       = {1'b0, stg_fill_flags & ~{15{tb_period_start}}};
  for (genvar i = 0; i < 3; i++) begin : g_ahead
    assign stage_ahead[i] = stage_first[i] & (stage_low[7*i +: 4] == cmt_user) & (stage_low[7*i+4 +: 3] == tb_fill_tag);
  end
  assign header_ahead    = tb_end_window & (|stage_ahead);
  assign header_wait     = (cmt_hold & ~(cmt_locked & tb_last_slot) & ~cmt_yield & (cmt_user == header_user)) | ((retire != IDLE) & (retire_user == header_user));

  always_comb begin
    start        = 1'b0;
    header_pop   = 1'b0;
    header_late  = 1'b0;
    header_error = 1'b0;
    if (state == HEAD && tb_aligned && head_valid && !tb_realign) begin
      if (!head_first) begin
        header_pop   = 1'b1;
        header_error = ~discard;
      end else if (distance[2]) begin
        header_pop  = 1'b1;
        header_late = 1'b1;
      end else if (distance != 3'd0) begin
        header_pop = 1'b0;
      end else if (header_user == 4'd15) begin
        header_pop   = 1'b1;
        header_error = 1'b1;
      end else if (!configured[header_user]) begin
        header_pop = 1'b1;
      end else if (!header_wait) begin
        header_pop = 1'b1;
        start      = 1'b1;
      end
    end
  end

  assign pop = header_pop | (walk_step & walk_needs_word);

  always_ff @(posedge clk) begin
    if (start) begin
      user         <= header_user;
      burst_tag    <= header_tag;
      crc          <= head_data[7];
      replay       <= head_data[8];
      mask         <= head_data[12:9];
      fill_fs      <= tb_fill_fs;
      pending      <= pending_of[header_user];
      replacing    <= staged_of[header_user];
      budget_valid <= budget_valid_of[header_user];
    end
  end

  // aborts
  // A period start or a realignment ends every burst still open, and its
  // words in the pipeline are dropped. A burst in write-back is complete, and
  // a period start passes a burst without data words that is already staged.
  assign kill = (tb_period_start & ~pipe_quiet) | tb_realign | cut_short;

  always_comb begin
    abort      = 1'b0;
    abort_late = 1'b0;
    if (state == FETCH || state == BUDGET || state == WALK) begin
      if (tb_realign) begin
        abort = 1'b1;
      end else if (tb_period_start && !settled) begin
        abort      = 1'b1;
        abort_late = 1'b1;
      end else if (cut_short) begin
        abort = 1'b1;
      end else if (state == FETCH && fetch_complete && crc && !hit_now) begin
        abort      = 1'b1;
        abort_late = 1'b1;
      end
    end
  end

  assign retire_abort = (retire == FLUSH) & ((tb_period_start & ~retire_settled) | tb_realign);
  assign complete     = (retire == FLUSH) & out_done & ~retire_abort;
  assign late         = header_late | abort_late | (retire_abort & ~tb_realign);
  assign packet_error = header_error | cut_short;

  // burst sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= HEAD;
      discard <= 1'b1;
    end else begin
      case (state)
        HEAD: begin
          if (header_pop && head_first && !start) begin
            discard <= 1'b1;
          end
          if (start) begin
            state <= FETCH;
          end
        end
        FETCH: begin
          if (fetch_complete && !(bare && !settled && !late_header)) begin
            state <= BUDGET;
          end
        end
        BUDGET: begin
          if (load) begin
            state <= WALK;
          end
        end
        WALK: begin
          if (walk_step && walk_side) begin
            state   <= HEAD;
            discard <= 1'b0;
          end
        end
        default: begin
          if (issued == returned && !(acked && hit && beats != 3'd6)) begin
            state <= HEAD;
          end
        end
      endcase
      if (abort) begin
        state   <= DRAIN;
        discard <= ~cut_short;
      end
      if (tb_realign) begin
        discard <= 1'b1;
      end
    end
  end

  // burst retirement
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire <= IDLE;
    end else begin
      case (retire)
        IDLE: begin
          if (state == WALK && walk_step && walk_side) begin
            retire <= FLUSH;
          end
        end
        FLUSH: begin
          if (retire_abort) begin
            retire <= IDLE;
          end else if (complete) begin
            retire <= WRITE_BACK;
          end
        end
        default: begin
          if (write_back_grant) begin
            retire <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == WALK && walk_step && walk_side) begin
      retire_user <= user;
      retire_tag  <= burst_tag;
      retire_crc  <= crc;
    end
  end

  always_comb begin
    busy_users = '0;
    for (int u = 0; u < 15; u++) begin
      if ((state != HEAD && user == 4'(u)) || (retire != IDLE && retire_user == 4'(u))) begin
        busy_users[u] = 1'b1;
      end
    end
  end

  assign write_back_grant = (retire == WRITE_BACK) & ctx_gnt;
  assign done             = write_back_grant;
  assign done_user        = retire_user;
  assign switched         = switch_held;
  assign consume          = complete & retire_crc;
  assign consume_user     = retire_user;
  assign consume_tag      = retire_tag;

  // context reads and write-back
  // Word 3 is read first, so the frame position is ready with the last word.
  always_comb begin
    ctx_req   = 1'b0;
    ctx_we    = 1'b0;
    ctx_addr  = {user, 2'b00, issued[1:0] + 2'd3};
    ctx_wdata = {3'd0, 1'b1, subframe, 1'b1, slot, remaining, gains};
    if (retire == WRITE_BACK) begin
      ctx_req  = 1'b1;
      ctx_we   = 1'b1;
      ctx_addr = {retire_user, 4'd1};
    end else if (state == FETCH && issued != 3'd4) begin
      ctx_req = 1'b1;
    end
  end

  assign read_grant = ctx_gnt & (retire != WRITE_BACK) & (state == FETCH) & (issued != 3'd4);

  assign lookup_req  = (state == FETCH) & crc & ~acked;
  assign lookup_user = user;
  assign lookup_tag  = burst_tag;

  assign words_done     = (returned == 3'd4) | ((returned == 3'd3) & ctx_rvalid);
  // A lookup that hit is done as its sixth hard-bit word comes back, so the
  // walk never stages a word before it is written, and the next burst's
  // start cannot clear beats while reads of this lookup still return.
  assign lookup_done    = ~crc | (acked & (~hit | (beats == 3'd6) | ((beats == 3'd5) & lookup_valid))) | (lookup_ack & ~lookup_hit);
  assign hit_now        = acked ? hit : lookup_hit;
  assign fetch_complete = words_done & lookup_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued   <= 3'd0;
      returned <= 3'd0;
      acked    <= 1'b0;
      hit      <= 1'b0;
      beats    <= 3'd0;
    end else if (start) begin
      issued   <= 3'd0;
      returned <= 3'd0;
      acked    <= 1'b0;
      hit      <= 1'b0;
      beats    <= 3'd0;
    end else begin
      if (read_grant) begin
        issued <= issued + 3'd1;
      end
      if (ctx_rvalid) begin
        returned <= returned + 3'd1;
      end
      if (lookup_req && lookup_ack) begin
        acked <= 1'b1;
        hit   <= lookup_hit;
      end
      if (lookup_valid) begin
        beats <= beats + 3'd1;
      end
    end
  end

  always_ff @(posedge work_clk) begin
    if (ctx_rvalid) begin
      case (returned[1:0])
        2'd0: begin
          tau <= ctx_rdata[31:24];
        end
        2'd1: begin
          threshold <= ctx_rdata[4:0];
          budget    <= ctx_rdata[20:5];
          hs_off    <= ctx_rdata[25:21];
        end
        2'd2: begin
          gains_in_force   <= ctx_rdata[19:0];
          stored_remaining <= ctx_rdata[35:20];
          stored_slot      <= ctx_rdata[39:36];
          stored_valid     <= ctx_rdata[40];
          gains_subframe   <= ctx_rdata[43:41];
          gains_dated      <= ctx_rdata[44];
        end
        default: begin
          gains_pending <= ctx_rdata[19:0];
        end
      endcase
    end
    if (lookup_valid) begin
      hard_bits[beats] <= lookup_data;
    end
  end

  // frame position and slot
  assign frame_raw = signed'({2'b00, fill_fs}) - signed'({2'b00, tau, 2'b00});

  always_comb begin
    if (frame_raw >= 0) begin
      frame_position_next = frame_raw[9:0];
    end else if (frame_raw >= -12'sd600) begin
      frame_position_next = 10'(frame_raw + 12'sd600);
    end else begin
      frame_position_next = 10'(frame_raw + 12'sd1200);
    end
  end

  always_ff @(posedge work_clk) begin
    frame_position <= frame_position_next;
  end

  always_comb begin
    slot_next = 4'd0;
    for (int k = 1; k < 15; k++) begin
      if (frame_position >= 10'(40 * k)) begin
        slot_next = 4'(k);
      end
    end
  end

  assign subframe_raw   = signed'({2'b00, frame_position}) - signed'({5'd0, hs_off, 2'b00});
  assign subframe_start = (subframe_raw == -12'sd120) | (subframe_raw == 12'sd0) | (subframe_raw == 12'sd120)
                        | (subframe_raw == 12'sd240) | (subframe_raw == 12'sd360) | (subframe_raw == 12'sd480);

  // A late change may need the subframe group, so its bits are kept as nets
  // of their own whatever the mapping around them.
  (* keep *) logic [8:0] subframe_group;
  assign subframe_group = subframe_raw[10:2];

  // subframe of the frame position, the last one of the frame below zero
  always_comb begin
    if (subframe_raw < 0 || subframe_raw >= 12'sd480) begin
      subframe_next = 3'd4;
    end else if (subframe_raw >= 12'sd360) begin
      subframe_next = 3'd3;
    end else if (subframe_raw >= 12'sd240) begin
      subframe_next = 3'd2;
    end else if (subframe_raw >= 12'sd120) begin
      subframe_next = 3'd1;
    end else begin
      subframe_next = 3'd0;
    end
  end

  // A pending set is taken by the first staged burst of another subframe, so a
  // dropped burst at sp = 0 does not defer it a whole subframe. A replacement
  // keeps the set of the burst that it replaces.
  assign switch_next = pending & ~replacing
                     & (subframe_start | (gains_dated & (subframe_next != gains_subframe)));

  // budget load
  // The load waits for the write-back of the burst before, which still needs
  // the loop and the slot and gain registers.
  assign load           = (state == BUDGET) & (retire == IDLE) & ~abort;
  assign initial_budget = (budget_valid && stored_valid && stored_slot == slot_next) ? stored_remaining : budget;

  always_ff @(posedge work_clk) begin
    if (load) begin
      slot        <= slot_next;
      gains       <= switch_next ? gains_pending : gains_in_force;
      switch_held <= switch_next;
      subframe    <= subframe_next;
    end
  end

  // staging word walk
  always_comb begin
    if (walk_slot < 5'd8) begin
      walk_code = 2'd0;
    end else if (walk_slot < 5'd16) begin
      walk_code = 2'd1;
    end else if (walk_slot < 5'd20) begin
      walk_code = 2'd2;
    end else begin
      walk_code = 2'd3;
    end
  end

  // The walk visits only the slots of enabled codes and then the side word,
  // so the side word follows the last data word in the next cycle.
  function automatic logic [4:0] skip_disabled(input logic [4:0] from, input logic [3:0] enabled);
    logic [4:0] target;
    target = from;
    if (target == 5'd0 && !enabled[0]) begin
      target = 5'd8;
    end
    if (target == 5'd8 && !enabled[1]) begin
      target = 5'd16;
    end
    if (target == 5'd16 && !enabled[2]) begin
      target = 5'd20;
    end
    if (target == 5'd20 && !enabled[3]) begin
      target = 5'd24;
    end
    return target;
  endfunction

  assign walk_first      = skip_disabled(5'd0, mask);
  assign walk_next       = skip_disabled(walk_slot + 5'd1, mask);
  assign walk_side       = (walk_slot == 5'd24);
  assign walk_needs_word = mask[walk_code] & ~walk_side;
  assign cut_short       = (state == WALK) & walk_needs_word & head_valid & head_first;
  assign walk_step       = (state == WALK) & ~abort & (~walk_needs_word | (head_valid & ~head_first));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_slot <= 5'd0;
    end else if (state != WALK) begin
      walk_slot <= walk_first;
    end else if (walk_step) begin
      walk_slot <= walk_next;
    end
  end

  // soft means and threshold
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      magnitude[i] = head_data[6*i+5] ? 6'(-head_data[6*i +: 6]) : head_data[6*i +: 6];
      mean_next[i] = soft_mean(magnitude[i]);
      pass_next[i] = walk_needs_word & (magnitude[i] >= {1'b0, threshold});
    end
    gain_next = gains[5*walk_code +: 5];
  end

  // The side word travels in the place of the means.
  assign carry_mean = walk_side ? {mask, gains} : {mean_next[3], mean_next[2], mean_next[1], mean_next[0]};

  // energy pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      s1_valid <= walk_step & ~kill;
      s2_valid <= s1_valid & ~kill;
      s3_valid <= s2_valid & ~kill;
      s4_valid <= s3_valid & ~kill;
      s5_valid <= s4_valid & ~kill;
    end
  end

  always_ff @(posedge work_clk) begin
    s1_carry <= {walk_side, walk_needs_word, crc, replay, user, walk_slot,
                 head_data[23], head_data[17], head_data[11], head_data[5], carry_mean};
    s1_pass  <= pass_next;
    s1_gain  <= gain_next;

    s2_carry <= s1_carry;
    s2_pass  <= s1_pass;
    for (int i = 0; i < 4; i++) begin
      s2_product[i] <= s1_gain * s1_carry[6*i +: 6];
    end

    s3_carry <= s2_carry;
    s3_pass  <= s2_pass;
    for (int i = 0; i < 4; i++) begin
      s3_energy[i] <= 10'((22'(s2_product[i]) * 22'(s2_product[i])) >> 12);
    end

    s4_carry     <= s3_carry;
    s4_hard_bits <= hard_bit_vector[4*s3_carry[32:28] +: 4];
    s5_carry     <= s4_carry;
    s5_hard_bits <= s4_hard_bits;
  end

  // zero above the hard bits, for the side word's slot 24 and the unused slots
  assign hard_bit_vector = {32'd0, hard_bits[5], hard_bits[4], hard_bits[3], hard_bits[2], hard_bits[1], hard_bits[0]};
  assign energy          = {s3_energy[3], s3_energy[2], s3_energy[1], s3_energy[0]};

  edch_sic_gate u_gate (
    .clk        (work_clk),
    .load       (load),
    .load_budget(initial_budget),
    .energy     (energy),
    .pass       (s3_pass & {4{s3_valid}}),
    .accept     (accept),
    .remaining  (remaining)
  );

  // staged values
  assign out_side     = s5_carry[40];
  assign out_enabled  = s5_carry[39];
  assign out_crc      = s5_carry[38];
  assign out_replay   = s5_carry[37];
  assign out_user     = s5_carry[36:33];
  assign out_slot     = s5_carry[32:28];
  assign out_negative = s5_carry[27:24];
  assign out_mean     = s5_carry[23:0];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      gated_mean[i] = 8'd0;
      if (accept[i]) begin
        gated_mean[i] = out_negative[i] ? -{2'b00, out_mean[6*i +: 6]} : {2'b00, out_mean[6*i +: 6]};
      end
      hard_symbol[i] = s5_hard_bits[i] ? -8'sd63 : 8'sd63;
      case ({out_crc, out_replay})
        2'b00:   staged[i] = gated_mean[i];
        2'b01:   staged[i] = 8'd0;
        2'b10:   staged[i] = hard_symbol[i];
        default: staged[i] = hard_symbol[i] - gated_mean[i];
      endcase
      if (!out_enabled) begin
        staged[i] = 8'd0;
      end
    end
  end

  // staging writes
  always_ff @(posedge work_clk) begin
    if (settle) begin
      stg_user  <= user;
      stg_addr  <= 9'd360 + {5'd0, user};
      stg_wdata <= 32'd0;
    end else begin
      stg_user <= out_user;
      if (out_side) begin
        stg_addr  <= 9'd360 + {5'd0, out_user};
        stg_wdata <= {8'd0, out_mean};
      end else begin
        stg_addr  <= {1'b0, out_user, 4'b0000} + {2'b00, out_user, 3'b000} + {4'd0, out_slot};
        stg_wdata <= {staged[3], staged[2], staged[1], staged[0]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_we   <= 1'b0;
      out_done <= 1'b0;
    end else begin
      out_we   <= s5_valid & ~kill;
      out_done <= s5_valid & out_side & ~kill;
    end
  end

  // The write and done of a cycle that starts a new period are dropped,
  // because the back end steers them into the new fill buffer.
  assign stg_we   = ((out_we & ~pipe_quiet) | bare_write) & ~tb_period_start & ~tb_realign;
  assign stg_done = ((out_done & ~pipe_quiet) | bare_write) & ~tb_period_start & ~tb_realign;

  // bursts without data words
  // Such a burst is staged with a side word of 0 as soon as its hard bits are
  // found, because its context fetch may end only after the period does. It
  // then runs through the walk and write-back, across the period start if need
  // be, and its own side word stays off the staging buffer.
  assign port_take    = llr_valid & llr_ready;
  assign head_closing = (held_closing != 2'd0) & (held_closing == held);
  assign bare         = (mask == 4'd0);
  assign pipe_quiet   = (retire == FLUSH) ? retire_settled : settled;
  assign settle       = (state == FETCH) & bare & ~settled & ~bare_write & ~late_header
                      & (~crc | (acked & hit)) & ~(s5_valid & ~pipe_quiet)
                      & ~tb_period_start & ~tb_realign;

  // words in the input stage, and how many of the newest came in the last
  // eight cycles of the period
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held         <= 2'd0;
      held_closing <= 2'd0;
    end else begin
      if (!tb_aligned) begin
        held <= 2'd0;
      end else begin
        held <= held + {1'b0, port_take} - {1'b0, pop};
      end
      if (tb_period_start || !tb_aligned) begin
        held_closing <= 2'd0;
      end else begin
        held_closing <= held_closing + {1'b0, port_take & tb_closing} - {1'b0, pop & head_closing};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      late_header <= head_closing & tb_closing;
    end
  end

  // stream hold near the deadline
  // From cycle 1896 to the deadline a word is taken only for the burst in
  // process, or into an idle unit with no commit waiting, so that a burst
  // whose last word comes by cycle 1911 is never left in the input stage. A
  // word refused here comes in the last 8 cycles or later and is late.
  function automatic logic [4:0] words_after(input logic [4:0] from, input logic [3:0] enabled);
    logic [4:0] count;
    count = 5'd0;
    if (enabled[0] && from < 5'd8) begin
      count = count + (5'd8 - from);
    end
    if (enabled[1]) begin
      count = count + ((from < 5'd8) ? 5'd8 : (from < 5'd16) ? 5'd16 - from : 5'd0);
    end
    if (enabled[2]) begin
      count = count + ((from < 5'd16) ? 5'd4 : (from < 5'd20) ? 5'd20 - from : 5'd0);
    end
    if (enabled[3]) begin
      count = count + ((from < 5'd20) ? 5'd4 : (from < 5'd24) ? 5'd24 - from : 5'd0);
    end
    return count;
  endfunction

  assign words_left  = (state == FETCH || state == BUDGET || state == WALK)
                     ? words_after((state == WALK) ? walk_slot : 5'd0, mask) : 5'd0;
  assign words_owed  = words_left > ({3'd0, held} + {4'd0, port_take});
  assign unit_idle   = (state == HEAD) & (retire == IDLE) & ~cmt_hold & (held == 2'd0) & ~port_take;
  assign stream_hold = tb_near_end & ~words_owed & ~unit_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bare_write     <= 1'b0;
      settled        <= 1'b0;
      retire_settled <= 1'b0;
    end else begin
      bare_write <= settle;
      if (start) begin
        settled <= 1'b0;
      end else if (bare_write && !tb_period_start && !tb_realign) begin
        settled <= 1'b1;
      end
      if (state == WALK && walk_step && walk_side) begin
        retire_settled <= settled;
      end
    end
  end

  // The header clears its user's staged flag in the fill buffer it was
  // checked against, so a replacement that is dropped later leaves no
  // half-written burst staged.
  assign stg_clear      = start;
  assign stg_clear_user = header_user;

  // The check waits for known controls, because a reset that is low from
  // time zero leaves them unknown until the first clock edge.
  always_ff @(posedge clk) begin
    assert ($isunknown({load, s1_valid, s2_valid, s3_valid, s4_valid, s5_valid})
            || !(load && (s1_valid || s2_valid || s3_valid || s4_valid || s5_valid)))
      else $error("budget loaded with words in the pipeline");
    assert ($isunknown({head_valid, held, tb_aligned}) || !tb_aligned || (head_valid == (held != 2'd0)))
      else $error("input stage count lost");
    assert ($isunknown({tb_period_start, state, bare, settled, late_header})
            || !(tb_period_start && (state == FETCH || state == BUDGET || state == WALK)
                 && bare && !settled && !late_header))
      else $error("burst without data words in by the deadline not staged");
    assert ($isunknown({tb_period_start, head_valid, head_first, head_closing, head_data[12:4]})
            || !(tb_period_start && head_valid && head_first && !head_closing
                 && head_data[12:9] == 4'd0 && distance == 3'd7))
      else $error("header without data words in by the deadline left waiting");
  end

endmodule
