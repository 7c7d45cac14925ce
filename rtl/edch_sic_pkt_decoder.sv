module edch_sic_pkt_decoder #(
  parameter int NUM_TAPS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         est_valid,
  input  logic         est_first,
  input  logic [31:0]  est_data,
  output logic         est_ready,
  output logic         ctx_req,
  output logic [7:0]   ctx_addr,
  output logic [47:0]  ctx_wdata,
  input  logic         ctx_gnt,
  input  logic         ctxb_lock,
  input  logic [3:0]   ctxb_lock_user,
  input  logic [14:0]  symbol_busy_users,
  input  logic         symbol_done,
  input  logic [3:0]   symbol_done_user,
  input  logic         symbol_switch,
  output logic         cmt_hold,
  output logic         cmt_busy,
  output logic         cmt_locked,
  output logic         cmt_yield,
  input  logic         header_ahead,
  output logic [3:0]   cmt_user,
  output logic [14:0]  usr_configured,
  output logic [14:0]  usr_pending,
  output logic [14:0]  usr_budget_valid,
  output logic [14:0]  usr_active,
  output logic [149:0] usr_d,
  output logic [14:0]  usr_restart,
  output logic         status_clear,
  output logic         packet_error
);

  localparam int SLOTS = (NUM_TAPS + 1 > 3) ? NUM_TAPS + 1 : 3;

  localparam logic [3:0] USER_CONFIG  = 4'd1;
  localparam logic [3:0] GAINS        = 4'd2;
  localparam logic [3:0] CHANNEL      = 4'd3;
  localparam logic [3:0] STATUS_CLEAR = 4'd4;

  typedef enum logic [2:0] {
    IDLE,
    PAYLOAD,
    CLAIM,
    CONFIRM,
    WRITE
  } state_t;

  logic        head_valid;
  logic        head_first;
  logic [31:0] head_data;
  logic        pop;

  state_t      state;
  logic        discard;
  logic [3:0]  packet_type;
  logic [3:0]  packet_user;
  logic [3:0]  word_count;
  logic [3:0]  last_word;
  logic [2:0]  write_index;
  logic [2:0]  last_write;

  logic        header_taken;
  logic        header_accepted;
  logic        payload_taken;
  logic        payload_last;
  logic        payload_drop;
  logic        intake_error;
  logic        conflict;
  logic        commit_done;

  logic [3:0]  header_type;
  logic [3:0]  header_user;
  logic        header_known;

  logic        payload_clk;
  logic [23:0] slot_low [SLOTS];
  logic [23:0] slot_high [SLOTS];
  logic [SLOTS-1:0] low_write;
  logic [SLOTS-1:0] high_write;
  logic [23:0] low_value;
  logic [23:0] high_value;
  logic [9:0]  d_held;
  logic        enable_held;
  logic        restart_held;
  logic [3:0]  context_word;

  logic [4:0]  tap_index;
  logic        tap_antenna;
  logic [47:0] delays;

  logic [15:0] busy_of;

  logic [14:0] user_bit;
  logic [14:0] done_bit;
  logic [14:0] enabled;
  logic [14:0] channel_seen;
  logic [14:0] enabled_next;
  logic [14:0] channel_next;
  logic [14:0] configured_next;
  logic [14:0] pending_next;
  logic [14:0] budget_valid_next;
  logic [14:0] restart_next;

  edch_sic_stream_input u_stream (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (1'b1),
    .port_valid(est_valid),
    .port_first(est_first),
    .port_data (est_data),
    .port_ready(est_ready),
    .head_valid(head_valid),
    .head_first(head_first),
    .head_data (head_data),
    .pop       (pop),
    .flush     (1'b0),
    .hold      (1'b0),
    .stage_first(),
    .stage_low ()
  );

  // word intake
  assign header_type  = head_data[3:0];
  assign header_user  = head_data[7:4];
  assign header_known = (header_type == USER_CONFIG) | (header_type == GAINS) | (header_type == CHANNEL);

  always_comb begin
    pop             = 1'b0;
    header_taken    = 1'b0;
    header_accepted = 1'b0;
    payload_taken   = 1'b0;
    intake_error    = 1'b0;
    status_clear    = 1'b0;
    if (head_valid && (state == IDLE || state == PAYLOAD)) begin
      pop = 1'b1;
      if (head_first) begin
        header_taken = 1'b1;
        if (state == PAYLOAD) begin
          intake_error = 1'b1;
        end
        if (header_type == STATUS_CLEAR) begin
          status_clear = 1'b1;
        end else if (header_known && header_user != 4'd15) begin
          header_accepted = 1'b1;
        end else begin
          intake_error = 1'b1;
        end
      end else if (state == PAYLOAD) begin
        payload_taken = 1'b1;
      end else begin
        intake_error = ~discard;
      end
    end
  end

  assign payload_last = payload_taken & (word_count == last_word);
  assign payload_drop = payload_taken & (packet_type == CHANNEL) & (word_count == 4'd0) & (head_data[9:0] > 10'd639);
  assign packet_error = intake_error | payload_drop;

  always_comb begin
    case (packet_type)
      USER_CONFIG: last_word = 4'd3;
      GAINS:       last_word = 4'd0;
      default:     last_word = 4'd11;
    endcase
  end

  // payload buffer by context word
  assign tap_index   = 5'(word_count - 4'd2) >> 1;
  assign tap_antenna = word_count[0];
  assign delays      = 48'(head_data[5*NUM_TAPS-1:0]);

  always_comb begin
    low_write  = '0;
    high_write = '0;
    low_value  = head_data[23:0];
    high_value = 24'd0;
    if (payload_taken) begin
      case (packet_type)
        USER_CONFIG: begin
          if (word_count == 4'd0) begin
            low_write[0]  = 1'b1;
            high_write[0] = 1'b1;
            high_value    = {21'd0, head_data[26:24]};
          end else if (word_count == 4'd2) begin
            low_write[2]  = 1'b1;
            high_write[2] = 1'b1;
            high_value    = {16'd0, head_data[31:24]};
          end else if (word_count == 4'd3) begin
            low_write[1]  = 1'b1;
            high_write[1] = 1'b1;
            low_value     = {4'd0, head_data[19:0]};
          end
        end
        GAINS: begin
          low_write[0]  = 1'b1;
          high_write[0] = 1'b1;
          low_value     = {4'd0, head_data[19:0]};
        end
        default: begin
          if (word_count == 4'd1) begin
            low_write[0]  = 1'b1;
            high_write[0] = 1'b1;
            low_value     = delays[23:0];
            high_value    = delays[47:24] | {13'd0, d_held, 1'b0};
          end else if (word_count >= 4'd2 && tap_index < 5'(NUM_TAPS)) begin
            low_write[1 + tap_index]  = ~tap_antenna;
            high_write[1 + tap_index] = tap_antenna;
            low_value                 = {head_data[27:16], head_data[11:0]};
            high_value                = {head_data[27:16], head_data[11:0]};
          end
        end
      endcase
    end
  end

  edch_sic_clock_gate u_payload_gate (
    .clk      (clk),
    .enable   (payload_taken),
    .scan_en  (scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (low_write[slot]) begin
        slot_low[slot] <= low_value;
      end
      if (high_write[slot]) begin
        slot_high[slot] <= high_value;
      end
    end
    if (packet_type == CHANNEL && word_count == 4'd0) begin
      d_held <= head_data[9:0];
    end
    if (packet_type == USER_CONFIG && word_count == 4'd1) begin
      enable_held  <= head_data[0];
      restart_held <= head_data[1];
    end
  end

  // packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      discard    <= 1'b1;
      word_count <= 4'd0;
    end else begin
      if (header_taken) begin
        discard <= ~(header_accepted | status_clear);
      end
      case (state)
        IDLE, PAYLOAD: begin
          if (header_accepted) begin
            state      <= PAYLOAD;
            word_count <= 4'd0;
          end else if (header_taken) begin
            state <= IDLE;
          end else if (payload_drop) begin
            state   <= IDLE;
            discard <= 1'b1;
          end else if (payload_last) begin
            state   <= CLAIM;
            discard <= 1'b0;
          end else if (payload_taken) begin
            word_count <= word_count + 4'd1;
          end
        end
        CLAIM: begin
          if (!conflict) begin
            state <= CONFIRM;
          end
        end
        CONFIRM: begin
          if (conflict) begin
            state <= CLAIM;
          end else begin
            state <= WRITE;
          end
        end
        default: begin
          if (commit_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (header_accepted) begin
      packet_type <= header_type;
      packet_user <= header_user;
    end
  end

  // commit interlock
  // The claim is raised for a cycle before the first write and dropped if
  // the preload or a burst of the same user began in that cycle, because
  // both sides decide from each other's registered flags. From cycle 1895
  // to the period end a claim that has not begun its writes also gives way
  // to an in-time header of its user in the symbol unit's input stage, so
  // that a burst which came by the deadline is not held there while the
  // commit writes; the commit then waits for that burst.
  assign busy_of  = {1'b0, symbol_busy_users};
  assign conflict = (ctxb_lock & (ctxb_lock_user == packet_user)) | busy_of[packet_user] | header_ahead;
  assign cmt_hold = (state == CLAIM) | (state == CONFIRM) | (state == WRITE);
  assign cmt_busy = (state == CONFIRM) | (state == WRITE);
  // claim held by the preload of its own user
  assign cmt_locked = (state == CLAIM) & ctxb_lock & (ctxb_lock_user == packet_user);
  // claim giving way to a header of its user
  assign cmt_yield = ((state == CLAIM) | (state == CONFIRM)) & header_ahead;
  assign cmt_user = packet_user;

  // context writes
  always_comb begin
    case (packet_type)
      USER_CONFIG: last_write = restart_held ? 3'd2 : 3'd0;
      GAINS:       last_write = 3'd0;
      default:     last_write = 3'(NUM_TAPS);
    endcase
  end

  always_comb begin
    case (packet_type)
      USER_CONFIG: context_word = (write_index == 3'd2) ? 4'd3 : {1'b0, write_index};
      GAINS:       context_word = 4'd2;
      default:     context_word = 4'd4 + {1'b0, write_index};
    endcase
  end

  assign ctx_req     = (state == WRITE);
  assign ctx_addr    = {packet_user, context_word};
  assign commit_done = ctx_gnt & (write_index == last_write);

  always_comb begin
    ctx_wdata = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (write_index == 3'(slot)) begin
        ctx_wdata = {slot_high[slot], slot_low[slot]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 3'd0;
    end else if (commit_done) begin
      write_index <= 3'd0;
    end else if (ctx_gnt) begin
      write_index <= write_index + 3'd1;
    end
  end

  // per-user flags
  always_comb begin
    for (int user = 0; user < 15; user++) begin
      user_bit[user] = (packet_user == 4'(user));
      done_bit[user] = symbol_done & (symbol_done_user == 4'(user));
    end
  end

  always_comb begin
    enabled_next      = enabled;
    channel_next      = channel_seen;
    configured_next   = usr_configured;
    pending_next      = usr_pending;
    budget_valid_next = usr_budget_valid | done_bit;
    restart_next      = '0;
    if (symbol_switch) begin
      pending_next = usr_pending & ~done_bit;
    end
    if (commit_done && packet_type == USER_CONFIG) begin
      enabled_next    = (enabled & ~user_bit) | (user_bit & {15{enable_held}});
      configured_next = usr_configured | user_bit;
      if (restart_held) begin
        pending_next      = pending_next & ~user_bit;
        budget_valid_next = budget_valid_next & ~user_bit;
      end
      if (restart_held || !enable_held) begin
        restart_next = user_bit;
      end
    end
    if (commit_done && packet_type == GAINS) begin
      pending_next = pending_next | user_bit;
    end
    if (commit_done && packet_type == CHANNEL) begin
      channel_next = channel_seen | user_bit;
    end
  end

  // The flags change only at a commit, a burst's end or switch, and the
  // cycle after a restart pulse, so their clock runs only then.
  logic flags_clk;

  edch_sic_clock_gate u_gate_flags (
    .clk      (clk),
    .enable   (commit_done | symbol_switch | symbol_done | (|usr_restart)),
    .scan_en  (scan_en),
    .gated_clk(flags_clk)
  );

  always_ff @(posedge flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      usr_configured   <= '0;
      usr_pending      <= '0;
      usr_budget_valid <= '0;
      usr_active       <= '0;
      usr_restart      <= '0;
      enabled          <= '0;
      channel_seen     <= '0;
    end else begin
      usr_configured   <= configured_next;
      usr_pending      <= pending_next;
      usr_budget_valid <= budget_valid_next;
      usr_active       <= enabled_next & channel_next;
      usr_restart      <= restart_next;
      enabled          <= enabled_next;
      channel_seen     <= channel_next;
    end
  end

  // Each user's field is written under its own compare, not at a variable
  // offset, because a variable offset reads back as a shift of d_held from a
  // negative start, which simulators of the elaborated netlist disagree on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      usr_d <= '0;
    end else if (commit_done && packet_type == CHANNEL) begin
      for (int user = 0; user < 15; user++) begin
        if (user_bit[user]) begin
          usr_d[10*user +: 10] <= d_held;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    assert (!(commit_done && symbol_done && symbol_done_user == packet_user))
      else $error("commit and burst of user %0d overlap", packet_user);
  end

endmodule
