# timing and legality of the placed design at the slow corner
set cell_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
if {[info exists ::env(STDCELL_LIB_DIR)]} {
  set cell_lib_dir $::env(STDCELL_LIB_DIR)
}
set out $::env(REPORT_DIR)
read_liberty $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
set faults {}

# constraints, with every object query required to match
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query unchecked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [unchecked_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
set unmatched {}
read_sdc $::env(FLOW_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query {}
  rename unchecked_$query $query
}
foreach query $unmatched {
  lappend faults "constraint matches nothing: $query"
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# reports
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 3 > $out/setup.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 40 -format end -digits 3 > $out/setup_ends.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -digits 3 > $out/hold.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 40 -format end -digits 3 > $out/hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_tns -digits 3 > $out/slack.rpt
report_wns -digits 3 >> $out/slack.rpt
report_worst_slack -max -digits 3 >> $out/slack.rpt
report_worst_slack -min -digits 3 >> $out/slack.rpt
report_design_area >> $out/slack.rpt

# unconstrained endpoints and unclocked registers
# (PLACE_UNCLOCKED_ALLOWED names clock pins that may stay unclocked, such as
# those of the spare pool's flops, which their tie cell holds low; each one
# is listed in check_setup_allowed.rpt)
check_setup -verbose > $out/check_setup.rpt
if {![file exists $out/check_setup.rpt]} {
  lappend faults "check_setup wrote no report"
} else {
  set handle [open $out/check_setup.rpt]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  set allowed {}
  if {[info exists ::env(PLACE_UNCLOCKED_ALLOWED)] && $::env(PLACE_UNCLOCKED_ALLOWED) ne ""} {
    set kept {}
    set heading ""
    foreach line $lines {
      if {[regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?\.} $line]} {
        set heading $line
        continue
      }
      if {$heading ne "" && [regexp {^\s+(\S+)$} $line -> pin]} {
        if {[regexp $::env(PLACE_UNCLOCKED_ALLOWED) $pin]} {
          lappend allowed $pin
          continue
        }
        lappend kept $heading
        set heading ""
      } elseif {$heading ne ""} {
        set heading ""
      }
      lappend kept $line
    }
    set lines $kept
    set handle [open $out/check_setup_allowed.rpt w]
    puts $handle [join $allowed \n]
    close $handle
  }
  if {[string trim [join $lines \n]] ne ""} {
    lappend faults "check_setup finds unconstrained or unclocked timing (check_setup.rpt)"
  }
}

# macros fixed, inside the core and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro [$inst getName] leaves the core"
  }
  foreach other $macros {
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      lappend faults "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 8} {
  lappend faults "[llength $macros] macros placed, not 8"
}
if {[catch {check_placement -verbose} overlaps]} {
  lappend faults "check_placement: $overlaps"
} elseif {$overlaps ne "" && $overlaps != 0} {
  lappend faults "check_placement: $overlaps"
}

# every supply pin on its net, and the grid reaching every instance
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  lappend faults "$open_supplies supply pins are not on a supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result]} {
    lappend faults "check_power_grid $net: $result"
  }
}

# layout for the checks that follow
write_def $::env(PLACED_DEF)
write_verilog $::env(PLACED_NETLIST)

set status [open $out/flow_checks.rpt w]
foreach fault $faults {
  puts $status "FAIL $fault"
}
if {![llength $faults]} {
  puts $status "PASS constraints matched, endpoints constrained, macros legal, supplies connected"
}
close $status
puts [read [open $out/flow_checks.rpt]]
exit [expr {[llength $faults] > 0}]
