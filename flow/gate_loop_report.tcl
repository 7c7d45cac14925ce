# slack of the gate loop and of its budget load at one corner, from the
# sign-off run's netlist and parasitics
foreach lib $::env(LOOP_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(LOOP_NETLIST)
link_design edch_sic
foreach sdc $::env(LOOP_SDC) {
  read_sdc $sdc
}
read_spef $::env(LOOP_SPEF)
set_propagated_clock [all_clocks]

# registers among the cells of these RTL names, by their clock pins
set loop [get_cells -of_objects [get_pins -filter "is_register_clock == 1" {u_front.u_symbol.u_gate.budget\[*\]*/*}]]
set operands [get_cells -of_objects [get_pins -filter "is_register_clock == 1" {u_front.u_symbol.budget\[*\]*/*
  u_front.u_symbol.stored_remaining\[*\]*/* u_front.u_symbol.stored_valid*/*}]]
puts "gate loop, [llength $loop] registers"
report_checks -path_delay max -from $loop -to $loop -format full_clock_expanded -digits 3
puts "budget load"
report_checks -path_delay max -from $operands -to $loop -digits 3
