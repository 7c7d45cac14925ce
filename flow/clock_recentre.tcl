# clock root beside its pin on the routed tree, before fill
foreach lib $::env(RECENTRE_LIBERTY) {
  read_liberty $lib
}
read_db $::env(RECENTRE_START_ODB)
set ::clock_tree_built 1
read_sdc $::env(RECENTRE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set block [ord::get_db_block]
set report_dir $::env(RECENTRE_REPORT_DIR)
file mkdir $report_dir

# Port budgets count from the mean clock arrival at the registers, and the
# top balances its port registers to that mean, so it is taken over every
# register of clk.
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm CLK] eq "NULL" || ![regexp {^sg13g2_s?df} [$master getName]]} {
    continue
  }
  set pin [get_pins [$inst getName]/CLK]
  if {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend registers $pin
  }
}
if {![llength $registers]} {
  error "clock recentre: no register on clk"
}

proc mean_arrival {} {
  set sum 0.0
  foreach pin $::registers {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $::registers]}
}

# The root buffer of clk goes beside the clk pin as a sg13g2_buf_16. The
# builder put it 430 um into the core, so the port's driver drove that wire
# and the root's input, and the whole tree started about 0.06 ns late at
# slow. At the pin the root drives the trunk itself.
set clock_pin [$block findBTerm clk]
set roots {}
foreach iterm [[$clock_pin getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend roots [$iterm getInst]
  }
}
if {[llength $roots] != 1} {
  error "clock recentre: the clk pin drives [llength $roots] cells, not one root buffer"
}
set root [lindex $roots 0]
set pin_box [$clock_pin getBBox]
set core [$block getCoreArea]
set height [[$root getMaster] getHeight]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set root_y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
set sizes [dict create [$root getName] sg13g2_buf_16]

set before [mean_arrival]
set root_slew_before [get_property [get_pins [$root getName]/A] slew_max]
global_route -start_incremental
replace_cell [get_cells [$root getName]] sg13g2_buf_16
set width [[$root getMaster] getWidth]
set root_x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
$root setLocation $root_x $root_y

# The placer keeps a region for its group's cells alone, so where the pin
# lies on a region's edge the root joins that group.
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  foreach box [$region getBoundaries] {
    if {$root_x >= [$box xMin] && $root_x + $width <= [$box xMax] && $root_y >= [$box yMin]
        && $root_y + $height <= [$box yMax]} {
      $group addInst $root
      puts "clock recentre: [$root getName] joins the group of region [$region getName]"
    }
  }
}
puts [format "clock recentre: %s placed at %.2f %.2f um beside the clk pin" [$root getName] \
  [expr {double($root_x) / [$block getDbUnitsPerMicron]}] [expr {double($root_y) / [$block getDbUnitsPerMicron]}]]

# Cells that the root overlaps move aside, and every net of a resized or
# moved cell is routed again.
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
detailed_placement
lassign [$root getLocation] placed_x placed_y
set distance [expr {double(abs($placed_x - $root_x) + abs($placed_y - $root_y)) / [$block getDbUnitsPerMicron]}]
if {$distance > 20} {
  error "clock recentre: the placer moved [$root getName] $distance um away from the pin"
}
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
puts "clock recentre: $moved cells moved aside, [dict size $touched] nets routed again"

# detailed route until the router's report is clean
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
proc violations {report} {
  if {![file exists $report]} {
    error "clock recentre: the router wrote no report $report"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set count [regexp -all -line {^violation type:} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "clock recentre: $report holds no violation the script can read"
  }
  return $count
}
for {set round 1} {1} {incr round} {
  set report $report_dir/route_drc_$round.rpt
  file delete $report
  detailed_route -output_drc $report -verbose 1
  set count [violations $report]
  puts "clock recentre: detailed route round $round, $count violations"
  if {$count == 0} {
    break
  }
  if {$round >= 3} {
    error "clock recentre: $count router violations left after $round rounds"
  }
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    lappend added [$inst getName]
  }
}
if {[llength $added]} {
  error "clock recentre: the router added [llength $added] cells ([lrange $added 0 9])"
}
set antenna_nets [check_antennas -report_file $report_dir/antennas.rpt]
if {$antenna_nets} {
  error "clock recentre: $antenna_nets nets break the antenna rules, see $report_dir/antennas.rpt"
}
set unrouted {}
dict for {name net} $touched {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "clock recentre: [llength $unrouted] nets left without wire ([lrange $unrouted 0 9])"
}
check_placement

# the mean on the new wires, at the slow corner with the flow's extraction
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set after [mean_arrival]
set root_slew_after [get_property [get_pins [$root getName]/A] slew_max]
set handle [open $report_dir/clock_recentre.rpt w]
puts $handle "start $::env(RECENTRE_START_ODB)"
puts $handle "registers of clk [llength $registers]"
puts $handle "resized [dict size $sizes]"
dict for {name master} $sizes {
  puts $handle "cell $name $master"
}
puts $handle "moved $moved"
puts $handle "rerouted [dict size $touched]"
puts $handle [format "mean arrival %.4f -> %.4f ns (%+.4f), derated late" $before $after [expr {$after - $before}]]
puts $handle [format "root input slew %.4f -> %.4f ns" $root_slew_before $root_slew_after]
close $handle
puts [format "clock recentre: mean arrival at the registers of clk %.4f -> %.4f ns" $before $after]
write_db $::env(RECENTRE_OUT_ODB)
