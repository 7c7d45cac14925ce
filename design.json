{
  "top": "edch_sic",
  "files": [
    "rtl/edch_sic_sync.sv",
    "rtl/edch_sic_reset_sync.sv",
    "rtl/edch_sic_clock_gate.sv",
    "rtl/edch_sic_ram_res.sv",
    "rtl/edch_sic_ram_stage.sv",
    "rtl/edch_sic_ram_hb.sv",
    "rtl/edch_sic_ram_ctx.sv",
    "rtl/edch_sic_stream_input.sv",
    "rtl/edch_sic_gate.sv",
    "rtl/edch_sic_symbol_unit.sv",
    "rtl/edch_sic_hb_input.sv",
    "rtl/edch_sic_pkt_decoder.sv",
    "rtl/edch_sic_ctx_arbiter.sv",
    "rtl/edch_sic_status.sv",
    "rtl/edch_sic_front.sv",
    "rtl/edch_sic_smp_input.sv",
    "rtl/edch_sic_scheduler.sv",
    "rtl/edch_sic_stage_ctrl.sv",
    "rtl/edch_sic_scrambler.sv",
    "rtl/edch_sic_spreader.sv",
    "rtl/edch_sic_combiner.sv",
    "rtl/edch_sic_residual.sv",
    "rtl/edch_sic.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.68, "target_ns": 8.68},
    {"port": "clk_smp", "period_ns": 32.55, "target_ns": 32.55}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {"top": "edch_sic_tb", "files": ["tb/edch_sic_tb.sv"], "inc": [], "data": ["tb/vectors"], "seconds": 3, "plusargs": ["+test=workload", "+test=hardbits", "+test=config", "+test=delays", "+test=reset_words", "+test=reset_traffic", "+test=late", "+test=ring", "+test=budget", "+test=reset_phases", "+test=packets", "+test=review"], "timescale": "1ns/1ps"},
  "spec": "doc/spec.rst",
  "model": "model/edch_sic_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/edch_sic_func.sdc"]},
  "goal": {"figure": "bench_user_samples_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
