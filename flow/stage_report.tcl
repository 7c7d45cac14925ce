# timing of a layout stage at both corners, and its DEF
set cell_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
if {[info exists ::env(STDCELL_LIB_DIR)]} {
  set cell_lib_dir $::env(STDCELL_LIB_DIR)
}
set out $::env(REPORT_DIR)
define_corners slow fast
read_liberty -corner slow $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $cell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ADDITIONAL_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_ODB)

# constraints as the tree left them
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
switch $::env(STAGE_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extraction {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  }
}

# reports by corner
set summary [open $out/summary.rpt w]
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $out/setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 > $out/hold_$corner.rpt
  report_checks -corner $corner -path_delay max -group_path_count 40 -format end -digits 3 > $out/setup_ends_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 40 -format end -digits 3 > $out/hold_ends_$corner.rpt
  puts $summary "setup_wns $corner [format %.3f [worst_slack -corner $corner -max]]"
  puts $summary "setup_tns $corner [format %.3f [total_negative_slack -corner $corner -max]]"
  puts $summary "hold_wns $corner [format %.3f [worst_slack -corner $corner -min]]"
  puts $summary "hold_tns $corner [format %.3f [total_negative_slack -corner $corner -min]]"
}
report_clock_skew -digits 3 > $out/clock_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_design_area > $out/area.rpt
close $summary
puts [read [open $out/summary.rpt]]

write_def $::env(STAGE_DEF)
