# setup slack at the slow corner of every cell that power recovery could
# take down to a smaller size
foreach lib $::env(SIZING_LIBERTY) {
  read_liberty $lib
}
read_db $::env(SIZING_ODB)

# constraints as the tree left them
set ::clock_tree_built 1
foreach sdc $::env(SIZING_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The timer splits names at / alone and has no command to change that, so a
# file written with another divider would leave the nets unannotated.
set spef $::env(SIZING_SPEF)
set header [open $spef]
set divider ""
for {set line 0} {$line < 40 && [gets $header text] >= 0} {incr line} {
  regexp {^\*DIVIDER\s+(\S+)} $text -> divider
}
close $header
if {$divider ne "/"} {
  error "sizing count: $spef has divider '$divider', the timer reads /"
}
read_spef $spef
report_parasitic_annotation

# smallest cell of each function: least area among the equivalent cells, and
# the lowest drive between cells of one area (and3_1 and and3_2 are alike)
sta::make_equiv_cells [get_libs *]
set smallest {}
foreach lib_cell [get_lib_cells sg13g2_stdcell_*/*] {
  set sizes {}
  foreach other [list $lib_cell {*}[sta::find_equiv_cells $lib_cell]] {
    set name [get_property $other name]
    set drive 0
    regexp {_(\d+)$} $name -> drive
    lappend sizes [list [get_property $other area] $drive $name]
  }
  set best [lindex [lsort -real -index 0 [lsort -integer -index 1 $sizes]] 0 2]
  dict set smallest [get_property $lib_cell name] $best
}

# cells left out, by master, then the clock network
set skipped {}
set out $::env(REPORT_DIR)
set inputs [open $out/inputs.tsv w]
set rows {}
puts $inputs "instance\tpin\tdriver\tnet_cap_pf"
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  set reason ""
  if {![dict exists $smallest $master]} {
    set reason macro
  } elseif {[regexp {^sg13g2_(fill|decap)_} $master]} {
    set reason fill
  } elseif {[regexp {^sg13g2_(tiehi|tielo)$} $master]} {
    set reason tie
  } elseif {[regexp {^sg13g2_antenna} $master]} {
    set reason antenna
  } elseif {[regexp {tap} $master]} {
    set reason tap
  } elseif {[regexp {^sg13g2_dlygate} $master]} {
    set reason delay
  } elseif {[get_property $inst is_clock_gate]} {
    set reason clock
  } elseif {[get_property $inst is_sequential]} {
    set reason flop
  }
  set pins [get_pins -of_objects $inst]
  if {$reason eq ""} {
    foreach pin $pins {
      if {[llength [get_property $pin clocks]]} {
        set reason clock
        break
      }
    }
  }
  if {$reason eq "" && [dict get $smallest $master] eq $master} {
    set reason smallest
  }
  if {$reason ne ""} {
    dict incr skipped $reason
    continue
  }

  set setup INF
  set hold INF
  set load 0.0
  foreach pin $pins {
    set hold_pin [get_property $pin slack_min]
    if {$hold_pin ne "INF" && ($hold eq "INF" || $hold_pin < $hold)} {
      set hold $hold_pin
    }
    if {[get_property $pin direction] eq "output"} {
      set setup_pin [get_property $pin slack_max]
      if {$setup_pin ne "INF" && ($setup eq "INF" || $setup_pin < $setup)} {
        set setup $setup_pin
      }
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set load [expr {max($load, [get_property $net capacitance])}]
      continue
    }
    set drivers {}
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend drivers [get_full_name $driver]
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
      lappend drivers [get_full_name $port]
    }
    puts $inputs [join [list [get_full_name $inst] [get_property $pin name] [join $drivers " "] \
      [get_property $net capacitance]] \t]
  }
  lappend rows [join [list [get_full_name $inst] $master [dict get $smallest $master] $setup $hold $load] \t]
}
close $inputs

set counts {}
foreach reason [lsort [dict keys $skipped]] {
  lappend counts "$reason [dict get $skipped $reason]"
}
set cells [open $out/cells.tsv w]
puts $cells "# $::env(SIZING_ODB), slow corner"
puts $cells "# cells of [lindex $::env(SIZING_LIBERTY) 0], parasitics $spef"
puts $cells "# left out: [join $counts {, }]"
puts $cells "# hold slack at the slow corner only; the fast corner was not timed"
puts $cells "instance\tmaster\tsmallest\tsetup_slack_ns\thold_slack_ns\tload_pf"
puts $cells [join $rows \n]
close $cells
puts "sizing count: [llength $rows] cells above the smallest size, left out [join $counts {, }]"
