# worst setup slack of a final netlist at the slow corner with one copy of the
# cell Liberty, on the sign-off run's parasitics
foreach lib $::env(SLACK_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(SLACK_NETLIST)
link_design edch_sic
set ::clock_tree_built 1
foreach sdc $::env(SLACK_SDC) {
  read_sdc $sdc
}
read_spef $::env(SLACK_SPEF)
set_propagated_clock [all_clocks]

puts "cell liberty [lindex $::env(SLACK_LIBERTY) 0]"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -digits 3
