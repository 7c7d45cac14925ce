include = ["signoff/edch_sic_compact.limits.toml", "signoff/edch_sic_compact_supply.toml"]
design = "build/rev5/design.json"

# The same patience as every other configuration: at four times the
# default limits both stages of the rtl check end well inside their
# time-outs (runs/rtl-check.rst).
patience = 4

# the fifth revision: revision 4's function (revision 4's copy of the sources
# and its vectors, which design.json names) synthesized and laid out afresh
# in the compact outline of flow/rev5.mk, with the pool of spare cells added
# after global placement. The run that power is judged on is set by the
# locked limits.
[files]
synth = "build/rev5/synth/edch_sic.v"
def = "build/rev5/final/edch_sic.def"
gds = "build/rev5/final/edch_sic.gds"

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

# Revision 5 is a new layout in a new outline for another chip; only the
# order of the pins along each edge stays revision 4's, so that the top's
# buses keep their order.
[frozen]
start = "build/rev4/final/edch_sic.def"
keep = ["pin_order"]
reason = "the pins of the compact outline keep revision 4's edges and order along each edge, moved with the shorter edges"

# Revision 4's extra benches, on its vectors.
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
