# pins of a timing model, read back alone
read_liberty $::env(HANDOFF_MODEL)
set out [open $::env(HANDOFF_PINS) w]
foreach pin [get_lib_pins edch_sic/*] {
  puts $out "[get_name $pin] [get_property $pin direction]"
}
close $out
