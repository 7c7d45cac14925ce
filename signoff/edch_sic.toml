include = "signoff/edch_sic.limits.toml"
design = "design.json"

[files]
synth = "build/edch_sic/synth/edch_sic.v"
def = "build/edch_sic/final/edch_sic.def"
gds = "build/edch_sic/final/edch_sic.gds"

[[mode]]
name = "func"
sdc = ["flow/edch_sic_func.sdc"]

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
