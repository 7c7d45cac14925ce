module edch_sic_scheduler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         smp_take,
  input  logic         smp_ant,
  input  logic         smp_sync,
  input  logic         overflow,
  output logic         smp_write,
  output logic [9:0]   smp_pos,

  input  logic [14:0]  usr_active,
  input  logic [149:0] usr_d,

  output logic         tb_aligned,
  output logic         tb_period_start,
  output logic [2:0]   tb_fill_tag,
  output logic [9:0]   tb_fill_fs,
  output logic         tb_fill_buf,
  output logic         tb_realign,
  output logic         tb_closing,
  output logic         tb_near_end,
  output logic         tb_last_slot,
  output logic         tb_end_window,
  output logic         ring_err,

  output logic         run_start,
  output logic         run_stop,
  output logic         run_valid,
  output logic [3:0]   run_user,
  output logic [9:0]   run_fs,
  output logic         run_buf,
  output logic [9:0]   run_pos,
  output logic         next_valid,
  output logic [3:0]   next_user,
  output logic [9:0]   next_d,
  output logic [9:0]   next_fs,
  output logic         next_buf,

  output logic         stream_en,
  output logic [2:0]   stream_slot
);

  localparam int USERS = 15;
  localparam logic [10:0] LAST_CYCLE = 11'd1919;
  localparam logic [10:0] CLOSE_CYCLE = 11'd1912;
  // ready of an LLR word in cycles 1896 to 1911 is set a cycle ahead
  localparam logic [10:0] NEAR_END_CYCLE = 11'd1895;
  // period 0 begins 70 cycles after the aligning sync is taken, about 77 after its capture
  localparam logic [10:0] ARM_CYCLE = 11'd1851;

  typedef enum logic [1:0] {
    UNALIGNED,
    ARMING,
    ALIGNED
  } state_t;

  state_t      state;
  logic        counted;
  logic [10:0] cycle;
  logic [2:0]  period;
  logic [2:0]  age;
  logic [9:0]  fs_now;
  logic [9:0]  fs_fill;
  logic [9:0]  fs_run;
  logic [6:0]  pos_index;
  logic [5:0]  pos_segment;
  logic [2:0]  last_segment;

  // sample position and sync checks
  logic       sync_taken;
  logic       align_now;
  logic       sync_error;
  logic       period_error;
  logic       error;
  logic       period_end;
  logic [9:0] fs_sync;
  logic [9:0] fs_now_next;
  logic [3:0] realign_slot;
  logic [9:0] fs_start;
  logic       index_wrap;
  logic       segment_wrap;

  assign sync_taken = smp_take && smp_sync;
  assign period_end = (state != UNALIGNED) && (cycle == LAST_CYCLE);
  assign sync_error = sync_taken && (state != UNALIGNED) && (smp_ant || pos_index != 7'd0 || pos_segment != 6'd0);
  assign period_error = period_end && (state == ALIGNED) && (last_segment != (fs_now[2:0] + 3'd1));
  assign error = overflow || sync_error || period_error;
  assign align_now = sync_taken && !smp_ant && (state == UNALIGNED) && !overflow;

  assign smp_write = smp_take && !error && (state != UNALIGNED || align_now);
  assign smp_pos = (state == UNALIGNED) ? 10'd0 : {pos_segment[2:0], pos_index};

  // The time base runs on after a ring error, because the sample clock keeps to
  // the same reference. A sync taken in the second half of a period starts the
  // next segment, and the new alignment takes the slot start nearest to it.
  assign fs_sync = (cycle < 11'd891) ? fs_now : fs_now_next;

  always_comb begin
    realign_slot = 4'd0;
    for (int k = 1; k < 15; k++) begin
      if (fs_sync >= 10'(40 * k - 20)) begin
        realign_slot = 4'(k);
      end
    end
    if (!counted || fs_sync >= 10'd580) begin
      realign_slot = 4'd0;
    end
  end

  assign fs_start = {realign_slot, 5'd0} + {2'd0, realign_slot, 3'd0};
  assign index_wrap = (pos_index == 7'd127);
  assign segment_wrap = (pos_segment == 6'd39);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted      <= 1'b0;
      pos_index    <= '0;
      pos_segment  <= '0;
      last_segment <= '0;
    end else if (align_now) begin
      counted      <= 1'b1;
      pos_index    <= '0;
      pos_segment  <= '0;
      last_segment <= '0;
    end else if (smp_take && state != UNALIGNED && !error) begin
      last_segment <= pos_segment[2:0];
      if (smp_ant) begin
        pos_index <= pos_index + 7'd1;
        if (index_wrap) begin
          pos_segment <= segment_wrap ? 6'd0 : pos_segment + 6'd1;
        end
      end
    end
  end

  // time base
  logic [9:0] fs_fill_next;
  logic [9:0] fs_run_next;

  assign fs_now_next = (fs_now == 10'd599) ? 10'd0 : fs_now + 10'd1;
  assign fs_fill_next = (fs_fill == 10'd599) ? 10'd0 : fs_fill + 10'd1;
  assign fs_run_next = (fs_run == 10'd599) ? 10'd0 : fs_run + 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= UNALIGNED;
      cycle           <= '0;
      period          <= '0;
      age             <= '0;
      fs_now          <= '0;
      fs_fill         <= '0;
      fs_run          <= '0;
      tb_period_start <= 1'b0;
      tb_realign      <= 1'b0;
      ring_err        <= 1'b0;
      run_stop        <= 1'b0;
    end else begin
      tb_period_start <= 1'b0;
      tb_realign      <= 1'b0;
      ring_err        <= error;
      run_stop        <= 1'b0;
      if (error || (state == UNALIGNED && !align_now)) begin
        if (error && state != UNALIGNED) begin
          tb_realign <= 1'b1;
          run_stop   <= 1'b1;
        end
        state  <= UNALIGNED;
        cycle  <= (cycle == LAST_CYCLE) ? 11'd0 : cycle + 11'd1;
        fs_now <= (cycle == LAST_CYCLE) ? fs_now_next : fs_now;
      end else if (align_now) begin
        state   <= ARMING;
        cycle   <= ARM_CYCLE;
        fs_now  <= (fs_start == 10'd0) ? 10'd599 : fs_start - 10'd1;
        fs_fill <= (fs_start == 10'd0) ? 10'd594 : fs_start - 10'd6;
        fs_run  <= (fs_start == 10'd0) ? 10'd593 : fs_start - 10'd7;
      end else if (state != UNALIGNED) begin
        if (period_end) begin
          cycle           <= '0;
          tb_period_start <= 1'b1;
          fs_now          <= fs_now_next;
          fs_fill         <= fs_fill_next;
          fs_run          <= fs_run_next;
          if (state == ARMING) begin
            state  <= ALIGNED;
            period <= '0;
            age    <= '0;
          end else begin
            period <= period + 3'd1;
            if (age != 3'd7) begin
              age <= age + 3'd1;
            end
          end
        end else begin
          cycle <= cycle + 11'd1;
        end
      end
    end
  end

  assign tb_aligned = (state == ALIGNED);
  assign tb_fill_fs = fs_fill;
  assign tb_fill_tag = fs_fill[2:0];
  assign tb_fill_buf = ~period[0];
  assign stream_en = (state == ALIGNED) && (age == 3'd7);
  assign stream_slot = fs_now[2:0] + 3'd1;
  assign tb_closing = (state == ALIGNED) && (cycle >= CLOSE_CYCLE);
  assign tb_near_end = (state == ALIGNED) && (cycle >= NEAR_END_CYCLE) && (cycle < CLOSE_CYCLE - 11'd1);
  assign tb_last_slot = (state == ALIGNED) && (cycle[10:7] == 4'd14);
  assign tb_end_window = (state == ALIGNED) && (cycle >= NEAR_END_CYCLE);

  // run order, sorted over the first cycles of a period
  logic [14:0] sort_entry [USERS];
  logic [14:0] order_entry [USERS];
  logic [3:0]  sort_pass;
  logic        sort_busy;
  logic        sort_ready;
  logic        sort_load;
  logic        sort_clk;
  logic        order_clk;
  logic        order_load;

  assign sort_load = tb_period_start;
  assign order_load = tb_period_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sort_pass  <= '0;
      sort_busy  <= 1'b0;
      sort_ready <= 1'b0;
    end else begin
      if (error) begin
        sort_busy  <= 1'b0;
        sort_ready <= 1'b0;
      end else if (sort_load) begin
        sort_pass  <= '0;
        sort_busy  <= 1'b1;
        sort_ready <= 1'b0;
      end else if (sort_busy) begin
        sort_pass <= sort_pass + 4'd1;
        if (sort_pass == 4'd14) begin
          sort_busy  <= 1'b0;
          sort_ready <= 1'b1;
        end
      end
    end
  end

  edch_sic_clock_gate u_gate_sort (
    .clk      (clk),
    .enable   (sort_load || sort_busy),
    .scan_en  (scan_en),
    .gated_clk(sort_clk)
  );

  edch_sic_clock_gate u_gate_order (
    .clk      (clk),
    .enable   (order_load),
    .scan_en  (scan_en),
    .gated_clk(order_clk)
  );

  // entry: active, d, user; key sorts by active, then d, then lower user
  function automatic logic [14:0] entry_key(input logic [14:0] entry);
    return {entry[14:4], ~entry[3:0]};
  endfunction

  logic [14:0] sort_swap [USERS];

  always_comb begin
    for (int i = 0; i < USERS; i++) begin
      sort_swap[i] = sort_entry[i];
    end
    for (int i = 0; i < USERS - 1; i++) begin
      if ((i % 2) == int'(sort_pass[0])) begin
        if (entry_key(sort_entry[i]) < entry_key(sort_entry[i + 1])) begin
          sort_swap[i]     = sort_entry[i + 1];
          sort_swap[i + 1] = sort_entry[i];
        end
      end
    end
  end

  always_ff @(posedge sort_clk) begin
    for (int i = 0; i < USERS; i++) begin
      if (sort_load) begin
        sort_entry[i] <= {usr_active[i], usr_d[10 * i +: 10], 4'(i)};
      end else begin
        sort_entry[i] <= sort_swap[i];
      end
    end
  end

  // order in use; period 0 after an alignment has only idle slots
  always_ff @(posedge order_clk) begin
    for (int i = 0; i < USERS; i++) begin
      order_entry[i] <= sort_entry[i] & {sort_ready, 14'h3fff};
    end
  end

  // run slots
  logic [3:0]  next_slot;
  logic        slot_start;
  logic [14:0] run_entry;
  logic [14:0] next_entry;

  logic        buf_next;

  assign slot_start = period_end || (state == ALIGNED && cycle[6:0] == 7'd127);
  assign next_slot = period_end ? 4'd0 : cycle[10:7] + 4'd1;
  assign buf_next = (state == ALIGNED) ? ~period[0] : 1'b0;

  always_comb begin
    run_entry = order_entry[0];
    next_entry = order_entry[1];
    if (period_end) begin
      run_entry = sort_entry[0] & {sort_ready, 14'h3fff};
      next_entry = sort_entry[1] & {sort_ready, 14'h3fff};
    end else begin
      for (int i = 1; i < USERS; i++) begin
        if (next_slot == 4'(i)) begin
          run_entry = order_entry[i];
        end
      end
      for (int i = 1; i < USERS - 1; i++) begin
        if (next_slot == 4'(i)) begin
          next_entry = order_entry[i + 1];
        end
      end
      if (next_slot == 4'd14) begin
        next_entry = sort_entry[0] & {sort_ready, 14'h3fff};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_start  <= 1'b0;
      run_valid  <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      run_start <= 1'b0;
      if (error) begin
        run_valid  <= 1'b0;
        next_valid <= 1'b0;
      end else if (slot_start) begin
        run_start  <= 1'b1;
        run_valid  <= run_entry[14];
        next_valid <= next_entry[14];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      run_user  <= run_entry[3:0];
      run_fs    <= period_end ? fs_run_next : fs_run;
      run_buf   <= period_end ? buf_next : period[0];
      run_pos   <= {(period_end ? fs_run_next[2:0] : fs_run[2:0]), 7'd0} + run_entry[13:4];
      next_user <= next_entry[3:0];
      next_d    <= next_entry[13:4];
      if (next_slot == 4'd14) begin
        next_fs  <= fs_run_next;
        next_buf <= ~period[0];
      end else begin
        next_fs  <= period_end ? fs_run_next : fs_run;
        next_buf <= period_end ? buf_next : period[0];
      end
    end
  end

endmodule
