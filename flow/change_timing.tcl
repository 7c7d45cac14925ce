# slack at the pins that a metal-only change feeds, at one corner, on the
# sign-off run's parasitics: setup and hold in the functional mode, and hold
# of the scan hops with the shift mode's test controls
foreach lib $::env(TIMING_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(TIMING_NETLIST)
link_design edch_sic
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
read_spef $::env(TIMING_SPEF)
set_propagated_clock [all_clocks]

proc slack_at {pin kind} {
  set path [find_timing_paths -path_delay $kind -to [get_pins $pin]]
  if {$path eq ""} {
    error "change timing: no path to $pin"
  }
  format "%-48s %s %8.3f ns from %s" $pin $kind [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]
}

puts "corner $::env(TIMING_CORNER)"
foreach pin $::env(TIMING_PINS) {
  puts [slack_at $pin max]
  puts [slack_at $pin min]
}

set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
foreach pin $::env(TIMING_SCAN_PINS) {
  puts "shift [slack_at $pin min]"
}
