# gatesyn tools/synth.tcl OUT_DIR NUM_TAPS SDC SOURCES..
lassign $argv out_dir num_taps sdc
set sources [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
}

# slow corner, macros last; the cell Liberty's folder comes from the make
# include (the kit's, or the sign-off's copy for revision 3)
set cell_lib_dir $kit/sg13g2_stdcell/lib
if {[info exists ::env(STDCELL_LIB_DIR)] && $::env(STDCELL_LIB_DIR) ne ""} {
  set cell_lib_dir $::env(STDCELL_LIB_DIR)
}
puts "cell Liberty: $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib"
read_liberty $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# scan twins are swapped in by the layout flow, and the rest follow the platform
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# registers as written, for equivalence and the rtl check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 8

read_rtl -top edch_sic -parameter NUM_TAPS=$num_taps {*}$sources
read_sdc -read_dir /opt/signoff $sdc

file mkdir $out_dir
synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
write_netlist $out_dir/edch_sic.v
