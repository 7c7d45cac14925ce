kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

# sample clock, functional mode
[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 32.55
uncertainty_ns = [0.05, 0.26]

# scan shift drives both clocks at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# decoder streams, north
[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "hb_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 15

# estimate and packet stream and status, west
[[timing.port]]
name = "est_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "stat_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 15

# samples, south, on the sample clock
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 13.0]
output_ns = [0.0, 13.0]
driver = "sg13g2_buf_4"
load_ff = 15

# residual stream, east
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 15

# clocks, reset and test controls in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 15

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 15

# real time at 15 users is one user-sample per antenna per cycle
[[goal]]
figure = "bench_user_samples_per_kcycle"
min = 1000

# compact outline: 1.5:1 and at least 62% starting utilization of
# revision 4's netlist and the macros, planned at 4,131 sites by 349 rows
# (core 1982.88 x 1319.22 um, die 2003.04 x 1341.90 um = 2,687,879 um2)
[[goal]]
figure = "die_area_um2"
max = 2690000

# power over the whole workload run at the typical corner, as measured on
# revisions 1 and 2
[power]
workload = "test=workload"
corner = "typ_1p20V_25C"
from_ns = 0

# the power goal of revisions 3 and 4: revision 2's 38.85 mW less the
# counted clock tree and gating levers (6.52 mW), with 0.28 mW kept for
# what routing does to the tree
[[goal]]
figure = "power_mw"
max = 32.6
