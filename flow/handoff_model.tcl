source [file join [file dirname [info script]] handoff_layout.tcl]
read_spef $::env(HANDOFF_SPEF)

# constraints after the tree, arrivals from the extracted wires
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -digits 3 -format end -group_path_count 5
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Only this corner's Liberty is loaded, because with several the model takes
# the slow delays for every corner.
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name edch_sic $::env(HANDOFF_MODEL)
