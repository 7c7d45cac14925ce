--- a/rtl/edch_sic_ctx_arbiter.sv
+++ b/rtl/edch_sic_ctx_arbiter.sv
@@ -1,6 +1,7 @@
 module edch_sic_ctx_arbiter (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        ctxb_req,
   input  logic        ctxb_we,
   input  logic [7:0]  ctxb_addr,
@@ -33,6 +34,7 @@
 
   logic [1:0]  backend_read;
   logic [1:0]  symbol_read;
+  logic        ctx_din_clk;
 
   // fixed priority grant
   assign ctxb_gnt    = ctxb_req;
@@ -70,11 +72,16 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (grant_any) begin
-      ctx_addr <= grant_addr;
-      ctx_din  <= grant_wdata;
-    end
+  edch_sic_clock_gate u_gate_ctx_din (
+    .clk      (clk),
+    .enable   (grant_any),
+    .scan_en  (scan_en),
+    .gated_clk(ctx_din_clk)
+  );
+
+  always_ff @(posedge ctx_din_clk) begin
+    ctx_addr <= grant_addr;
+    ctx_din  <= grant_wdata;
   end
 
   // read valid pipeline
--- a/rtl/edch_sic_front.sv
+++ b/rtl/edch_sic_front.sv
@@ -188,6 +188,7 @@
   edch_sic_hb_input u_hard_bit_input (
     .clk         (clk),
     .rst_n       (rst_n),
+    .scan_en     (scan_en),
     .hb_valid    (hb_valid),
     .hb_first    (hb_first),
     .hb_data     (hb_data),
@@ -219,6 +220,7 @@
   edch_sic_ctx_arbiter u_context_arbiter (
     .clk          (clk),
     .rst_n        (rst_n),
+    .scan_en      (scan_en),
     .ctxb_req     (ctxb_req),
     .ctxb_we      (ctxb_we),
     .ctxb_addr    (ctxb_addr),
--- a/rtl/edch_sic_hb_input.sv
+++ b/rtl/edch_sic_hb_input.sv
@@ -1,6 +1,7 @@
 module edch_sic_hb_input (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        hb_valid,
   input  logic        hb_first,
   input  logic [31:0] hb_data,
@@ -73,10 +74,16 @@
   logic [4:0]  set_slot;
   logic [4:0]  consume_slot;
   logic        same_set;
+  logic        hbm_addr_clk;
+  logic        hbm_din_clk;
+  logic        set_user_clk;
+  logic        held_word_clk;
+  logic        set_stored_tag_clk;
 
   edch_sic_stream_input u_stream (
     .clk       (clk),
     .rst_n     (rst_n),
+    .scan_en   (scan_en),
     .enable    (tb_aligned),
     .port_valid(hb_valid),
     .port_first(hb_first),
@@ -165,15 +172,32 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  edch_sic_clock_gate u_gate_hbm_addr (
+    .clk      (clk),
+    .enable   (lookup_read | write_issue),
+    .scan_en  (scan_en),
+    .gated_clk(hbm_addr_clk)
+  );
+
+  edch_sic_clock_gate u_gate_hbm_din (
+    .clk      (clk),
+    .enable   (write_issue),
+    .scan_en  (scan_en),
+    .gated_clk(hbm_din_clk)
+  );
+
+  always_ff @(posedge hbm_addr_clk) begin
     if (lookup_read) begin
       hbm_addr <= {lookup_user, lookup_tag[0], lookup_index};
-    end else if (write_issue) begin
+    end else begin
       hbm_addr <= {set_user, set_tag[0], write_index};
-      hbm_din  <= write_data;
     end
   end
 
+  always_ff @(posedge hbm_din_clk) begin
+    hbm_din <= write_data;
+  end
+
   always_ff @(posedge clk) begin
     lookup_data <= hbm_dout;
   end
@@ -242,14 +266,27 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (header_taken) begin
-      set_user <= header_user;
-      set_tag  <= header_tag;
-    end
-    if (buffer_word) begin
-      held_word[word_index[0]] <= head_data;
-    end
+  edch_sic_clock_gate u_gate_set_user (
+    .clk      (clk),
+    .enable   (header_taken),
+    .scan_en  (scan_en),
+    .gated_clk(set_user_clk)
+  );
+
+  edch_sic_clock_gate u_gate_held_word (
+    .clk      (clk),
+    .enable   (buffer_word),
+    .scan_en  (scan_en),
+    .gated_clk(held_word_clk)
+  );
+
+  always_ff @(posedge set_user_clk) begin
+    set_user <= header_user;
+    set_tag  <= header_tag;
+  end
+
+  always_ff @(posedge held_word_clk) begin
+    held_word[word_index[0]] <= head_data;
   end
 
   // expiry by distance from the fill tag
@@ -293,10 +330,15 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (write_last) begin
-      set_stored_tag[set_slot] <= set_tag;
-    end
+  edch_sic_clock_gate u_gate_set_stored_tag (
+    .clk      (clk),
+    .enable   (write_last),
+    .scan_en  (scan_en),
+    .gated_clk(set_stored_tag_clk)
+  );
+
+  always_ff @(posedge set_stored_tag_clk) begin
+    set_stored_tag[set_slot] <= set_tag;
   end
 
 endmodule
--- a/rtl/edch_sic_pkt_decoder.sv
+++ b/rtl/edch_sic_pkt_decoder.sv
@@ -74,6 +74,9 @@
   logic        header_known;
 
   logic        payload_clk;
+  logic        word_count_clk;
+  logic        packet_clk;
+  logic        usr_d_clk;
   logic [23:0] slot_low [SLOTS];
   logic [23:0] slot_high [SLOTS];
   logic [SLOTS-1:0] low_write;
@@ -105,6 +108,7 @@
   edch_sic_stream_input u_stream (
     .clk       (clk),
     .rst_n     (rst_n),
+    .scan_en   (scan_en),
     .enable    (1'b1),
     .port_valid(est_valid),
     .port_first(est_first),
@@ -239,9 +243,8 @@
   // packet state
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      state      <= IDLE;
-      discard    <= 1'b1;
-      word_count <= 4'd0;
+      state   <= IDLE;
+      discard <= 1'b1;
     end else begin
       if (header_taken) begin
         discard <= ~(header_accepted | status_clear);
@@ -249,8 +252,7 @@
       case (state)
         IDLE, PAYLOAD: begin
           if (header_accepted) begin
-            state      <= PAYLOAD;
-            word_count <= 4'd0;
+            state <= PAYLOAD;
           end else if (header_taken) begin
             state <= IDLE;
           end else if (payload_drop) begin
@@ -259,8 +261,6 @@
           end else if (payload_last) begin
             state   <= CLAIM;
             discard <= 1'b0;
-          end else if (payload_taken) begin
-            word_count <= word_count + 4'd1;
           end
         end
         CLAIM: begin
@@ -284,13 +284,36 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (header_accepted) begin
-      packet_type <= header_type;
-      packet_user <= header_user;
+  // payload word count
+  edch_sic_clock_gate u_gate_word_count (
+    .clk      (clk),
+    .enable   (header_accepted | (payload_taken & ~payload_drop & ~payload_last)),
+    .scan_en  (scan_en),
+    .gated_clk(word_count_clk)
+  );
+
+  always_ff @(posedge word_count_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      word_count <= 4'd0;
+    end else if (header_accepted) begin
+      word_count <= 4'd0;
+    end else begin
+      word_count <= word_count + 4'd1;
     end
   end
 
+  edch_sic_clock_gate u_gate_packet (
+    .clk      (clk),
+    .enable   (header_accepted),
+    .scan_en  (scan_en),
+    .gated_clk(packet_clk)
+  );
+
+  always_ff @(posedge packet_clk) begin
+    packet_type <= header_type;
+    packet_user <= header_user;
+  end
+
   // commit interlock
   // The claim is raised for a cycle before the first write and dropped if
   // the preload or a burst of the same user began in that cycle, because
@@ -398,13 +421,20 @@
     end
   end
 
+  edch_sic_clock_gate u_gate_usr_d (
+    .clk      (clk),
+    .enable   (commit_done && packet_type == CHANNEL),
+    .scan_en  (scan_en),
+    .gated_clk(usr_d_clk)
+  );
+
   // Each user's field is written under its own compare, not at a variable
   // offset, because a variable offset reads back as a shift of d_held from a
   // negative start, which simulators of the elaborated netlist disagree on.
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge usr_d_clk or negedge rst_n) begin
     if (!rst_n) begin
       usr_d <= '0;
-    end else if (commit_done && packet_type == CHANNEL) begin
+    end else begin
       for (int user = 0; user < 15; user++) begin
         if (user_bit[user]) begin
           usr_d[10*user +: 10] <= d_held;
--- a/rtl/edch_sic_residual.sv
+++ b/rtl/edch_sic_residual.sv
@@ -199,6 +199,7 @@
   logic       stream_par;
   logic       run_read;
   logic       run_par;
+  logic       stream_index_clk;
 
   assign stream_due = stream_en && (tb_period_start || stream_cycle == 4'd0);
   assign stream_want = stream_due || stream_pend;
@@ -212,16 +213,13 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       stream_cycle <= '0;
-      stream_index <= '0;
       stream_pend  <= 1'b0;
       stream_k     <= '0;
     end else begin
       if (tb_period_start) begin
         stream_cycle <= 4'd1;
-        stream_index <= 7'd0;
       end else if (stream_cycle == 4'd14) begin
         stream_cycle <= 4'd0;
-        stream_index <= stream_index + 7'd1;
       end else begin
         stream_cycle <= stream_cycle + 4'd1;
       end
@@ -232,6 +230,23 @@
     end
   end
 
+  edch_sic_clock_gate u_gate_stream_index (
+    .clk      (clk),
+    .enable   (tb_period_start || stream_cycle == 4'd14),
+    .scan_en  (scan_en),
+    .gated_clk(stream_index_clk)
+  );
+
+  always_ff @(posedge stream_index_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stream_index <= '0;
+    end else if (tb_period_start) begin
+      stream_index <= 7'd0;
+    end else begin
+      stream_index <= stream_index + 7'd1;
+    end
+  end
+
   // port A, both antennas of a bank together
   logic even_read_d;
   logic odd_read_d;
--- a/rtl/edch_sic_scheduler.sv
+++ b/rtl/edch_sic_scheduler.sv
@@ -74,6 +74,8 @@
   logic [9:0] fs_start;
   logic       index_wrap;
   logic       segment_wrap;
+  logic       pos_segment_clk;
+  logic       pos_index_clk;
 
   assign sync_taken = smp_take && smp_sync;
   assign period_end = (state != UNALIGNED) && (cycle == LAST_CYCLE);
@@ -109,28 +111,54 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       counted      <= 1'b0;
-      pos_index    <= '0;
-      pos_segment  <= '0;
       last_segment <= '0;
     end else if (align_now) begin
       counted      <= 1'b1;
-      pos_index    <= '0;
-      pos_segment  <= '0;
       last_segment <= '0;
     end else if (smp_take && state != UNALIGNED && !error) begin
       last_segment <= pos_segment[2:0];
-      if (smp_ant) begin
-        pos_index <= pos_index + 7'd1;
-        if (index_wrap) begin
-          pos_segment <= segment_wrap ? 6'd0 : pos_segment + 6'd1;
-        end
-      end
+    end
+  end
+
+  edch_sic_clock_gate u_gate_pos_index (
+    .clk      (clk),
+    .enable   (align_now || (smp_take && state != UNALIGNED && !error && smp_ant)),
+    .scan_en  (scan_en),
+    .gated_clk(pos_index_clk)
+  );
+
+  always_ff @(posedge pos_index_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pos_index <= '0;
+    end else if (align_now) begin
+      pos_index <= '0;
+    end else begin
+      pos_index <= pos_index + 7'd1;
+    end
+  end
+
+  edch_sic_clock_gate u_gate_pos_segment (
+    .clk      (clk),
+    .enable   (align_now || (smp_take && state != UNALIGNED && !error && smp_ant && index_wrap)),
+    .scan_en  (scan_en),
+    .gated_clk(pos_segment_clk)
+  );
+
+  always_ff @(posedge pos_segment_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pos_segment <= '0;
+    end else if (align_now || segment_wrap) begin
+      pos_segment <= '0;
+    end else begin
+      pos_segment <= pos_segment + 6'd1;
     end
   end
 
   // time base
   logic [9:0] fs_fill_next;
   logic [9:0] fs_run_next;
+  logic       fs_now_clk;
+  logic       fill_run_clk;
 
   assign fs_now_next = (fs_now == 10'd599) ? 10'd0 : fs_now + 10'd1;
   assign fs_fill_next = (fs_fill == 10'd599) ? 10'd0 : fs_fill + 10'd1;
@@ -142,9 +170,6 @@
       cycle           <= '0;
       period          <= '0;
       age             <= '0;
-      fs_now          <= '0;
-      fs_fill         <= '0;
-      fs_run          <= '0;
       tb_period_start <= 1'b0;
       tb_realign      <= 1'b0;
       ring_err        <= 1'b0;
@@ -159,22 +184,15 @@
           tb_realign <= 1'b1;
           run_stop   <= 1'b1;
         end
-        state  <= UNALIGNED;
-        cycle  <= (cycle == LAST_CYCLE) ? 11'd0 : cycle + 11'd1;
-        fs_now <= (cycle == LAST_CYCLE) ? fs_now_next : fs_now;
+        state <= UNALIGNED;
+        cycle <= (cycle == LAST_CYCLE) ? 11'd0 : cycle + 11'd1;
       end else if (align_now) begin
-        state   <= ARMING;
-        cycle   <= ARM_CYCLE;
-        fs_now  <= (fs_start == 10'd0) ? 10'd599 : fs_start - 10'd1;
-        fs_fill <= (fs_start == 10'd0) ? 10'd594 : fs_start - 10'd6;
-        fs_run  <= (fs_start == 10'd0) ? 10'd593 : fs_start - 10'd7;
+        state <= ARMING;
+        cycle <= ARM_CYCLE;
       end else if (state != UNALIGNED) begin
         if (period_end) begin
           cycle           <= '0;
           tb_period_start <= 1'b1;
-          fs_now          <= fs_now_next;
-          fs_fill         <= fs_fill_next;
-          fs_run          <= fs_run_next;
           if (state == ARMING) begin
             state  <= ALIGNED;
             period <= '0;
@@ -192,6 +210,45 @@
     end
   end
 
+  // The present frame position moves at the end of every period, aligned or
+  // not, and the fill and run positions only with an aligned period.
+  edch_sic_clock_gate u_gate_fs_now (
+    .clk      (clk),
+    .enable   (align_now || cycle == LAST_CYCLE),
+    .scan_en  (scan_en),
+    .gated_clk(fs_now_clk)
+  );
+
+  edch_sic_clock_gate u_gate_fill_run (
+    .clk      (clk),
+    .enable   (align_now || (period_end && !error)),
+    .scan_en  (scan_en),
+    .gated_clk(fill_run_clk)
+  );
+
+  always_ff @(posedge fs_now_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fs_now <= '0;
+    end else if (align_now) begin
+      fs_now <= (fs_start == 10'd0) ? 10'd599 : fs_start - 10'd1;
+    end else begin
+      fs_now <= fs_now_next;
+    end
+  end
+
+  always_ff @(posedge fill_run_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fs_fill <= '0;
+      fs_run  <= '0;
+    end else if (align_now) begin
+      fs_fill <= (fs_start == 10'd0) ? 10'd594 : fs_start - 10'd6;
+      fs_run  <= (fs_start == 10'd0) ? 10'd593 : fs_start - 10'd7;
+    end else begin
+      fs_fill <= fs_fill_next;
+      fs_run  <= fs_run_next;
+    end
+  end
+
   assign tb_aligned = (state == ALIGNED);
   assign tb_fill_fs = fs_fill;
   assign tb_fill_tag = fs_fill[2:0];
@@ -207,6 +264,7 @@
   logic        sort_ready;
   logic        sort_load;
   logic        sort_clk;
+  logic        sort_pass_clk;
   logic        order_clk;
   logic        order_load;
 
@@ -215,7 +273,6 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      sort_pass  <= '0;
       sort_busy  <= 1'b0;
       sort_ready <= 1'b0;
     end else begin
@@ -223,11 +280,9 @@
         sort_busy  <= 1'b0;
         sort_ready <= 1'b0;
       end else if (sort_load) begin
-        sort_pass  <= '0;
         sort_busy  <= 1'b1;
         sort_ready <= 1'b0;
       end else if (sort_busy) begin
-        sort_pass <= sort_pass + 4'd1;
         if (sort_pass == 4'd14) begin
           sort_busy  <= 1'b0;
           sort_ready <= 1'b1;
@@ -236,6 +291,23 @@
     end
   end
 
+  edch_sic_clock_gate u_gate_sort_pass (
+    .clk      (clk),
+    .enable   (!error && (sort_load || sort_busy)),
+    .scan_en  (scan_en),
+    .gated_clk(sort_pass_clk)
+  );
+
+  always_ff @(posedge sort_pass_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sort_pass <= '0;
+    end else if (sort_load) begin
+      sort_pass <= '0;
+    end else begin
+      sort_pass <= sort_pass + 4'd1;
+    end
+  end
+
   edch_sic_clock_gate u_gate_sort (
     .clk      (clk),
     .enable   (sort_load || sort_busy),
@@ -295,6 +367,7 @@
   logic [14:0] next_entry;
 
   logic        buf_next;
+  logic        slot_clk;
 
   assign slot_start = period_end || (state == ALIGNED && cycle[6:0] == 7'd127);
   assign next_slot = period_end ? 4'd0 : cycle[10:7] + 4'd1;
@@ -341,21 +414,26 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (slot_start) begin
-      run_user  <= run_entry[3:0];
-      run_fs    <= period_end ? fs_run_next : fs_run;
-      run_buf   <= period_end ? buf_next : period[0];
-      run_pos   <= {(period_end ? fs_run_next[2:0] : fs_run[2:0]), 7'd0} + run_entry[13:4];
-      next_user <= next_entry[3:0];
-      next_d    <= next_entry[13:4];
-      if (next_slot == 4'd14) begin
-        next_fs  <= fs_run_next;
-        next_buf <= ~period[0];
-      end else begin
-        next_fs  <= period_end ? fs_run_next : fs_run;
-        next_buf <= period_end ? buf_next : period[0];
-      end
+  edch_sic_clock_gate u_gate_slot (
+    .clk      (clk),
+    .enable   (slot_start),
+    .scan_en  (scan_en),
+    .gated_clk(slot_clk)
+  );
+
+  always_ff @(posedge slot_clk) begin
+    run_user  <= run_entry[3:0];
+    run_fs    <= period_end ? fs_run_next : fs_run;
+    run_buf   <= period_end ? buf_next : period[0];
+    run_pos   <= {(period_end ? fs_run_next[2:0] : fs_run[2:0]), 7'd0} + run_entry[13:4];
+    next_user <= next_entry[3:0];
+    next_d    <= next_entry[13:4];
+    if (next_slot == 4'd14) begin
+      next_fs  <= fs_run_next;
+      next_buf <= ~period[0];
+    end else begin
+      next_fs  <= period_end ? fs_run_next : fs_run;
+      next_buf <= period_end ? buf_next : period[0];
     end
   end
 
--- a/rtl/edch_sic_scrambler.sv
+++ b/rtl/edch_sic_scrambler.sv
@@ -1,5 +1,6 @@
 module edch_sic_scrambler (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        step,
   input  logic        odd,
   input  logic        load_x,
@@ -17,10 +18,18 @@
   logic [24:0] y;
   logic        c2;
   logic        c2_even;
+  logic        state_clk;
 
   assign c2 = x[4] ^ x[7] ^ x[18] ^ y[4] ^ y[6] ^ y[17];
 
-  always_ff @(posedge clk) begin
+  edch_sic_clock_gate u_gate_state (
+    .clk      (clk),
+    .enable   (load_x | load_y | step),
+    .scan_en  (scan_en),
+    .gated_clk(state_clk)
+  );
+
+  always_ff @(posedge state_clk) begin
     if (load_x) begin
       x <= x_in;
     end else if (step) begin
--- a/rtl/edch_sic_spreader.sv
+++ b/rtl/edch_sic_spreader.sv
@@ -155,6 +155,7 @@
   logic [3:0] cur_user;
   logic [9:0] cur_fs;
   logic       staged;
+  logic       cur_fs_clk;
 
   assign staged = staged_of[cur_user];
 
@@ -194,11 +195,16 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (run_start) begin
-      cur_user <= run_user;
-      cur_fs   <= run_fs;
-    end
+  edch_sic_clock_gate u_gate_cur_fs (
+    .clk      (clk),
+    .enable   (run_start),
+    .scan_en  (scan_en),
+    .gated_clk(cur_fs_clk)
+  );
+
+  always_ff @(posedge cur_fs_clk) begin
+    cur_user <= run_user;
+    cur_fs   <= run_fs;
   end
 
   always_comb begin
@@ -325,12 +331,18 @@
   // gain set and code enables of the burst, zero without a burst
   logic [19:0] gains;
   logic [3:0]  enables;
+  logic        gains_clk;
 
-  always_ff @(posedge clk) begin
-    if (running && pos == LOAD_SIDE) begin
-      gains   <= (cur_ok && staged && !cur_skewed) ? stgr_rdata[19:0] : '0;
-      enables <= (cur_ok && staged && !cur_skewed) ? stgr_rdata[23:20] : '0;
-    end
+  edch_sic_clock_gate u_gate_gains (
+    .clk      (clk),
+    .enable   (running && pos == LOAD_SIDE),
+    .scan_en  (scan_en),
+    .gated_clk(gains_clk)
+  );
+
+  always_ff @(posedge gains_clk) begin
+    gains   <= (cur_ok && staged && !cur_skewed) ? stgr_rdata[19:0] : '0;
+    enables <= (cur_ok && staged && !cur_skewed) ? stgr_rdata[23:20] : '0;
   end
 
   // scrambling code generators for the run and for the tail
@@ -364,6 +376,7 @@
 
   edch_sic_scrambler u_run_code (
     .clk    (clk),
+    .scan_en(scan_en),
     .step   (run_p1),
     .odd    (chip_index[0]),
     .load_x (run_load),
@@ -378,6 +391,7 @@
 
   edch_sic_scrambler u_tail_code (
     .clk    (clk),
+    .scan_en(scan_en),
     .step   (regen_p1),
     .odd    (regen_index[0]),
     .load_x (regen_load_x),
@@ -398,23 +412,41 @@
   logic              run_sign_sf2;
   logic              run_sign_sf4;
   logic              run_sign_q;
+  logic              run_sym34_clk;
+  logic              run_sym12_clk;
+
+  edch_sic_clock_gate u_gate_run_sym12 (
+    .clk      (clk),
+    .enable   (run_p1 && !chip_index[0]),
+    .scan_en  (scan_en),
+    .gated_clk(run_sym12_clk)
+  );
+
+  always_ff @(posedge run_sym12_clk) begin
+    run_sym1 <= enables[0] ? word1[8*chip_index[2:1] +: 8] : '0;
+    run_sym2 <= enables[1] ? word2[8*chip_index[2:1] +: 8] : '0;
+  end
 
   always_ff @(posedge clk) begin
     if (run_p1) begin
-      if (!chip_index[0]) begin
-        run_sym1 <= enables[0] ? word1[8*chip_index[2:1] +: 8] : '0;
-        run_sym2 <= enables[1] ? word2[8*chip_index[2:1] +: 8] : '0;
-      end
-      if (chip_index[1:0] == 2'd0) begin
-        run_sym3 <= enables[2] ? word3[8*chip_index[3:2] +: 8] : '0;
-        run_sym4 <= enables[3] ? word4[8*chip_index[3:2] +: 8] : '0;
-      end
       run_sign_sf2 <= run_neg1 ^ chip_index[0];
       run_sign_sf4 <= run_neg1 ^ chip_index[1];
       run_sign_q   <= run_neg2;
     end
   end
 
+  edch_sic_clock_gate u_gate_run_sym34 (
+    .clk      (clk),
+    .enable   (run_p1 && chip_index[1:0] == 2'd0),
+    .scan_en  (scan_en),
+    .gated_clk(run_sym34_clk)
+  );
+
+  always_ff @(posedge run_sym34_clk) begin
+    run_sym3 <= enables[2] ? word3[8*chip_index[3:2] +: 8] : '0;
+    run_sym4 <= enables[3] ? word4[8*chip_index[3:2] +: 8] : '0;
+  end
+
   // scrambling state at chip 48 with the gain set of the run
   logic        clk_snap;
   logic        snap_load;
@@ -479,6 +511,10 @@
   logic [9:0]  stored_fs_next;
   logic        fs_match;
   logic        fp0;
+  logic        preload_clk;
+  logic        tail_read_clk;
+  logic        coef_word_clk;
+  logic        regen_index_clk;
 
   logic [5:0]  wb_pend;
   logic [2:0]  wb_left;
@@ -591,7 +627,6 @@
       code_go     <= 1'b0;
       regen_busy  <= 1'b0;
       tail_full   <= 1'b0;
-      regen_index <= '0;
     end else begin
       if (run_start || run_stop) begin
         pl_state   <= PL_IDLE;
@@ -623,7 +658,6 @@
               code_go     <= 1'b1;
               regen_busy  <= !pl_cont_now;
               tail_full   <= 1'b0;
-              regen_index <= '0;
             end
           end
           PL_RUN: begin
@@ -637,7 +671,6 @@
               end
             end
             if (regen_p1) begin
-              regen_index <= regen_index + 4'd1;
               if (regen_index[1:0] == 2'd3) begin
                 tail_full <= 1'b0;
                 tail_go   <= pl_tail && regen_index != 4'd15;
@@ -667,21 +700,70 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (pl_state == PL_IDLE) begin
-      pl_user <= next_user;
-      pl_fs   <= next_fs;
-      pl_d    <= next_d;
+  edch_sic_clock_gate u_gate_regen_index (
+    .clk      (clk),
+    .enable   ((pl_go || regen_p1) && !(run_start || run_stop)),
+    .scan_en  (scan_en),
+    .gated_clk(regen_index_clk)
+  );
+
+  always_ff @(posedge regen_index_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      regen_index <= '0;
+    end else if (pl_go) begin
+      regen_index <= '0;
+    end else begin
+      regen_index <= regen_index + 4'd1;
     end
+  end
+
+  always_ff @(posedge clk) begin
     if (coef_delay_load) begin
       pl_skewed <= delays_outside;
     end
+  end
+
+  edch_sic_clock_gate u_gate_preload (
+    .clk      (clk),
+    .enable   (pl_state == PL_IDLE),
+    .scan_en  (scan_en),
+    .gated_clk(preload_clk)
+  );
+
+  always_ff @(posedge preload_clk) begin
+    pl_user <= next_user;
+    pl_fs   <= next_fs;
+    pl_d    <= next_d;
+  end
+
+  // read words; the tail word's gate is u_gate_tail_read, because
+  // u_gate_tail_word already clocks the tail data
+  edch_sic_clock_gate u_gate_tail_read (
+    .clk      (clk),
+    .enable   (pl_go || (rd_fire && rd_tail)),
+    .scan_en  (scan_en),
+    .gated_clk(tail_read_clk)
+  );
+
+  edch_sic_clock_gate u_gate_coef_word (
+    .clk      (clk),
+    .enable   (pl_go || (rd_fire && rd_coef && !rd_tail)),
+    .scan_en  (scan_en),
+    .gated_clk(coef_word_clk)
+  );
+
+  always_ff @(posedge tail_read_clk) begin
     if (pl_go) begin
       tail_word <= WORD_STATE_X;
-      coef_word <= WORD_DELAY;
-    end else if (rd_fire && rd_tail) begin
+    end else begin
       tail_word <= tail_word + 4'd1;
-    end else if (rd_fire && rd_coef) begin
+    end
+  end
+
+  always_ff @(posedge coef_word_clk) begin
+    if (pl_go) begin
+      coef_word <= WORD_DELAY;
+    end else begin
       coef_word <= coef_word + 4'd1;
     end
   end
@@ -694,6 +776,8 @@
   logic [47:0] tail_data;
   logic [19:0] regen_gains;
   logic [3:0]  regen_enables;
+  logic        regen_gains_clk;
+  logic        regen_enables_clk;
 
   assign tail_word_load = rd_back && rd_back_word >= WORD_TAIL;
 
@@ -708,13 +792,32 @@
     tail_data <= ctxb_rdata;
   end
 
-  always_ff @(posedge clk) begin
+  edch_sic_clock_gate u_gate_regen_gains (
+    .clk      (clk),
+    .enable   (pl_go || (rd_back && rd_back_word == WORD_STATE_X)),
+    .scan_en  (scan_en),
+    .gated_clk(regen_gains_clk)
+  );
+
+  edch_sic_clock_gate u_gate_regen_enables (
+    .clk      (clk),
+    .enable   (pl_go || (rd_back && rd_back_word == WORD_STATE_Y)),
+    .scan_en  (scan_en),
+    .gated_clk(regen_enables_clk)
+  );
+
+  always_ff @(posedge regen_gains_clk) begin
     if (pl_go) begin
-      regen_gains   <= '0;
-      regen_enables <= '0;
-    end else if (rd_back && rd_back_word == WORD_STATE_X) begin
+      regen_gains <= '0;
+    end else begin
       regen_gains <= ctxb_rdata[44:25];
-    end else if (rd_back && rd_back_word == WORD_STATE_Y) begin
+    end
+  end
+
+  always_ff @(posedge regen_enables_clk) begin
+    if (pl_go) begin
+      regen_enables <= '0;
+    end else begin
       regen_enables <= fs_match ? ctxb_rdata[28:25] : '0;
     end
   end
@@ -727,20 +830,26 @@
   logic              regen_sign_sf2;
   logic              regen_sign_sf4;
   logic              regen_sign_q;
+  logic              regen_sym_clk;
 
   assign regen_p1 = pl_state == PL_RUN && regen_busy && chip_phase[0] && pos >= REGEN_POS
                     && (tail_full || !pl_tail);
 
-  always_ff @(posedge clk) begin
-    if (regen_p1) begin
-      regen_sym1     <= regen_enables[0] ? tail_data[8*regen_index[1] +: 8] : '0;
-      regen_sym2     <= regen_enables[1] ? tail_data[16 + 8*regen_index[1] +: 8] : '0;
-      regen_sym3     <= regen_enables[2] ? tail_data[39:32] : '0;
-      regen_sym4     <= regen_enables[3] ? tail_data[47:40] : '0;
-      regen_sign_sf2 <= regen_neg1 ^ regen_index[0];
-      regen_sign_sf4 <= regen_neg1 ^ regen_index[1];
-      regen_sign_q   <= regen_neg2;
-    end
+  edch_sic_clock_gate u_gate_regen_sym (
+    .clk      (clk),
+    .enable   (regen_p1),
+    .scan_en  (scan_en),
+    .gated_clk(regen_sym_clk)
+  );
+
+  always_ff @(posedge regen_sym_clk) begin
+    regen_sym1     <= regen_enables[0] ? tail_data[8*regen_index[1] +: 8] : '0;
+    regen_sym2     <= regen_enables[1] ? tail_data[16 + 8*regen_index[1] +: 8] : '0;
+    regen_sym3     <= regen_enables[2] ? tail_data[39:32] : '0;
+    regen_sym4     <= regen_enables[3] ? tail_data[47:40] : '0;
+    regen_sign_sf2 <= regen_neg1 ^ regen_index[0];
+    regen_sign_sf4 <= regen_neg1 ^ regen_index[1];
+    regen_sign_q   <= regen_neg2;
   end
 
   // tail write-back
@@ -749,6 +858,12 @@
   logic        st_cancel;
   logic [3:0]  wb_word;
   logic [47:0] wb_data;
+  logic        store_clk;
+  logic        ctxb_wdata_clk;
+  logic        ctxb_addr_clk;
+  logic        store_start;
+  logic        store_high;
+  logic        wb_pend_clk;
 
   always_comb begin
     wb_item = 3'd3;
@@ -800,30 +915,47 @@
                                || (pos == STORE_HIGH_LAST && wb_pend[5:4] != '0)
                                || (pos == STORE_LOW && wb_left != '0));
   assign wb_abort = (run_stop && wb_left != '0) || wb_late;
+  assign store_start = running && pos == STORE_LOW && cur_ok && !cur_cancel && !run_stop;
+  assign store_high = running && pos == STORE_HIGH && wb_left != '0;
+
+  edch_sic_clock_gate u_gate_wb_pend (
+    .clk      (clk),
+    .enable   (store_start || wb_abort || wb_fire || store_high),
+    .scan_en  (scan_en),
+    .gated_clk(wb_pend_clk)
+  );
+
+  always_ff @(posedge wb_pend_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      wb_pend <= '0;
+    end else if (store_start) begin
+      wb_pend <= 6'b000011;
+    end else if (wb_abort) begin
+      wb_pend <= '0;
+    end else begin
+      if (wb_fire) begin
+        wb_pend[wb_item] <= 1'b0;
+        if (wb_item == 3'd5) begin
+          wb_pend[3:2] <= 2'b11;
+        end
+      end
+      if (store_high) begin
+        wb_pend[5:4] <= 2'b11;
+      end
+    end
+  end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      wb_pend   <= '0;
       wb_left   <= '0;
       st_cancel <= 1'b0;
     end else begin
-      if (running && pos == STORE_LOW && cur_ok && !cur_cancel && !run_stop) begin
-        wb_pend   <= 6'b000011;
+      if (store_start) begin
         wb_left   <= 3'd6;
         st_cancel <= restart_of[cur_user];
       end else if (wb_abort) begin
-        wb_pend <= '0;
         wb_left <= '0;
       end else begin
-        if (wb_fire) begin
-          wb_pend[wb_item] <= 1'b0;
-          if (wb_item == 3'd5) begin
-            wb_pend[3:2] <= 2'b11;
-          end
-        end
-        if (running && pos == STORE_HIGH && wb_left != '0) begin
-          wb_pend[5:4] <= 2'b11;
-        end
         if (wb_granted) begin
           wb_left <= wb_left - 3'd1;
         end
@@ -834,11 +966,16 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (running && pos == STORE_LOW) begin
-      st_user <= cur_user;
-      st_fs   <= cur_fs;
-    end
+  edch_sic_clock_gate u_gate_store (
+    .clk      (clk),
+    .enable   (running && pos == STORE_LOW),
+    .scan_en  (scan_en),
+    .gated_clk(store_clk)
+  );
+
+  always_ff @(posedge store_clk) begin
+    st_user <= cur_user;
+    st_fs   <= cur_fs;
   end
 
   always_comb begin
@@ -863,15 +1000,32 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  edch_sic_clock_gate u_gate_ctxb_addr (
+    .clk      (clk),
+    .enable   (wb_fire || rd_fire),
+    .scan_en  (scan_en),
+    .gated_clk(ctxb_addr_clk)
+  );
+
+  always_ff @(posedge ctxb_addr_clk) begin
     if (wb_fire) begin
-      ctxb_addr  <= {st_user, wb_word};
-      ctxb_wdata <= wb_data;
-    end else if (rd_fire) begin
+      ctxb_addr <= {st_user, wb_word};
+    end else begin
       ctxb_addr <= {pl_user, rd_word};
     end
   end
 
+  edch_sic_clock_gate u_gate_ctxb_wdata (
+    .clk      (clk),
+    .enable   (wb_fire),
+    .scan_en  (scan_en),
+    .gated_clk(ctxb_wdata_clk)
+  );
+
+  always_ff @(posedge ctxb_wdata_clk) begin
+    ctxb_wdata <= wb_data;
+  end
+
   // gain weighting, run chips and tail chips in alternate cycles
   logic                     p2_run;
   logic signed [7:0]        p2_sym [4];
--- a/rtl/edch_sic_stage_ctrl.sv
+++ b/rtl/edch_sic_stage_ctrl.sv
@@ -100,6 +100,9 @@
   logic [14:0] flags1;
   logic [14:0] done_mask;
   logic [14:0] clear_mask;
+  logic        flags_change;
+  logic        flags0_clk;
+  logic        flags1_clk;
 
   always_comb begin
     done_mask  = '0;
@@ -114,20 +117,41 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // The fill buffer's flags change only on a period start, a clear or a
+  // done, so each set is clocked only then or on a realignment.
+  assign flags_change = tb_period_start | stg_clear | stg_done;
+
+  edch_sic_clock_gate u_gate_flags0 (
+    .clk      (clk),
+    .enable   (tb_realign | (~tb_fill_buf & flags_change)),
+    .scan_en  (scan_en),
+    .gated_clk(flags0_clk)
+  );
+
+  edch_sic_clock_gate u_gate_flags1 (
+    .clk      (clk),
+    .enable   (tb_realign | (tb_fill_buf & flags_change)),
+    .scan_en  (scan_en),
+    .gated_clk(flags1_clk)
+  );
+
+  always_ff @(posedge flags0_clk or negedge rst_n) begin
     if (!rst_n) begin
       flags0 <= '0;
-      flags1 <= '0;
     end else if (tb_realign) begin
       flags0 <= '0;
+    end else begin
+      flags0 <= ((tb_period_start) ? 15'd0 : flags0 & ~clear_mask) | done_mask;
+    end
+  end
+
+  always_ff @(posedge flags1_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      flags1 <= '0;
+    end else if (tb_realign) begin
       flags1 <= '0;
     end else begin
-      if (!tb_fill_buf) begin
-        flags0 <= ((tb_period_start) ? 15'd0 : flags0 & ~clear_mask) | done_mask;
-      end
-      if (tb_fill_buf) begin
-        flags1 <= ((tb_period_start) ? 15'd0 : flags1 & ~clear_mask) | done_mask;
-      end
+      flags1 <= ((tb_period_start) ? 15'd0 : flags1 & ~clear_mask) | done_mask;
     end
   end
 
--- a/rtl/edch_sic_stream_input.sv
+++ b/rtl/edch_sic_stream_input.sv
@@ -1,6 +1,7 @@
 module edch_sic_stream_input (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        enable,
   input  logic        port_valid,
   input  logic        port_first,
@@ -25,6 +26,7 @@
   logic        write_pointer;
   logic        push;
   logic        pop_entry;
+  logic        entry_clk;
 
   // port capture
   always_ff @(posedge clk or negedge rst_n) begin
@@ -69,10 +71,15 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (push) begin
-      entry[write_pointer] <= {capture_first, capture_data};
-    end
+  edch_sic_clock_gate u_gate_entry (
+    .clk      (clk),
+    .enable   (push),
+    .scan_en  (scan_en),
+    .gated_clk(entry_clk)
+  );
+
+  always_ff @(posedge entry_clk) begin
+    entry[write_pointer] <= {capture_first, capture_data};
   end
 
   // ready from a flop
--- a/rtl/edch_sic_symbol_unit.sv
+++ b/rtl/edch_sic_symbol_unit.sv
@@ -103,6 +103,8 @@
   retire_t     retire;
   logic        discard;
   logic        work_clk;
+  logic        header_clk;
+  logic        retire_user_clk;
 
   // header
   logic [3:0]  header_user;
@@ -237,6 +239,7 @@
   edch_sic_stream_input u_stream (
     .clk       (clk),
     .rst_n     (rst_n),
+    .scan_en   (scan_en),
     .enable    (tb_aligned),
     .port_valid(llr_valid),
     .port_first(llr_first),
@@ -295,18 +298,23 @@
 
   assign pop = header_pop | (walk_step & walk_needs_word);
 
-  always_ff @(posedge clk) begin
-    if (start) begin
-      user         <= header_user;
-      burst_tag    <= header_tag;
-      crc          <= head_data[7];
-      replay       <= head_data[8];
-      mask         <= head_data[12:9];
-      fill_fs      <= tb_fill_fs;
-      pending      <= pending_of[header_user];
-      replacing    <= staged_of[header_user];
-      budget_valid <= budget_valid_of[header_user];
-    end
+  edch_sic_clock_gate u_gate_header (
+    .clk      (clk),
+    .enable   (start),
+    .scan_en  (scan_en),
+    .gated_clk(header_clk)
+  );
+
+  always_ff @(posedge header_clk) begin
+    user         <= header_user;
+    burst_tag    <= header_tag;
+    crc          <= head_data[7];
+    replay       <= head_data[8];
+    mask         <= head_data[12:9];
+    fill_fs      <= tb_fill_fs;
+    pending      <= pending_of[header_user];
+    replacing    <= staged_of[header_user];
+    budget_valid <= budget_valid_of[header_user];
   end
 
   // aborts
@@ -408,12 +416,17 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (state == WALK && walk_step && walk_side) begin
-      retire_user <= user;
-      retire_tag  <= burst_tag;
-      retire_crc  <= crc;
-    end
+  edch_sic_clock_gate u_gate_retire_user (
+    .clk      (clk),
+    .enable   ((state == WALK) & walk_step & walk_side),
+    .scan_en  (scan_en),
+    .gated_clk(retire_user_clk)
+  );
+
+  always_ff @(posedge retire_user_clk) begin
+    retire_user <= user;
+    retire_tag  <= burst_tag;
+    retire_crc  <= crc;
   end
 
   always_comb begin
