--- a/model/edch_sic_model.py
+++ b/model/edch_sic_model.py
@@ -183,6 +183,18 @@
     return chips
 
 
+def run_source(valid, active, aligned, burst, tail):
+    """What a run subtracts: its burst after its tail, or its tail alone when it has no
+    staged burst (revision 4), or nothing."""
+    if not (valid and active and aligned):
+        return None
+    if burst:
+        return "burst"
+    if tail:
+        return "tail"
+    return None
+
+
 def combine(chips, tail, delays, estimates, num_taps):
     """Contribution c[a][n] of one window; estimates[a][t] = (hI, hQ)."""
     out = []
@@ -375,7 +387,7 @@
             ("symbols", "accepted", "saturated", "runs", "contributing", "late_runs",
              "late_bursts", "dropped_hard", "gain_switches", "budget_reloads", "replaced",
              "unconfigured", "deadline_drops", "expired_hard", "lost_codes", "stray_words",
-             "repeated_commits", "killed", "cut_runs", "ack_limits"), 0)
+             "repeated_commits", "killed", "cut_runs", "ack_limits", "tail_runs"), 0)
 
     def ambiguous(self, text):
         self.problems.append(text)
@@ -1162,12 +1174,13 @@
         if u.delays is not None:
             delays = [x + u.d - d if t < self.num_taps else 0 for t, x in enumerate(u.delays)]
         aligned = delays is not None and all(0 <= x <= 31 for x in delays)
-        contributes = valid and staged is not None and u.active and aligned
+        source = run_source(valid, u.active, aligned, staged is not None, u.tail is not None)
+        contributes = source == "burst"
         if valid and staged is None:
             self.stats["late_runs"] += 1
             self.flag("late", 1, start - SEGMENT - 20, start + SEGMENT + 60)
-        self.runs.append((start, p, user, d, fp, contributes))
-        if not contributes:
+        self.runs.append((start, p, user, d, fp, contributes, source == "tail"))
+        if source is None:
             if valid:
                 u.code.chips(64)
                 u.code_fs = window_fs
@@ -1175,9 +1188,14 @@
             u.tail_fs = window_fs
             u.tail_unknown = False
             return
-        self.stats["contributing"] += 1
-        v, gains, mask = staged
-        chips = spread(v, gains, u.code)
+        if contributes:
+            self.stats["contributing"] += 1
+            v, gains, mask = staged
+            chips = spread(v, gains, u.code)
+        else:
+            self.stats["tail_runs"] += 1
+            u.code.chips(64)
+            chips = [(0, 0)] * 64
         u.code_fs = window_fs
         tail = u.tail if u.tail is not None else [(0, 0)] * 16
         if u.tail_unknown and u.tail is not None:
@@ -1335,6 +1353,26 @@
         q, left = gate_burst(llrs, 1, [8, 0, 0, 0], 0, remaining)
         assert (remaining, left) == (start, end), (sp, remaining, left)
 
+    # a run without a burst subtracts its tail alone, which reaches only the samples
+    # before its delay: tail chip -1 at d = 5 gives samples 3 and 4
+    assert run_source(True, True, True, True, True) == "burst"
+    assert run_source(True, True, True, True, False) == "burst"
+    assert run_source(True, True, True, False, True) == "tail"
+    assert run_source(True, True, True, False, False) is None
+    for valid, active, aligned in ((False, True, True), (True, False, True), (True, True, False)):
+        assert run_source(valid, active, aligned, True, True) is None
+        assert run_source(valid, active, aligned, False, True) is None
+    tail = [(0, 0)] * 15 + [(15624, -15624)]
+    estimates = [[(4096, 0)] + [(0, 0)] * 4, [(0, 4096)] + [(0, 0)] * 4]
+    c = combine([(0, 0)] * 64, tail, [5, 0, 0, 0, 0], estimates, 1)
+    assert c[0][:6] == [(0, 0)] * 3 + [(3906, -3906)] * 2 + [(0, 0)], c[0][:6]
+    assert c[1][3] == (3906, 3906) and c[1][4] == (3906, 3906), c[1][:6]
+    assert all(x == (0, 0) for x in c[0][5:] + c[1][5:])
+    delays = [31, 17, 0]
+    c = combine([(0, 0)] * 64, [(9000, -700)] * 16, delays, [[(2047, -2048)] * 3] * 2, 3)
+    assert all(x == (0, 0) for a in range(2) for x in c[a][31:])
+    assert all(c[a][n] != (0, 0) for a in range(2) for n in range(31))
+
     # staged values
     q = [[10, -10] + [0] * 30, [0] * 32, [0] * 16, [0] * 16]
     hard = [0b10, 0, 0, 0]
--- a/model/scenarios.py
+++ b/model/scenarios.py
@@ -280,7 +280,8 @@
         s = m.stats
         return (f"{self.name}: {self.stim.end_cycle} cycles, {len(m.segments)} segments, "
                 f"{len(m.checks)} checks, runs {s['runs']} ({s['contributing']} contributing, "
-                f"{s['late_runs']} late), symbols {s['accepted']}/{s['symbols']} accepted, "
+                f"{s['tail_runs']} with the tail alone, {s['late_runs']} late), "
+                f"symbols {s['accepted']}/{s['symbols']} accepted, "
                 f"{s['saturated']} saturated, {s['gain_switches']} gain switches, "
                 f"{s['budget_reloads']} reloads, {s['ack_limits']} ACK/NACK limits, "
                 f"{s['late_bursts']} late bursts, "
@@ -982,13 +983,14 @@
 
 def last_first(b, at):
     # user 0 runs last in one period and first in the next, whose preload falls in its
-    # own run; the second time its last run has no burst
+    # own run; the first time its first run has no burst and goes on with the delay line
+    # of the run before, the second time its last run has no burst
     users = [make_user(b, u, 299 if u == 0 else 300, tau=149) for u in range(15)]
     users[0]["delays"] = [3, 10, 27, 5, 9]
     edge = start(b, users, at=at)
     periods = 17
     b.samples(edge, SEGMENT * periods + 8, big=True)
-    traffic(b, users, range(0, periods - 1), spacing=60, skip={(11, 0)})
+    traffic(b, users, range(0, periods - 1), spacing=60, skip={(6, 0), (11, 0)})
     u0 = users[0]
     for p, d in ((5, 301), (8, 299), (11, 301)):
         b.channel(b.P(p) + 1200, 0, d, u0["delays"], u0["est"])
@@ -1067,17 +1069,20 @@
 
 def d_change(b, at):
     # CHANNEL packets that move D and the taps together, committed after D was sampled
-    # for the next period; user 5's taps would leave 0 to 31 on the old D
+    # for the next period; user 5's taps would leave 0 to 31 on the old D, and the
+    # second time its run has no burst but a tail, which its small gains keep within
+    # the budget
     users = [make_user(b, 3, 100, delays=[20, 22, 25, 0, 0]),
              make_user(b, 4, 300, delays=[0, 3, 6, 0, 0]),
              make_user(b, 5, 200, delays=[2, 5, 8, 0, 0])]
+    users[2]["gains"] = [4, 3, 5, 2]
     edge = start(b, users, at=at)
     periods = 16
     b.samples(edge, SEGMENT * periods + 8)
     moves = {5: [(3, 116, [4, 6, 9]), (4, 296, [4, 7, 10])], 7: [(5, 150, [31, 31, 31])],
              9: [(3, 100, [20, 22, 25]), (5, 200, [2, 5, 8])]}
     for p in range(0, periods - 1):
-        traffic(b, users, [p], offset=700)
+        traffic(b, users, [p], offset=700, skip={(9, 5)})
         for i, (user, d, delays) in enumerate(moves.get(p, [])):
             est = next(u for u in users if u["user"] == user)["est"]
             b.channel(b.P(p) + 1200 + 150 * i, user, d, delays + [0, 0], est)
--- a/rtl/edch_sic.sv
+++ b/rtl/edch_sic.sv
@@ -354,6 +354,7 @@
   logic                chip_copy;
   logic                chip_contrib;
   logic                chip_tail;
+  logic                run_tail;
   logic [47:0]         coef_data;
   logic                coef_delay_load;
   logic [NUM_TAPS-1:0] coef_tap_load;
@@ -377,6 +378,7 @@
     .next_fs        (next_fs),
     .next_buf       (next_buf),
     .run_late       (run_late),
+    .run_tail       (run_tail),
     .stg_flags      (stg_flags),
     .stgr_req       (stgr_req),
     .stgr_addr      (stgr_addr),
@@ -456,6 +458,7 @@
     .run_buf           (run_buf),
     .run_pos           (run_pos),
     .stg_flags         (stg_flags),
+    .run_tail          (run_tail),
     .contrib_valid     (contrib_valid),
     .contrib_a0        (contrib_a0),
     .contrib_a1        (contrib_a1),
--- a/rtl/edch_sic_residual.sv
+++ b/rtl/edch_sic_residual.sv
@@ -10,6 +10,7 @@
   input  logic        run_buf,
   input  logic [9:0]  run_pos,
   input  logic [14:0] stg_flags,
+  input  logic        run_tail,
 
   input  logic        contrib_valid,
   input  logic [31:0] contrib_a0,
@@ -92,7 +93,7 @@
       seq_on      <= 1'b0;
     end else begin
       if (run_start) begin
-        run_armed   <= run_valid && staged_of[run_user];
+        run_armed   <= (run_valid && staged_of[run_user]) || run_tail;
         start_count <= READ_DELAY;
       end else if (start_count != 4'd0) begin
         start_count <= start_count - 4'd1;
--- a/rtl/edch_sic_spreader.sv
+++ b/rtl/edch_sic_spreader.sv
@@ -17,6 +17,7 @@
   input  logic [9:0]          next_fs,
   input  logic                next_buf,
   output logic                run_late,
+  output logic                run_tail,
 
   input  logic [14:0]         stg_flags,
   output logic                stgr_req,
@@ -152,10 +153,12 @@
   logic       cur_cancel;
   logic       cur_contrib;
   logic       cur_skewed;
+  logic       cur_tail;
   logic [3:0] cur_user;
   logic [9:0] cur_fs;
   logic       staged;
   logic       cur_fs_clk;
+  logic       tail_contrib;
 
   assign staged = staged_of[cur_user];
 
@@ -188,7 +191,7 @@
           cur_cancel <= 1'b1;
         end
         if (running && pos == LOAD_SIDE) begin
-          cur_contrib <= cur_ok && staged && !cur_skewed;
+          cur_contrib <= (cur_ok && staged && !cur_skewed) || tail_contrib;
           run_late    <= cur_ok && !staged;
         end
       end
@@ -207,6 +210,14 @@
     cur_fs   <= run_fs;
   end
 
+  always_ff @(posedge cur_fs_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cur_tail <= 1'b0;
+    end else begin
+      cur_tail <= run_tail;
+    end
+  end
+
   always_comb begin
     scr_set = '0;
     if (run_start && run_valid && pl_ready && pl_fp0 && pl_user == run_user) begin
@@ -700,6 +711,18 @@
     end
   end
 
+  // tail of a run without a burst
+  edch_sic_tail_run u_tail_run (
+    .pl_ready    (pl_ready),
+    .pl_tail     (pl_tail),
+    .pl_cont     (pl_cont),
+    .cur_ok      (cur_ok),
+    .cur_tail    (cur_tail),
+    .cur_skewed  (cur_skewed),
+    .tail_start  (run_tail),
+    .tail_contrib(tail_contrib)
+  );
+
   edch_sic_clock_gate u_gate_regen_index (
     .clk      (clk),
     .enable   ((pl_go || regen_p1) && !(run_start || run_stop)),
--- a/rtl/edch_sic_tail_run.sv
+++ b/rtl/edch_sic_tail_run.sv
@@ -0,0 +1,20 @@
+module edch_sic_tail_run (
+  input  logic pl_ready,
+  input  logic pl_tail,
+  input  logic pl_cont,
+  input  logic cur_ok,
+  input  logic cur_tail,
+  input  logic cur_skewed,
+  output logic tail_start,
+  output logic tail_contrib
+);
+
+  // The run starting now has a tail when its preload regenerated one from the
+  // context RAM or left the previous run's chips in the delay line. A tail that
+  // does not directly precede the window is regenerated as zero chips.
+  assign tail_start = pl_ready && (pl_tail || pl_cont);
+
+  // a run without a burst still subtracts its tail chips
+  assign tail_contrib = cur_ok && cur_tail && !cur_skewed;
+
+endmodule
