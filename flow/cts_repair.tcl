# port budgets follow the tree from here on
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# The flow times scan_en free, so that the scan paths into SCD get hold repair
# as they would in shift. The enable itself is a constant in both sign-off
# modes, so its own paths are not timed.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
