--- a/model/edch_sic_model.py
+++ b/model/edch_sic_model.py
@@ -195,6 +195,16 @@
     return out
 
 
+def window_skip(covered, d):
+    """Samples at the start of a window with offset d that the user's runs have already
+    covered, and the end of the covered samples after its run, counted from the start of
+    the next window's segment. covered counts from the start of this window's segment, and
+    is None when the user's window before had no run with a valid scrambling state."""
+    if covered is None:
+        return 0, d
+    return min(max(covered - d, 0), SEGMENT), max(covered - SEGMENT, d)
+
+
 # stimulus
 
 @dataclass
@@ -344,6 +354,8 @@
     tail: list = None              # 16 chips, or None when invalid
     tail_fs: int = None
     tail_unknown: bool = False     # a ring error cut the run that was storing it
+    covered: int = None            # end of the samples its runs covered (see window_skip)
+    covered_fs: int = None         # frame segment of the window that left it
     hard: list = field(default_factory=lambda: [None, None])   # per tag parity
 
     @property
@@ -845,9 +857,11 @@
                 u.gains_subframe = None
                 u.code = None
                 u.tail = None
+                u.covered = None
             if not u.enabled:
                 u.code = None
                 u.tail = None
+                u.covered = None
         elif kind == 2:
             u.pending = gains_of(payload[0])
         elif kind == 3:
@@ -1110,6 +1124,7 @@
                 u.code = None
                 u.tail = None
                 u.tail_unknown = False
+                u.covered = None
         # hard-bit sets expire once their window has passed
         for user, u in enumerate(self.users):
             for parity in range(2):
@@ -1164,6 +1179,13 @@
             u.code = None
             self.stats["lost_codes"] += 1
         valid = u.code is not None
+        # a window that overlaps the user's window before after D was lowered skips the
+        # samples that its run has covered
+        covered = u.covered if u.covered_fs == previous_fs else None
+        skip, covered = window_skip(covered, d)
+        if valid:
+            u.covered = covered
+            u.covered_fs = window_fs
         # the delays keep to the D of their own packet, which may not be the run's yet
         delays = None
         if u.delays is not None:
@@ -1193,7 +1215,7 @@
             self.ambiguous(f"run of user {user} at {start} meets the tail of another window")
         c = combine(chips, tail, delays, u.estimates, self.num_taps)
         base = SEGMENT * (p - 6) + d
-        for n in range(SEGMENT):
+        for n in range(skip, SEGMENT):
             cell = e.samples.get(base + n) if base + n >= 0 else None
             if cell is None:
                 continue
@@ -1352,6 +1374,16 @@
     chips = [(1 << 13, 0)] + [(0, 0)] * 63
     c = combine(chips, [(0, 0)] * 16, [0] * 5, [[(1, 0)] * 5, [(-1, 0)] * 5], 1)
     assert c[0][0] == (1, 0) and c[1][0] == (0, 0) and c[0][2] == (0, 0), c[0][:3]
+
+    # windows at a change of D: lowered by 3, raised by 3, lowered by 300 over three windows
+    assert window_skip(None, 257) == (0, 257)
+    assert window_skip(260, 260) == (0, 260)
+    assert window_skip(260, 257) == (3, 257)
+    assert window_skip(257, 260) == (0, 260)
+    assert window_skip(400, 100) == (128, 272)
+    assert window_skip(272, 100) == (128, 144)
+    assert window_skip(144, 100) == (44, 100)
+    assert window_skip(100, 100) == (0, 100)
     return True
 
 
--- a/rtl/edch_sic.sv
+++ b/rtl/edch_sic.sv
@@ -363,6 +363,7 @@
   logic                contrib_valid;
   logic [31:0]         contrib_a0;
   logic [31:0]         contrib_a1;
+  logic [7:0]          chip_skip;
 
   edch_sic_spreader #(.NUM_TAPS(NUM_TAPS)) u_spreader (
     .clk            (clk),
@@ -403,6 +404,7 @@
     .chip_copy      (chip_copy),
     .chip_contrib   (chip_contrib),
     .chip_tail      (chip_tail),
+    .chip_skip      (chip_skip),
     .coef_data      (coef_data),
     .coef_delay_load(coef_delay_load),
     .coef_tap_load  (coef_tap_load)
@@ -420,6 +422,7 @@
     .chip_copy      (chip_copy),
     .chip_contrib   (chip_contrib),
     .chip_tail      (chip_tail),
+    .chip_skip      (chip_skip),
     .coef_data      (coef_data),
     .coef_delay_load(coef_delay_load),
     .coef_tap_load  (coef_tap_load),
--- a/rtl/edch_sic_combiner.sv
+++ b/rtl/edch_sic_combiner.sv
@@ -13,6 +13,7 @@
   input  logic                chip_copy,
   input  logic                chip_contrib,
   input  logic                chip_tail,
+  input  logic [7:0]          chip_skip,
   input  logic [47:0]         coef_data,
   input  logic                coef_delay_load,
   input  logic [NUM_TAPS-1:0] coef_tap_load,
@@ -147,16 +148,18 @@
     end
   end
 
-  // sample framing
-  logic even;
-  logic line_contrib;
-  logic sel_valid;
-  logic prod_valid;
+  // sample framing; the first chip_skip samples of a run are left out
+  logic       even;
+  logic       line_contrib;
+  logic [7:0] skip_left;
+  logic       sel_valid;
+  logic       prod_valid;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       even          <= 1'b0;
       line_contrib  <= 1'b0;
+      skip_left     <= '0;
       sel_valid     <= 1'b0;
       prod_valid    <= 1'b0;
       contrib_valid <= 1'b0;
@@ -164,14 +167,18 @@
       even <= chip_shift;
       if (run_stop) begin
         line_contrib  <= 1'b0;
+        skip_left     <= '0;
         sel_valid     <= 1'b0;
         prod_valid    <= 1'b0;
         contrib_valid <= 1'b0;
       end else begin
         if (chip_first) begin
           line_contrib <= chip_contrib;
+          skip_left    <= chip_skip;
+        end else if (skip_left != '0) begin
+          skip_left <= skip_left - 8'd1;
         end
-        sel_valid     <= line_contrib;
+        sel_valid     <= line_contrib && skip_left == '0;
         prod_valid    <= sel_valid;
         contrib_valid <= prod_valid;
       end
--- a/rtl/edch_sic_spreader.sv
+++ b/rtl/edch_sic_spreader.sv
@@ -44,6 +44,7 @@
   output logic                chip_copy,
   output logic                chip_contrib,
   output logic                chip_tail,
+  output logic [7:0]          chip_skip,
   output logic [47:0]         coef_data,
   output logic                coef_delay_load,
   output logic [NUM_TAPS-1:0] coef_tap_load
@@ -781,11 +782,11 @@
       end
       3'd2: begin
         wb_word = WORD_STATE_X;
-        wb_data = {3'd0, snap_gains, snap_x};
+        wb_data = {2'd0, st_covered[9], snap_gains, snap_x};
       end
       3'd3: begin
         wb_word = WORD_STATE_Y;
-        wb_data = {9'd0, st_fs, snap_enables, snap_y};
+        wb_data = {st_covered[8:0], st_fs, snap_enables, snap_y};
       end
       3'd4: begin
         wb_word = 4'd14;
@@ -856,6 +857,55 @@
     end
   end
 
+  // Window overlap at a change of D. The end of the samples that the user's
+  // runs have covered, counted from the start of the next window's segment,
+  // is kept in the spare bits of the state words, and the run of that window
+  // leaves out its samples below it.
+  logic [9:0]  pl_covered;
+  logic [10:0] covered_over;
+  logic        covered_on;
+  logic [9:0]  cur_covered;
+  logic [7:0]  cur_skip;
+  logic [9:0]  st_covered;
+
+  assign covered_over = {1'b0, pl_covered} - {1'b0, pl_d};
+  assign covered_on = pl_state_ok && !covered_over[10];
+
+  always_ff @(posedge clk) begin
+    if (pl_go && pl_cont_now) begin
+      pl_covered <= cur_covered;
+    end else if (rd_back && rd_back_word == WORD_STATE_X) begin
+      pl_covered[9] <= ctxb_rdata[45];
+    end else if (rd_back && rd_back_word == WORD_STATE_Y) begin
+      pl_covered[8:0] <= ctxb_rdata[47:39];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (run_start) begin
+      cur_covered <= (covered_on && covered_over > 11'd128) ? pl_covered - 10'd128 : pl_d;
+    end
+    if (running && pos == STORE_LOW) begin
+      st_covered <= cur_covered;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cur_skip <= '0;
+    end else if (run_start) begin
+      if (!covered_on) begin
+        cur_skip <= '0;
+      end else if (covered_over >= 11'd128) begin
+        cur_skip <= 8'd128;
+      end else begin
+        cur_skip <= covered_over[7:0];
+      end
+    end
+  end
+
+  assign chip_skip = cur_skip;
+
   // context port
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
