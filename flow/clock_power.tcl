# power of the clock network at the typical corner, with the workload's
# activity from a sign-off run laid onto a layout of the same netlist
set cell_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
if {[info exists ::env(STDCELL_LIB_DIR)]} {
  set cell_lib_dir $::env(STDCELL_LIB_DIR)
}
read_liberty $cell_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib $::env(ADDITIONAL_TYP_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}
set_cmd_units -time ns

# workload activity, by pin name (instance.PIN), in transitions per second
# (only the activity lines of the file are read, not its own commands)
namespace eval ::so {}
set activity_file [open $::env(POWER_ACTIVITY)]
while {[gets $activity_file line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    eval $line
  }
}
close $activity_file

# Pins that the simulation saw take its activity. The tree's own buffers are
# new in a trial, so theirs is that of the clock gate above them, or of the
# clock port where no gate is.
proc source_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return "[[lindex [$net getBTerms] 0] getName]"
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      return "[string map {\\ {}} [$inst getName]].GCLK"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set block [ord::get_db_block]
set tree_activity [dict create]
set clock_names [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_slgcp* $master]} {
    dict set clock_names [$inst getName] 1
  } elseif {[string match clkbuf_* [$inst getName]]} {
    dict set clock_names [$inst getName] 1
    set above [source_above [$inst findITerm A]]
    if {![info exists ::so::activity($above)]} {
      error "clock power: no activity for $above above [$inst getName]"
    }
    dict set tree_activity [$inst getName] $::so::activity($above)
  }
}

set simulated 0
set tree_pins 0
set clock_cells {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[dict exists $clock_names $name]} {
    lappend clock_cells $cell
  }
  foreach pin [get_pins -of_objects $cell] {
    regexp {^(.*)/([^/]+)$} [string map {\\ {}} [get_full_name $pin]] -> inst_name pin_name
    if {[dict exists $tree_activity $name]} {
      lassign [dict get $tree_activity $name] transitions duty
      incr tree_pins
    } elseif {[info exists ::so::activity($inst_name.$pin_name)]} {
      lassign $::so::activity($inst_name.$pin_name) transitions duty
      incr simulated
    } else {
      continue
    }
    set_power_activity -pins $pin -density [expr {$transitions * 1e-9}] -duty $duty
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[info exists ::so::activity($name)] && [get_property $port direction] eq "input"} {
    lassign $::so::activity($name) transitions duty
    set_power_activity -input_ports $port -density [expr {$transitions * 1e-9}] -duty $duty
  }
}
puts "activity: $simulated pins from the simulation, $tree_pins pins of tree buffers"

# groups of the whole design, then the tree's cells alone
report_power -digits 4 > $::env(REPORT_DIR)/power.rpt
report_power -instances $clock_cells -digits 6 > $::env(REPORT_DIR)/clock_cells.rpt
puts "clock cells: [llength $clock_cells]"
