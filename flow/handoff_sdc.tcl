source [file join [file dirname [info script]] handoff_layout.tcl]
read_spef $::env(HANDOFF_SPEF)

# port budgets fixed to the routed tree's reference pins
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(HANDOFF_OUT_SDC)
