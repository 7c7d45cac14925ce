# clock network of a routed layout at the typical corner, walked from each
# clock port through its buffers and clock gates
foreach lib $::env(CLOCK_LIBERTY) {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)

# constraints as the tree left them
set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Before routing (CLOCK_SPEF=placement) the wires are the placement's
# estimate and have no length, which is then written as 0.
set spef $::env(CLOCK_SPEF)
set routed [expr {$spef ne "placement"}]
if {$routed} {
  # The timer splits names at / alone and has no command to change that, so a
  # file written with another divider would leave the clock nets unannotated.
  set header [open $spef]
  set divider ""
  for {set line 0} {$line < 40 && [gets $header text] >= 0} {incr line} {
    regexp {^\*DIVIDER\s+(\S+)} $text -> divider
  }
  close $header
  if {$divider ne "/"} {
    error "clock network: $spef has divider '$divider', the timer reads /"
  }
  read_spef $spef
  report_parasitic_annotation
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# walk from the ports
set out $::env(REPORT_DIR)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set nets {}
set cells {}
set sinks {}
set others {}
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  set port [get_property $clock sources]
  set queue [list [list [get_nets -of_objects $port] 0 "" [get_full_name $port] port]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net level gate driver master
    set net_name [get_full_name $net]
    set length 0.0
    if {$routed} {
      set wire [[sta::sta_to_db_net $net] getWire]
      if {$wire eq "NULL"} {
        error "clock network: $net_name of $clock_name has no routed wire"
      }
      set length [expr {double([$wire getLength]) / $micron}]
      if {$length > 0 && [get_property $net wire_capacitance] == 0} {
        error "clock network: $net_name of $clock_name has no parasitics from $spef"
      }
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set row [dict create clock $clock_name level $level driver $driver master $master fanout [llength $loads] \
      registers 0 macros 0 cells 0 other 0 wire $length slews {}]
    foreach pin $loads {
      set inst [get_cells -of_objects $pin]
      set inst_name [get_full_name $inst]
      set slew [get_property $pin slew_max]
      dict lappend row slews $slew
      set output [get_pins -of_objects $inst -filter "direction == output"]
      if {[get_property $pin is_register_clock]} {
        set kind [expr {[get_property $inst is_memory] || [get_property $inst is_macro] ? "macro" : "register"}]
        dict incr row ${kind}s
        dict set sinks [get_full_name $pin] [dict create clock $clock_name level $level driver $driver \
          slew $slew arrival [get_property $pin arrival_max_rise] gate $gate kind $kind]
      } elseif {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
        dict incr row cells
        lappend queue [list [get_nets -of_objects $output] [expr {$level + 1}] $gate $inst_name \
          [get_property $inst ref_name]]
        dict set cells $inst_name [dict create clock $clock_name master [get_property $inst ref_name] \
          kind buffer level [expr {$level + 1}] gate $gate output $output]
      } elseif {[get_property $inst is_clock_gate] && [get_property [get_property $pin liberty_port] is_clock]} {
        dict incr row cells
        lappend queue [list [get_nets -of_objects $output] [expr {$level + 1}] $inst_name $inst_name \
          [get_property $inst ref_name]]
        dict set cells $inst_name [dict create clock $clock_name master [get_property $inst ref_name] \
          kind gate level [expr {$level + 1}] gate $gate output $output]
      } else {
        dict incr row other
        lappend others [list $clock_name $level [get_full_name $pin] [get_property $inst ref_name]]
      }
    }
    dict set nets $net_name $row
  }
}

# every register clock pin must have been reached through buffers and gates
foreach clock [all_clocks] {
  set missed {}
  foreach pin [all_registers -clock [get_full_name $clock] -clock_pins] {
    if {![dict exists $sinks [get_full_name $pin]]} {
      lappend missed [get_full_name $pin]
    }
  }
  if {[llength $missed]} {
    error "clock network: [llength $missed] clock pins of [get_full_name $clock] lie behind other cells,\
      first [lindex $missed 0]"
  }
}

proc ps {ns} {
  format %.1f [expr {$ns * 1000.0}]
}

proc fields {record keys} {
  lmap key $keys {dict get $record $key}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# nets by level
set table [open $out/levels.tsv w]
puts $table "# level N: nets with N clock cells (buffers, gates) between the port and their loads;\
  level 0 is the port's net, level 1 is driven by the port's first cell"
puts $table [join {clock level drivers driver_masters sinks_min sinks_mean sinks_max register_pins macro_pins
  cell_pins other_pins wire_um slew_worst_ps slew_mean_ps} \t]
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  set by_level {}
  dict for {name row} $nets {
    if {[dict get $row clock] eq $clock_name} {
      dict lappend by_level [dict get $row level] $row
    }
  }
  foreach level [lsort -integer [dict keys $by_level]] {
    set masters {}
    set fanouts {}
    set slews {}
    set counts [dict create registers 0 macros 0 cells 0 other 0]
    set wire 0.0
    foreach row [dict get $by_level $level] {
      dict incr masters [dict get $row master]
      lappend fanouts [dict get $row fanout]
      lappend slews {*}[dict get $row slews]
      foreach key {registers macros cells other} {
        dict incr counts $key [dict get $row $key]
      }
      set wire [expr {$wire + [dict get $row wire]}]
    }
    set master_list {}
    foreach master [lsort [dict keys $masters]] {
      lappend master_list "$master:[dict get $masters $master]"
    }
    puts $table [join [list $clock_name $level [llength $fanouts] [join $master_list " "] \
      [tcl::mathfunc::min {*}$fanouts] [format %.2f [mean $fanouts]] [tcl::mathfunc::max {*}$fanouts] \
      {*}[fields $counts {registers macros cells other}] [format %.1f $wire] \
      [ps [tcl::mathfunc::max {*}$slews]] [ps [mean $slews]]] \t]
  }
}
close $table

# clock cells
set table [open $out/tree.tsv w]
puts $table "# level: clock cells from the port to this one, itself included (the level of the net it drives)"
puts $table [join {cell clock master kind level fanout register_pins wire_um out_slew_ps upstream_gate} \t]
dict for {name cell} $cells {
  set output [dict get $cell output]
  set row [dict get $nets [get_full_name [get_nets -of_objects $output]]]
  puts $table [join [list $name {*}[fields $cell {clock master kind level}] \
    [dict get $row fanout] [expr {[dict get $row registers] + [dict get $row macros]}] \
    [format %.1f [dict get $row wire]] [ps [get_property $output slew_max]] [dict get $cell gate]] \t]
}
close $table

# clock gates and what lies behind each
set table [open $out/gates.tsv w]
puts $table "# clk_level: clock cells between the port and the CLK pin; levels_below: clock cells on the\
  deepest path from the gate to a sink, the gate included"
puts $table [join {gate clock clk_level gclk_fanout buffers register_sinks macro_sinks levels_below gclk_slew_ps} \t]
dict for {name cell} $cells {
  if {[dict get $cell kind] ne "gate"} {
    continue
  }
  set buffers 0
  dict for {other other_cell} $cells {
    if {[dict get $other_cell kind] eq "buffer" && [dict get $other_cell gate] eq $name} {
      incr buffers
    }
  }
  set behind [dict create register 0 macro 0]
  set level [dict get $cell level]
  set deepest $level
  dict for {pin sink} $sinks {
    if {[dict get $sink gate] eq $name} {
      dict incr behind [dict get $sink kind]
      set deepest [expr {max($deepest, [dict get $sink level])}]
    }
  }
  set output [dict get $cell output]
  set row [dict get $nets [get_full_name [get_nets -of_objects $output]]]
  puts $table [join [list $name [dict get $cell clock] [expr {$level - 1}] [dict get $row fanout] $buffers \
    [dict get $behind register] [dict get $behind macro] [expr {$deepest - $level + 1}] \
    [ps [get_property $output slew_max]]] \t]
}
close $table

# register and macro clock pins
set table [open $out/sinks.tsv w]
puts $table "# level: clock cells between the port and the pin"
puts $table [join {pin clock kind level driver slew_ps arrival_rise_ns gate} \t]
dict for {pin sink} $sinks {
  puts $table [join [list $pin {*}[fields $sink {clock kind level driver}] \
    [ps [dict get $sink slew]] [format %.4f [dict get $sink arrival]] [dict get $sink gate]] \t]
}
close $table

# loads on clock nets that are neither clock cells nor clock pins
set table [open $out/other_loads.tsv w]
puts $table [join {clock level pin master} \t]
foreach row $others {
  puts $table [join $row \t]
}
close $table

# summary by clock, with the kit's fanout limit of 8 and the 150 ps clock-pin slew limit
set lines [list "clock network of $::env(CLOCK_ODB)" \
  "typical corner, cells of [lindex $::env(CLOCK_LIBERTY) 0], parasitics $spef"]
set totals [dict create buffer 0 gate 0 sink 0 wire 0.0 fanout 0 slew 0.0 pin ""]
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  set counts [dict create buffer 0 gate 0 sink 0 wire 0.0 fanout 0 levels 0 over_fanout 0 slew 0.0 pin "" \
    over_slew 0]
  dict for {name cell} $cells {
    if {[dict get $cell clock] eq $clock_name} {
      dict incr counts [dict get $cell kind]
    }
  }
  dict for {name row} $nets {
    if {[dict get $row clock] ne $clock_name} {
      continue
    }
    set fanout [dict get $row fanout]
    dict set counts wire [expr {[dict get $counts wire] + [dict get $row wire]}]
    dict set counts fanout [expr {max([dict get $counts fanout], $fanout)}]
    dict set counts levels [expr {max([dict get $counts levels], [dict get $row level])}]
    if {$fanout > 8} {
      dict incr counts over_fanout
    }
  }
  dict for {pin sink} $sinks {
    if {[dict get $sink clock] ne $clock_name} {
      continue
    }
    dict incr counts sink
    set slew [dict get $sink slew]
    if {$slew > [dict get $counts slew]} {
      dict set counts slew $slew
      dict set counts pin $pin
    }
    if {$slew > 0.150} {
      dict incr counts over_slew
    }
  }
  set slew_line "worst clock-pin slew [ps [dict get $counts slew]] ps at [dict get $counts pin]"
  lappend lines "$clock_name: buffers [dict get $counts buffer], gates [dict get $counts gate],\
    sinks [dict get $counts sink], levels [dict get $counts levels], wire [format %.0f [dict get $counts wire]] um,\
    largest fanout [dict get $counts fanout] ([dict get $counts over_fanout] drivers over 8),\
    $slew_line ([dict get $counts over_slew] pins over 150 ps)"
  foreach key {buffer gate sink} {
    dict incr totals $key [dict get $counts $key]
  }
  dict set totals wire [expr {[dict get $totals wire] + [dict get $counts wire]}]
  dict set totals fanout [expr {max([dict get $totals fanout], [dict get $counts fanout])}]
  if {[dict get $counts slew] > [dict get $totals slew]} {
    dict set totals slew [dict get $counts slew]
    dict set totals pin [dict get $counts pin]
  }
}
set unreached 0
foreach inst [get_cells -quiet clkbuf_*] {
  if {![dict exists $cells [get_full_name $inst]]} {
    incr unreached
  }
}
lappend lines "all: buffers [dict get $totals buffer], gates [dict get $totals gate], sinks [dict get $totals sink],\
  wire [format %.0f [dict get $totals wire]] um, largest fanout [dict get $totals fanout],\
  worst clock-pin slew [ps [dict get $totals slew]] ps at [dict get $totals pin]"
lappend lines "other loads on clock nets [llength $others], clkbuf_* cells off the walk $unreached"
set summary [open $out/summary.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
