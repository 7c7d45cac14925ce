--- a/design.json
+++ b/design.json
@@ -10,6 +10,7 @@
     "rtl/edch_sic_ram_ctx.sv",
     "rtl/edch_sic_stream_input.sv",
     "rtl/edch_sic_gate.sv",
+    "rtl/edch_sic_ack_budget.sv",
     "rtl/edch_sic_symbol_unit.sv",
     "rtl/edch_sic_hb_input.sv",
     "rtl/edch_sic_pkt_decoder.sv",
--- a/model/edch_sic_model.py
+++ b/model/edch_sic_model.py
@@ -5,6 +5,7 @@
 FRAME = 600
 SLOT = 40
 SUBFRAME = 120
+ACK_WINDOWS = 20
 USERS = 15
 NUM_TAPS = 3
 
@@ -141,6 +142,13 @@
     return q, remaining
 
 
+def ack_budget(remaining, budget, sp, ack_scale):
+    """Budget loaded at the start of a burst, limited in the ACK/NACK half-slot."""
+    if ack_scale and sp < ACK_WINDOWS:
+        return min(remaining, budget - budget // 4)
+    return remaining
+
+
 def staged_values(q, hard, crc, replay, mask):
     v = [[0] * CODE_SYMBOLS[k] for k in range(4)]
     for k in range(4):
@@ -324,6 +332,7 @@
     thr: int = 0
     budget: int = 0
     hs_off: int = 0
+    ack_scale: int = 0
     configured: bool = False
     enabled: bool = False
     channel: bool = False
@@ -366,7 +375,7 @@
             ("symbols", "accepted", "saturated", "runs", "contributing", "late_runs",
              "late_bursts", "dropped_hard", "gain_switches", "budget_reloads", "replaced",
              "unconfigured", "deadline_drops", "expired_hard", "lost_codes", "stray_words",
-             "repeated_commits", "killed", "cut_runs"), 0)
+             "repeated_commits", "killed", "cut_runs", "ack_limits"), 0)
 
     def ambiguous(self, text):
         self.problems.append(text)
@@ -833,6 +842,7 @@
             u.thr = w0 & 31
             u.budget = (w0 >> 5) & 0xFFFF
             u.hs_off = (w0 >> 21) & 31
+            u.ack_scale = (w0 >> 26) & 1
             u.enabled = bool(w1 & 1)
             if restart:
                 u.number = w2 & 0xFFFFFF
@@ -864,7 +874,7 @@
 
     @staticmethod
     def user_fields(u):
-        return (u.configured, u.thr, u.budget, u.hs_off, u.enabled, u.pending, u.d, u.delays,
+        return (u.configured, u.thr, u.budget, u.hs_off, u.ack_scale, u.enabled, u.pending, u.d, u.delays,
                 u.estimates, u.channel)
 
     def on_llr_stray(self, t, group):
@@ -1017,6 +1027,10 @@
             remaining = u.budget
             if u.budget_valid:
                 self.stats["budget_reloads"] += 1
+        loaded = remaining
+        remaining = ack_budget(loaded, u.budget, sp, u.ack_scale)
+        if remaining != loaded:
+            self.stats["ack_limits"] += 1
         llrs = [[0] * CODE_SYMBOLS[k] for k in range(4)]
         index = 1
         for k in range(4):
@@ -1302,6 +1316,25 @@
                          1, [31, 0, 0, 0], 0, 931 + 55)
     assert q[0][:4] == [63, 0, 8, 0] and left == 40, (q[0][:4], left)
 
+    # ACK/NACK half-slot limit: three quarters rounded up
+    for budget, limit in ((5, 4), (1, 1), (0, 0), (3, 3), (2, 2), (4, 3), (65535, 49152)):
+        assert ack_budget(budget, budget, 0, 1) == limit, (budget, limit)
+        assert ack_budget(budget, budget, 0, 0) == budget
+    # a stored remaining budget is kept below the limit and cut above it
+    assert ack_budget(600, 1000, 19, 1) == 600
+    assert ack_budget(750, 1000, 19, 1) == 750
+    assert ack_budget(900, 1000, 19, 1) == 750
+    assert ack_budget(900, 1000, 20, 1) == 900
+    assert ack_budget(900, 1000, 119, 1) == 900
+    assert ack_budget(900, 1000, 0, 0) == 900
+    # bursts of one half-slot: g = 8, |l| = 23 gives e = 62, and the limit never compounds
+    llrs = [[23, -23, 23, 23] + [0] * 28, [0] * 32, [0] * 16, [0] * 16]
+    left = 1000
+    for sp, start, end in ((0, 750, 502), (1, 502, 254), (2, 254, 6), (20, 6, 6)):
+        remaining = ack_budget(left, 1000, sp, 1)
+        q, left = gate_burst(llrs, 1, [8, 0, 0, 0], 0, remaining)
+        assert (remaining, left) == (start, end), (sp, remaining, left)
+
     # staged values
     q = [[10, -10] + [0] * 30, [0] * 32, [0] * 16, [0] * 16]
     hard = [0b10, 0, 0, 0]
--- a/model/scenarios.py
+++ b/model/scenarios.py
@@ -282,7 +282,8 @@
                 f"{len(m.checks)} checks, runs {s['runs']} ({s['contributing']} contributing, "
                 f"{s['late_runs']} late), symbols {s['accepted']}/{s['symbols']} accepted, "
                 f"{s['saturated']} saturated, {s['gain_switches']} gain switches, "
-                f"{s['budget_reloads']} reloads, {s['late_bursts']} late bursts, "
+                f"{s['budget_reloads']} reloads, {s['ack_limits']} ACK/NACK limits, "
+                f"{s['late_bursts']} late bursts, "
                 f"{s['dropped_hard']} without hard bits")
 
 
@@ -864,9 +865,11 @@
     traffic(b, [extra], range(0, periods - 1), offset=700)
     b.check(b.P(periods - 1) - 200)
 
-    # then the end of a frame, from a reset after the samples of the part before have stopped
+    # then the ACK/NACK half-slot limit and the end of a frame, each from a reset after the
+    # samples of the part before have stopped
     end = b.P(periods - 1) - 30
-    end = frame_ends(b, end + 2 * PERIOD + 600)
+    for part in (ack_budget, frame_ends):
+        end = part(b, end + 2 * PERIOD + 600)
     return b.finish(end)
 
 
@@ -1081,16 +1084,109 @@
     return b.P(periods - 1) - 30
 
 
+def ack_budget(b, at):
+    # In fill period p a user's window has sp = (p - first) mod 120, where first is its
+    # frame start (period 1 for tau = 149, 5 + 4 tau for a small tau) plus 4 hs_off, and its
+    # slots start at the frame start and 40 periods later. Every first lies in 25 to 37, so
+    # all 15 users are in their half-slot in fill periods 40 to 44.
+    ds = sorted(b.rng.sample(range(0, 640), 15), reverse=True)
+    plan = [
+        # user, tau, hs_off, budget, gains, ack_scale
+        (0, 5, 0, 6001, None, 1),              # sp = 0 at the slot start, fresh budget
+        (1, 149, 7, 7001, None, 1),            # sp = 119, then 0 above the stored budget
+        (2, 149, 6, 4001, None, 1),            # sp = 0 below the stored budget
+        (3, 0, 5, 5001, None, 1),              # sp = 19 at the end of a slot, 20 at the next
+        (4, 0, 5, 5003, None, 0),              # set between two bursts of a slot, at sp = 19
+        (5, 149, 7, 5, [2, 2, 2, 2], 1),
+        (6, 149, 7, 65535, [31, 31, 31, 31], 1),
+        (7, 149, 7, 1, [2, 2, 2, 2], 1),
+        (8, 149, 7, 3, [2, 2, 2, 2], 1),
+        (9, 149, 7, 8001, None, 1),            # cleared before its half-slot, set again
+        (10, 149, 8, 9001, None, 0),           # clear at sp = 0, set from period 44 on
+        (11, 1, 4, 3001, None, 1),
+        (12, 2, 5, 9001, None, 1),
+        (13, 149, 9, 2001, None, 1),
+        (14, 1, 7, 12001, None, 1),
+    ]
+    users = []
+    for user, tau, hs_off, budget, gains, ack in plan:
+        u = make_user(b, user, ds[(user * 7) % 15], tau=tau, hs_off=hs_off, budget=budget,
+                      thr=0 if user < 11 else None,
+                      gains=gains or [b.rng.randint(8, 16) for _ in range(4)])
+        u["reserved"] = ack
+        users.append(u)
+    for u in users:
+        first = 1 if u["tau"] == 149 else 5 + 4 * u["tau"]
+        assert 25 <= first + 4 * u["hs_off"] <= 37, u["user"]
+    edge = start(b, users, at=at)
+    periods = 54
+    b.samples(edge, SEGMENT * periods + 8)
+
+    def signs(low, high):
+        return [[b.rng.choice((-1, 1)) * b.rng.randint(low, high) for _ in range(CODE_SYMBOLS[k])]
+                for k in range(4)]
+
+    # With g = 2, |l| of 5 to 7 gives an energy of 1 and |l| of 5 to 12 energies of 1 to 3.
+    quiet = [[0] * CODE_SYMBOLS[k] for k in range(4)]
+    special = {5: ((29, 41), 5, 12), 7: ((29, 41), 5, 7), 8: ((29, 41), 5, 12),
+               6: ((29, 41, 45), 23, 31)}
+    heavy = {1: (29, 41, 42), 2: (25, 41), 3: (44, 45), 4: (44, 45), 9: (29, 41), 10: (33, 44, 45)}
+    light = {1: (28,), 2: (20, 21, 22, 23, 24)}
+
+    def llrs_of(user, p):
+        if user in special:
+            windows, low, high = special[user]
+            return signs(low, high) if p in windows else quiet
+        if user in heavy:
+            if p in heavy[user]:
+                return b.random_llrs()
+            if p in light.get(user, ()):
+                return b.random_llrs(spread=2)
+            return quiet
+        return b.random_llrs()
+
+    # the enable bit, changed between two bursts of one slot, clear of the user's bursts
+    # and of its runs, which follow the order of decreasing D
+    order = [u["user"] for u in sorted(users, key=lambda u: (-u["d"], u["user"]))]
+    changes = {27: [(9, 0)], 35: [(9, 1)], 43: [(4, 1), (10, 1)]}
+    for p in range(0, periods - 1):
+        for i, u in enumerate(users):
+            b.burst(b.P(p) + 200 + 64 * i, u["user"], b.fill_tag(p), llrs=llrs_of(u["user"], p))
+        for user, ack in changes.get(p, []):
+            run = SEGMENT * order.index(user)
+            t = b.P(p) + 1200
+            while abs(t - b.P(p) - run) < 320 or abs(t - b.P(p + 1) - run) < 320:
+                t += 40
+            u = users[user]
+            b.user_config(t, user, thr=u["thr"], budget=u["budget"], hs_off=u["hs_off"],
+                          restart=0, reserved=ack)
+    b.check(b.P(periods - 2) + 1700)
+    return b.P(periods - 1) - 30
+
+
 def frame_ends(b, at):
     # The last subframe starts at fp - 4 hs_off = 480, so its sp = 0 comes 480 windows after
     # the frame start. User 1 has had no staged burst since its restart, so no subframe is
     # known to compare with and only that sp = 0 can take its pending set.
-    users = [make_user(b, 1, 420, tau=149, hs_off=0, thr=0, gains=[4, 4, 4, 4])]
+    # The ACK/NACK half-slots at both ends of a frame: with hs_off = 29 (user 2), fp - 4 hs_off
+    # is below 0 from fp = 0 to 15, and user 0's first burst of the last subframe, at
+    # sp = 119, is not limited while its second, at sp = 0, is.
+    users = [make_user(b, 0, 200, tau=149, hs_off=0, budget=5001, thr=0,
+                       gains=[12, 10, 14, 9]),
+             make_user(b, 1, 420, tau=149, hs_off=0, thr=0, gains=[4, 4, 4, 4]),
+             make_user(b, 2, 610, tau=149, hs_off=29, budget=6001, thr=0,
+                       gains=[11, 13, 9, 15])]
+    users[0]["reserved"] = 1
+    users[2]["reserved"] = 1
     edge = start(b, users, at=at)
     periods = 488
     b.samples(edge, SEGMENT * periods + 8)
+    b.burst(b.P(1) + 700, 2, b.fill_tag(1))
     b.gains_packet(b.P(2) + 1400, 1, [20, 9, 27, 13])
-    b.burst(b.P(481) + 800, 1, b.fill_tag(481))
+    for p in (480, 481, 482):
+        b.burst(b.P(p) + 700, 0, b.fill_tag(p))
+        if p == 481:
+            b.burst(b.P(p) + 800, 1, b.fill_tag(p))
     return b.P(periods - 1) - 30
 
 
--- a/rtl/edch_sic_ack_budget.sv
+++ b/rtl/edch_sic_ack_budget.sv
@@ -0,0 +1,41 @@
+module edch_sic_ack_budget (
+  input  logic              ack_scale,
+  input  logic signed [8:0] group,
+  input  logic [15:0]       budget,
+  input  logic [15:0]       stored_remaining,
+  input  logic              stored_valid,
+  output logic [15:0]       budget_operand,
+  output logic              stored_valid_operand
+);
+
+  logic        half_slot;
+  logic        limit;
+  logic [15:0] three_quarter;
+  logic        above;
+
+  // ACK/NACK half-slot
+  // group is floor((fp - 4 hs_off) / 4), bits 10 to 2 of the symbol unit's
+  // subframe difference. sp = (fp - 4 hs_off) mod 120 is below 20 exactly
+  // when group is below 5 modulo 30, because the two low bits of fp add at
+  // most 3.
+  always_comb begin
+    half_slot = 1'b0;
+    for (int start = -30; start <= 120; start += 30) begin
+      if (group >= 9'(start) && group <= 9'(start + 4)) begin
+        half_slot = 1'b1;
+      end
+    end
+  end
+
+  assign limit = ack_scale & half_slot;
+
+  // three quarters, rounded up
+  assign three_quarter = budget - {2'b00, budget[15:2]};
+  assign above         = stored_remaining > three_quarter;
+
+  // A stored remaining budget above the limit is refused, so the load falls
+  // back to the fresh operand, which is then the limit itself.
+  assign budget_operand       = limit ? three_quarter : budget;
+  assign stored_valid_operand = stored_valid & ~(limit & above);
+
+endmodule
--- a/rtl/edch_sic_symbol_unit.sv
+++ b/rtl/edch_sic_symbol_unit.sv
@@ -143,6 +143,7 @@
   logic [4:0]  threshold;
   logic [15:0] budget;
   logic [4:0]  hs_off;
+  logic        ack_scale;
   logic [19:0] gains_in_force;
   logic [15:0] stored_remaining;
   logic [3:0]  stored_slot;
@@ -166,6 +167,8 @@
   logic        switch_next;
   logic        load;
   logic [15:0] initial_budget;
+  logic [15:0] budget_operand;
+  logic        stored_valid_operand;
   logic [3:0]  slot;
   logic [19:0] gains;
   logic        switch_held;
@@ -497,6 +500,7 @@
           threshold <= ctx_rdata[4:0];
           budget    <= ctx_rdata[20:5];
           hs_off    <= ctx_rdata[25:21];
+          ack_scale <= ctx_rdata[26];
         end
         2'd2: begin
           gains_in_force   <= ctx_rdata[19:0];
@@ -567,11 +571,29 @@
   assign switch_next = pending & ~replacing
                      & (subframe_start | (gains_dated & (subframe_next != gains_subframe)));
 
+  // three-quarter budget in the ACK/NACK half-slot
+  edch_sic_ack_budget u_ack_budget (
+    .ack_scale           (ack_scale),
+    .group               (subframe_raw[10:2]),
+    .budget              (budget),
+    .stored_remaining    (stored_remaining),
+    .stored_valid        (stored_valid),
+    .budget_operand      (budget_operand),
+    .stored_valid_operand(stored_valid_operand)
+  );
+
+  // The load takes its operands at least two cycles after they were written,
+  // and the second revision's constraints time those paths over two cycles.
+  assert property (@(posedge clk) load |-> $stable({budget, budget_valid, stored_remaining, stored_valid, hs_off,
+                                                    frame_position, ack_scale}))
+    else $error("budget operands changed in the cycle before the load");
+
   // budget load
   // The load waits for the write-back of the burst before, which still needs
   // the loop and the slot and gain registers.
   assign load           = (state == BUDGET) & (retire == IDLE) & ~abort;
-  assign initial_budget = (budget_valid && stored_valid && stored_slot == slot_next) ? stored_remaining : budget;
+  assign initial_budget = (budget_valid && stored_valid_operand && stored_slot == slot_next) ? stored_remaining
+                                                                                            : budget_operand;
 
   always_ff @(posedge work_clk) begin
     if (load) begin
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -13,7 +13,10 @@
 	$(SRAM_VERILOG)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
 	$(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
 
-BENCH_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
+# another copy of the sources runs from its own design.json, with its vectors named by +vectors=
+BENCH_DESIGN ?= design.json
+BENCH_ARGS ?=
+BENCH_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(BENCH_DESIGN)'))['files']))")
 BENCH_TB = tb/edch_sic_tb.sv
 BENCH_BIN = $(BENCH_DIR)/obj/Vedch_sic_tb
 
@@ -46,7 +49,7 @@
 	@failed=0; \
 	for test in $(BENCH_TESTS); do \
 	  start=$$(date +%s.%N); \
-	  $(BENCH_BIN) +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$test.log 2>&1; \
+	  $(BENCH_BIN) +test=$$test +period_ns=$(BENCH_PERIOD_NS) $(BENCH_ARGS) > $(BENCH_DIR)/$$test.log 2>&1; \
 	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
 	  if [ "$$(grep -v '^- ' $(BENCH_DIR)/$$test.log | tail -n 1)" = "BENCH PASS" ] \
 	    && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$test.log; then \
--- a/tb/edch_sic_tb.sv
+++ b/tb/edch_sic_tb.sv
@@ -93,6 +93,7 @@
   logic [63:0] fast_mem [0:FAST_MAX-1];
 
   string test = "workload";
+  string vectors = "tb/vectors";
   bit trace = 1'b0;
   string dir;
   real period_ns = 8.68;
@@ -159,10 +160,11 @@
 
   initial begin
     void'($value$plusargs("test=%s", test));
+    void'($value$plusargs("vectors=%s", vectors));
     void'($value$plusargs("period_ns=%f", period_ns));
     trace = $test$plusargs("trace");
     unit_ns = period_ns / 16.0;
-    dir = {"tb/vectors/", test, "/"};
+    dir = {vectors, "/", test, "/"};
     load();
     if (n_smp > 0) smp_next = int'(smp_mem[0][49:34]);
     $display("test %s: %0d samples, %0d est, %0d llr, %0d hb words, %0d resets, %0d checks, %0d residual words",
