name = "edch_sic_lp_hardbits"
include = ["signoff/edch_sic.limits.toml", "signoff/edch_sic_supply.toml"]
design = "build/rev3/design.json"

# The rtl check proves its compare points in stages, each killed at a
# time-out. At the default limits its verdict is a race. When a stage ends
# just inside its time-out, a longer stage follows, and if that one is
# killed the check gives up its first reading of the RTL for an optimised
# one, in which the combiner's est_i registers do not pair, and fails
# (runs/rtl-check.rst). At four times the limits both stages end well inside
# their time-outs.
patience = 4

[files]
synth = "build/rev3/synth/edch_sic.v"
def = "build/rev3/final/edch_sic.def"
gds = "build/rev3/final/edch_sic.gds"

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

# The power of the third revision's layout with the activity of the hard-bit
# run, for its record beside the workload's; only the power check is run
# with this file (make power-hardbits), and nothing is signed off with it.
[power]
workload = "test=hardbits"
corner = "typ_1p20V_25C"
from_ns = 0
