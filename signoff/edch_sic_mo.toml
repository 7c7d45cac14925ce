include = ["signoff/edch_sic_lp.limits.toml", "signoff/edch_sic_supply.toml"]
design = "build/rev4/design.json"

# The rtl check proves its compare points in stages, each killed at a
# time-out. At the default limits its verdict is a race. When a stage ends
# just inside its time-out, a longer stage follows, and if that one is
# killed the check gives up its first reading of the RTL for an optimised
# one, in which the combiner's est_i registers do not pair, and fails
# (runs/rtl-check.rst). At four times the limits both stages end well inside
# their time-outs.
patience = 4

# the fourth revision: revision 3 with a run that has a valid tail and no
# staged burst subtracting its tail chips, made by metal and via layers on
# revision 3's base with the spare cells; make rev4 writes the copy of the
# sources that design.json names. The run that power is judged on is set by
# the locked limits.
[files]
synth = "build/rev4/synth/edch_sic.v"
def = "build/rev4/final/edch_sic.def"
gds = "build/rev4/final/edch_sic.gds"

[[mode]]
name = "func"
sdc = ["flow/edch_sic_rev3.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/edch_sic_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after global placement"

# sample FIFO, sample domain to core domain
[[crossing]]
scheme = "synchroniser"
from = ["u_smp_input.wr_gray", "u_smp_input.overflow_toggle"]
reason = "Gray write pointer and overflow toggle, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_smp_input.g_word*"]
reason = "FIFO words are read only under the synchronized write pointer"

# sample FIFO, core domain to sample domain
[[crossing]]
scheme = "synchroniser"
from = ["u_smp_input.rd_gray", "u_smp_input.read_live"]
reason = "Gray read pointer for the full flag and the read side's out-of-reset flag, each through a two-stage synchronizer"

# reset release, functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released by the two-stage reset synchronizer of each domain"

# scan shift bypasses the reset synchronizers through test_mode
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode holds both internal resets inactive in shift and the tester holds rst_n at 1, so the reset reaches only the synchronizers own flops, which shift as chain flops"

[[allow]]
what = "unread_input"
names = ["llr_data[24]", "llr_data[25]", "llr_data[26]", "llr_data[27]", "llr_data[28]", "llr_data[29]", "llr_data[30]", "llr_data[31]"]
reason = "bits 31 to 24 of an LLR data word carry no LLR and are zero by the interface; the block ignores them"

# revision 3's base layers stay as released: the same cells in the same
# places, fill included, the same pins, outline and supply straps
[frozen]
start = "build/rev3/final/edch_sic.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopMetal1"]
reason = "revision 4 is made by metal and via layers alone on revision 3's base, which the top already holds"

# A directed run for the staged flags of buffer 1 (tests/stage_flags): bursts
# of user 13 cleared and then dropped, each followed by a run of that user. It
# counts for mutants and coverage, and a release judges the locked bench alone.
[[extra_bench]]
top = "edch_sic_tb"
files = ["build/rev4/tb/edch_sic_tb.sv"]
plusargs = ["+test=stage_flags +vectors=build/rev4/extra"]
timescale = "1ns/1ps"

# Runs with a tail and no valid scrambling state (tests/tail_state): user 0
# going on from the last slot into the first without a frame start, and a ring
# error after which no stored tail is valid. Such a tail's chips are always 0,
# so a mutant that drops cur_ok from the tail term does not show at the ports.
# The monitor that catches it is bound into the spreader and runs only in make
# rev4-tail-state and rev4-cur-ok-fault, because the mutant runs simulate a
# flattened netlist.
[[extra_bench]]
top = "edch_sic_tb"
files = ["build/rev4/tb/edch_sic_tb.sv"]
plusargs = ["+test=tail_state +vectors=build/rev4/extra"]
timescale = "1ns/1ps"

# Directed runs of the port-level mends (tests/mend_*): the windows at a
# change of D, an in-time burst at the deadline, a hard-bit set in reception,
# a header behind a commit that waits for its user's preload, a header
# transferred just before a commit of its user claims near the deadline, a
# crc burst whose hard-bit lookup waits for the writes of its set, a held
# early burst or set at a ring error, and stored scrambling states after a
# ring error. Their vectors come from this revision's model (make mend-vectors).
[[extra_bench]]
top = "edch_sic_tb"
files = ["build/rev4/tb/edch_sic_tb.sv"]
plusargs = ["+test=mend_claim_race +vectors=build/rev4/mends", "+test=mend_d_change +vectors=build/rev4/mends", "+test=mend_deadline +vectors=build/rev4/mends",
            "+test=mend_hb_stall +vectors=build/rev4/mends", "+test=mend_header_wait +vectors=build/rev4/mends",
            "+test=mend_lookup_late +vectors=build/rev4/mends", "+test=mend_ring_hold +vectors=build/rev4/mends",
            "+test=mend_ring_state +vectors=build/rev4/mends"]
timescale = "1ns/1ps"
