module edch_sic_hb_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hb_valid,
  input  logic        hb_first,
  input  logic [31:0] hb_data,
  output logic        hb_ready,
  input  logic        tb_aligned,
  input  logic        tb_period_start,
  input  logic [2:0]  tb_fill_tag,
  input  logic        tb_realign,
  input  logic        lookup_req,
  input  logic [3:0]  lookup_user,
  input  logic [2:0]  lookup_tag,
  output logic        lookup_ack,
  output logic        lookup_hit,
  output logic        lookup_valid,
  output logic [15:0] lookup_data,
  input  logic        consume,
  input  logic [3:0]  consume_user,
  input  logic [2:0]  consume_tag,
  output logic        hbm_men,
  output logic        hbm_wen,
  output logic        hbm_ren,
  output logic [7:0]  hbm_addr,
  output logic [15:0] hbm_din,
  input  logic [15:0] hbm_dout,
  output logic        late,
  output logic        packet_error
);

  typedef enum logic [1:0] {
    IDLE,
    WORDS,
    WRITE
  } state_t;

  logic        head_valid;
  logic        head_first;
  logic [31:0] head_data;
  logic        pop;

  state_t      state;
  logic        discard;
  logic [3:0]  set_user;
  logic [2:0]  set_tag;
  logic [1:0]  word_index;
  logic [2:0]  write_index;
  logic [31:0] held_word [2];

  logic [29:0] set_valid;
  logic [29:0] set_looked_up;
  logic [2:0]  set_stored_tag [30];
  logic [2:0]  stored_distance [30];
  logic [29:0] set_expired;
  logic [31:0] valid_of;
  logic [31:0] looked_up_of;
  logic [2:0]  stored_tag_of [32];
  logic [2:0]  write_distance;

  logic [3:0]  header_user;
  logic [2:0]  header_tag;
  logic [2:0]  distance;
  logic        header_taken;
  logic        buffer_word;

  logic        lookup_active;
  logic [2:0]  lookup_index;
  logic        lookup_read;
  logic        lookup_pipe;
  logic        write_issue;
  logic        write_last;
  logic [15:0] write_data;
  logic [4:0]  lookup_slot;
  logic [4:0]  set_slot;
  logic [4:0]  consume_slot;
  logic        same_set;

  edch_sic_stream_input u_stream (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (tb_aligned),
    .port_valid(hb_valid),
    .port_first(hb_first),
    .port_data (hb_data),
    .port_ready(hb_ready),
    .head_valid(head_valid),
    .head_first(head_first),
    .head_data (head_data),
    .pop       (pop),
    .flush     (~tb_aligned),
    .hold      (1'b0),
    .stage_first(),
    .stage_low ()
  );

  // header checks
  assign header_user = head_data[3:0];
  assign header_tag  = head_data[6:4];
  assign distance    = header_tag - tb_fill_tag;

  always_comb begin
    pop          = 1'b0;
    late         = 1'b0;
    packet_error = 1'b0;
    header_taken = 1'b0;
    buffer_word  = 1'b0;
    case (state)
      IDLE: begin
        if (tb_aligned && head_valid && !tb_realign) begin
          if (!head_first) begin
            pop          = 1'b1;
            packet_error = ~discard;
          end else if (distance >= 3'd4) begin
            pop  = 1'b1;
            late = 1'b1;
          end else if (distance <= 3'd1) begin
            pop          = 1'b1;
            packet_error = (header_user == 4'd15);
            header_taken = (header_user != 4'd15);
          end
        end
      end
      WORDS: begin
        if (head_valid && head_first) begin
          packet_error = 1'b1;
        end else if (head_valid && word_index != 2'd2) begin
          pop         = 1'b1;
          buffer_word = 1'b1;
        end
      end
      default: begin
        pop = write_last;
      end
    endcase
  end

  // hard-bit RAM port
  // A lookup waits for the writes of a complete set of its slot, but not for
  // a set whose data words are still to come, since the sender may hold them.
  assign same_set    = (state == WRITE) & (set_slot == lookup_slot);
  assign lookup_ack  = lookup_req & ~lookup_active & ~same_set;
  assign lookup_slot = {lookup_user, lookup_tag[0]};
  assign lookup_hit  = valid_of[lookup_slot] & (stored_tag_of[lookup_slot] == lookup_tag);
  assign lookup_read = (lookup_ack & lookup_hit) | lookup_active;
  assign write_issue = (state == WRITE) & ~lookup_read;
  assign write_last  = write_issue & (write_index == 3'd5);
  assign set_slot    = {set_user, set_tag[0]};
  assign consume_slot = {consume_user, consume_tag[0]};

  always_comb begin
    case (write_index)
      3'd0:    write_data = held_word[0][15:0];
      3'd1:    write_data = held_word[0][31:16];
      3'd2:    write_data = held_word[1][15:0];
      3'd3:    write_data = held_word[1][31:16];
      3'd4:    write_data = head_data[15:0];
      default: write_data = head_data[31:16];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hbm_men <= 1'b0;
      hbm_wen <= 1'b0;
      hbm_ren <= 1'b0;
    end else begin
      hbm_men <= lookup_read | write_issue;
      hbm_wen <= write_issue;
      hbm_ren <= lookup_read;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_read) begin
      hbm_addr <= {lookup_user, lookup_tag[0], lookup_index};
    end else if (write_issue) begin
      hbm_addr <= {set_user, set_tag[0], write_index};
      hbm_din  <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    lookup_data <= hbm_dout;
  end

  // lookup sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_active <= 1'b0;
      lookup_index  <= 3'd0;
      lookup_pipe   <= 1'b0;
      lookup_valid  <= 1'b0;
    end else begin
      lookup_pipe  <= hbm_ren;
      lookup_valid <= lookup_pipe;
      if (lookup_read) begin
        lookup_active <= (lookup_index != 3'd5);
        lookup_index  <= (lookup_index == 3'd5) ? 3'd0 : lookup_index + 3'd1;
      end
    end
  end

  // set reception
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      discard     <= 1'b1;
      word_index  <= 2'd0;
      write_index <= 3'd0;
    end else if (tb_realign) begin
      state       <= IDLE;
      discard     <= 1'b1;
      word_index  <= 2'd0;
      write_index <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (late || (packet_error && head_first)) begin
            discard <= 1'b1;
          end
          if (header_taken) begin
            state      <= WORDS;
            word_index <= 2'd0;
          end
        end
        WORDS: begin
          if (packet_error) begin
            state   <= IDLE;
            discard <= 1'b0;
          end else if (buffer_word) begin
            word_index <= word_index + 2'd1;
          end else if (head_valid) begin
            state <= WRITE;
          end
        end
        default: begin
          if (write_issue) begin
            write_index <= write_index + 3'd1;
          end
          if (write_last) begin
            state       <= IDLE;
            discard     <= 1'b0;
            write_index <= 3'd0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (header_taken) begin
      set_user <= header_user;
      set_tag  <= header_tag;
    end
    if (buffer_word) begin
      held_word[word_index[0]] <= head_data;
    end
  end

  // expiry by distance from the fill tag
  // A set whose window has passed is dropped at the period start, and a set
  // that finishes its writes after that start is not kept, so every valid set
  // is at most one period ahead of the fill tag.
  always_comb begin
    for (int slot = 0; slot < 30; slot++) begin
      stored_distance[slot] = set_stored_tag[slot] - tb_fill_tag;
      set_expired[slot]     = tb_period_start & (stored_distance[slot] > 3'd1);
    end
  end

  assign write_distance = set_tag - tb_fill_tag;

  // slots 30 and 31 (user 15) read as empty
  assign valid_of     = {2'b00, set_valid};
  assign looked_up_of = {2'b00, set_looked_up};

  // lookups since the last write by slot
  // A burst's end discards only the set its lookup found, so a newer set
  // written after that lookup stays for the next burst of its tag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_looked_up <= '0;
    end else begin
      if (lookup_ack && lookup_hit) begin
        set_looked_up[lookup_slot] <= 1'b1;
      end
      if (write_last) begin
        set_looked_up[set_slot] <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 30; slot++) begin
      stored_tag_of[slot] = set_stored_tag[slot];
    end
    stored_tag_of[30] = 3'd0;
    stored_tag_of[31] = 3'd0;
  end

  // stored sets by user and tag parity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_valid <= '0;
    end else if (tb_realign) begin
      set_valid <= '0;
    end else begin
      set_valid <= set_valid & ~set_expired;
      if (consume && stored_tag_of[consume_slot] == consume_tag && looked_up_of[consume_slot]) begin
        set_valid[consume_slot] <= 1'b0;
      end
      if (write_last) begin
        set_valid[set_slot] <= (write_distance <= 3'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_last) begin
      set_stored_tag[set_slot] <= set_tag;
    end
  end

endmodule
