# slew at every pin of both clock networks, at one corner and in one mode:
# buffer and clock gate pins on the clock path, register and macro clock pins
set platform $::env(PLATFORM_DIR)
foreach lib $::env(SLEW_LIBERTY) {
  read_liberty $lib
}

# layout
set layout $::env(SLEW_LAYOUT)
if {[file extension $layout] eq ".def"} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}

# The port budgets stay on the clock edge, because they bear on no clock slew
# and the search for the mean arrival would time the whole block before its
# parasitics are read.
set ::clock_tree_built 0
foreach sdc $::env(SLEW_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# parasitics, or the placement's estimate before routing (SLEW_SPEF=placement)
set spef $::env(SLEW_SPEF)
set routed [expr {$spef ne "placement"}]
if {$routed} {
  # The timer splits names at / alone, so a file with another divider would
  # leave the clock nets without parasitics.
  set header [open $spef]
  set divider ""
  for {set line 0} {$line < 40 && [gets $header text] >= 0} {incr line} {
    regexp {^\*DIVIDER\s+(\S+)} $text -> divider
  }
  close $header
  if {$divider ne "/"} {
    error "clock slew: $spef has divider '$divider', the timer reads /"
  }
  read_spef $spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

proc clock_pin {kind pin level} {
  set net [get_nets -of_objects $pin]
  set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
  set cell [get_cells -of_objects $pin]
  list [get_full_name $pin] [get_property $cell ref_name] $kind $level \
    [format %.4f [get_property $pin slew_max]] $loads
}

# walk from each clock port through buffers, inverters and clock gates
set rows {}
set reached {}
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  set port [get_property $clock sources]
  set queue [list [list [get_nets -of_objects $port] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net level
    if {$routed && [get_property $net wire_capacitance] == 0} {
      error "clock slew: [get_full_name $net] of $clock_name has no parasitics from $spef"
    }
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $pin]
      set output [get_pins -of_objects $inst -filter "direction == output"]
      if {[get_property $pin is_register_clock]} {
        set kind [expr {[get_property $inst is_memory] || [get_property $inst is_macro] ? "macro" : "register"}]
        lappend rows [list $clock_name {*}[clock_pin $kind $pin $level]]
        dict set reached [get_full_name $pin] 1
      } elseif {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
        lappend rows [list $clock_name {*}[clock_pin buffer_in $pin $level]]
        lappend rows [list $clock_name {*}[clock_pin buffer_out $output [expr {$level + 1}]]]
        lappend queue [list [get_nets -of_objects $output] [expr {$level + 1}]]
      } elseif {[get_property $inst is_clock_gate] && [get_property [get_property $pin liberty_port] is_clock]} {
        lappend rows [list $clock_name {*}[clock_pin gate_in $pin $level]]
        lappend rows [list $clock_name {*}[clock_pin gate_out $output [expr {$level + 1}]]]
        lappend queue [list [get_nets -of_objects $output] [expr {$level + 1}]]
      } else {
        lappend rows [list $clock_name {*}[clock_pin other $pin $level]]
      }
    }
  }
}

# a clock pin that the walk missed lies behind a cell it does not cross
foreach clock [all_clocks] {
  foreach pin [all_registers -clock [get_full_name $clock] -clock_pins] {
    if {![dict exists $reached [get_full_name $pin]]} {
      error "clock slew: [get_full_name $pin] of [get_full_name $clock] lies behind a cell that is no buffer or clock gate"
    }
  }
}
if {![llength $rows]} {
  error "clock slew: no clock pins"
}

set out [open $::env(SLEW_TSV) w]
puts $out "# corner $::env(SLEW_CORNER) mode $::env(SLEW_MODE)"
puts $out [join {clock pin cell kind level slew_ns fanout} \t]
foreach row $rows {
  puts $out [join $row \t]
}
close $out
puts "clock slew: [llength $rows] pins, [dict size $reached] clock pins of registers and macros"
