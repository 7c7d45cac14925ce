# clock drivers one size up where the routed slew is near the limit, before fill
foreach lib $::env(SLEW_ECO_LIBERTY) {
  read_liberty $lib
}
read_db $::env(SLEW_ECO_START_ODB)
set ::clock_tree_built 1
read_sdc $::env(SLEW_ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set block [ord::get_db_block]
set report_dir $::env(SLEW_ECO_REPORT_DIR)
file mkdir $report_dir
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# The clock pins are held to 150 ps at slow on the sign-off's parasitics,
# which read up to 6% above this extraction, so a clock buffer's input above
# SLEW_ECO_AIM here has its driver made one size larger.
set aim $::env(SLEW_ECO_AIM)
proc worst_clock_slew {} {
  set worst {0.0 none}
  foreach inst [$::block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set slew [get_property [get_pins [$inst getName]/A] slew_max]
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew [$inst getName]]
    }
  }
  return $worst
}
set before [worst_clock_slew]

set sizes [dict create]
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set pin [get_pins [$inst getName]/A]
  if {[get_property $pin slew_max] <= $aim} {
    continue
  }
  set driver "NULL"
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    error "clock slew: the net into [$inst getName] has no driving cell"
  }
  set size [lsearch -exact $buffer_sizes [[$driver getMaster] getName]]
  if {$size < 0 || $size == [llength $buffer_sizes] - 1} {
    error "clock slew: [$inst getName] sees [get_property $pin slew_max] ns from [$driver getName]\
      ([[$driver getMaster] getName]), which cannot be sized up"
  }
  dict set sizes [$driver getName] [lindex $buffer_sizes [expr {$size + 1}]]
}

global_route -start_incremental
dict for {name master} $sizes {
  replace_cell [get_cells $name] $master
}
puts [format "clock slew: worst %.4f ns at %s, %d drivers one size up" {*}$before [dict size $sizes]]

# Cells that the larger drivers overlap move aside, and every net of a
# resized or moved cell is routed again.
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
detailed_placement
set touched [dict create]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set resized [dict exists $sizes $name]
  if {!$resized && [$inst getLocation] eq [dict get $places $name]} {
    continue
  }
  if {!$resized} {
    incr moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
repair_antennas -jumper_only
puts "clock slew: $moved cells moved aside, [dict size $touched] nets routed again"

# detailed route until the router's report is clean
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
proc violations {report} {
  if {![file exists $report]} {
    error "clock slew: the router wrote no report $report"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set count [regexp -all -line {^violation type:} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "clock slew: $report holds no violation the script can read"
  }
  return $count
}
for {set round 1} {1} {incr round} {
  set report $report_dir/route_drc_$round.rpt
  file delete $report
  detailed_route -output_drc $report -verbose 1
  set count [violations $report]
  puts "clock slew: detailed route round $round, $count violations"
  if {$count == 0} {
    break
  }
  if {$round >= 3} {
    error "clock slew: $count router violations left after $round rounds"
  }
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    lappend added [$inst getName]
  }
}
if {[llength $added]} {
  error "clock slew: the router added [llength $added] cells ([lrange $added 0 9])"
}
set antenna_nets [check_antennas -report_file $report_dir/antennas.rpt]
if {$antenna_nets} {
  error "clock slew: $antenna_nets nets break the antenna rules, see $report_dir/antennas.rpt"
}
set unrouted {}
dict for {name net} $touched {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "clock slew: [llength $unrouted] nets left without wire ([lrange $unrouted 0 9])"
}
check_placement

# the worst clock buffer input on the new wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set after [worst_clock_slew]
if {[lindex $after 0] > $aim} {
  error [format "clock slew: %.4f ns at %s after the change, above the aim of %s ns" {*}$after $aim]
}
set handle [open $report_dir/clock_slew_eco.rpt w]
puts $handle "start $::env(SLEW_ECO_START_ODB)"
puts $handle "aim $aim ns"
dict for {name master} $sizes {
  puts $handle "cell $name $master"
}
puts $handle "moved $moved"
puts $handle "rerouted [dict size $touched]"
puts $handle [format "worst clock buffer input %.4f ns at %s -> %.4f ns at %s" {*}$before {*}$after]
close $handle
puts [format "clock slew: worst clock buffer input %.4f -> %.4f ns" [lindex $before 0] [lindex $after 0]]
write_db $::env(SLEW_ECO_OUT_ODB)
