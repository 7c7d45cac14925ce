# metal-only change on revision 3's routed database: every cell of the change
# is a spare of the pool, and only the nets that the change touches are routed
define_corners slow fast
foreach lib $::env(ECO_LIBERTY) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_HOLD_LIBERTY) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START_ODB)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_CHANGE)
source $::env(ECO_BINDINGS)
source $::env(ECO_REGISTER_NAMES)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT_DIR)/eco.txt w]
proc note {text} {
  puts "eco: $text"
  puts $::report $text
}

# registers by their RTL names
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
    continue
  }
  set name [register_rtl_name [$inst getName]]
  if {$name ne ""} {
    dict set flops $name $inst
  }
}
proc flop {name} {
  if {![dict exists $::flops $name]} {
    error "eco: no register $name"
  }
  dict get $::flops $name
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc um {value} {
  format %.1f [expr {$value / $::dbu}]
}

# free spares by master, and the tie net of each module
set free {}
set tie_net {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(\d+)_} $name -> module]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_tielo"} {
    dict set tie_net $module [pin_net $inst L_LO]
    continue
  }
  dict lappend free $master $inst
}
note "[llength [dict keys $tie_net]] spare modules"

set touched {}
set used {}
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [[$inst getMaster] getName] has no pin $pin"
  }
  # a pool laid in at global placement is held as dont_touch, with its tie nets
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
    lappend ::touched [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched $net
}
proc take_spare {master target} {
  if {![dict exists $::free $master]} {
    error "eco: the pool has no $master"
  }
  set best ""
  set best_distance 0
  foreach inst [dict get $::free $master] {
    set d [distance [centre $inst] $target]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "eco: no free $master left"
  }
  dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $best]
  lappend ::used $best
  return $best
}

# Incremental global routing follows every edit from here on.
global_route -start_incremental

# The change's ports on the nets of revision 3, each with the place of the
# register or gate that it meets, where the cells that use it are drawn to.
set port_nets {}
set anchors {}
set critical {}
set d_pins {}
proc new_net {name} {
  odb::dbNet_create $::block "eco_[string trim [string map {[ _ ] {}} $name] _]"
}
foreach {port kind object} $change_bindings {
  switch $kind {
    register {
      set inst [flop $object]
      dict set port_nets $port [pin_net $inst Q]
    }
    enable {
      set inst [$block findInst $object]
      if {$inst eq "NULL"} {
        error "eco: no clock gate $object"
      }
      dict set port_nets $port [pin_net $inst GATE]
    }
    next {
      set inst [flop $object]
      dict set port_nets $port [pin_net $inst D]
    }
    load {
      set inst [flop $object]
      dict set port_nets $port [new_net $port]
      dict set d_pins $port $inst
    }
    flop_q - flop_d {
      set inst ""
      dict set port_nets $port [new_net $port]
    }
    default {
      error "eco: binding $port has kind $kind"
    }
  }
  if {$inst ne ""} {
    dict set anchors [dict get $port_nets $port] [list [centre $inst]]
  }
  if {$kind in {next load}} {
    lappend critical [dict get $port_nets $port]
  }
}

# Each cell takes the free spare of its master nearest to the mean of the
# places that its nets lead to; cells that reach only other cells of the
# change follow in later rounds. A cell on the present next state or the D
# pin of a changed register sits by that register, because the old logic
# already takes most of the cycle, and the long wires go to the new terms.
set local_nets {}
proc cell_net {net} {
  if {[dict exists $::port_nets $net]} {
    return [dict get $::port_nets $net]
  }
  if {![dict exists $::local_nets $net]} {
    dict set ::local_nets $net [new_net "net_$net"]
  }
  dict get $::local_nets $net
}
set pending $change_cells
for {set round 0} {$round < 8 && [llength $pending]} {incr round} {
  set left {}
  foreach cell $pending {
    lassign $cell name master pins
    set points {}
    set near_load {}
    foreach {pin net} $pins {
      set db_net [cell_net $net]
      if {[dict exists $anchors $db_net]} {
        lappend points {*}[dict get $anchors $db_net]
        if {$db_net in $critical} {
          lappend near_load {*}[dict get $anchors $db_net]
        }
      }
    }
    if {[llength $near_load]} {
      set points $near_load
    }
    if {![llength $points]} {
      lappend left $cell
      continue
    }
    set x [expr {[::tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}]
    set y [expr {[::tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]
    set spare [take_spare $master [list $x $y]]
    foreach {pin net} $pins {
      set db_net [cell_net $net]
      attach $spare $pin $db_net
      dict lappend anchors $db_net [centre $spare]
    }
    note "cell $name ($master) on [$spare getName], [um [distance [centre $spare] [list $x $y]]] um from the mean of its nets' places"
  }
  set pending $left
}
if {[llength $pending]} {
  error "eco: [llength $pending] cells reach no placed pin"
}

# the loads of the changed registers
dict for {port inst} $d_pins {
  attach $inst D [dict get $port_nets $port]
  note "[$inst getName]/D on $port"
}

# The new register is a spare flop clocked by a leaf of the clock gate that
# its function needs, with room under the fanout limit of 8, chosen with the
# spare flop for the shortest spur.
if {[info exists change_flop]} {
  lassign $change_flop register gate_name d_port q_port reset_register
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "eco: no clock gate $gate_name"
  }
  set leaves {}
  set nets [list [pin_net $gate GCLK]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match clkbuf_* [$inst getName]]} {
        lappend nets [pin_net $inst X]
      } else {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves [list $net $sinks]
    }
  }
  set best ""
  foreach leaf $leaves {
    lassign $leaf net sinks
    if {$sinks >= 8} {
      continue
    }
    set driver [[lindex [lmap i [$net getITerms] {expr {[$i isOutputSignal] ? $i : [continue]}}] 0] getInst]
    foreach spare [dict get $free sg13g2_sdfrbpq_1] {
      set d [distance [centre $spare] [centre $driver]]
      if {$best eq "" || $d < [lindex $best 3]} {
        set best [list $net $sinks $spare $d]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no leaf of $gate_name has room for another sink"
  }
  lassign $best leaf sinks spare spur
  dict set free sg13g2_sdfrbpq_1 [lsearch -all -inline -not -exact [dict get $free sg13g2_sdfrbpq_1] $spare]
  lappend used $spare
  note "register $register on [$spare getName], clock leaf [$leaf getName] with $sinks sinks, [um $spur] um from its driver"

  # the reset of a register of its unit, and the scan enable of its leaf
  set neighbours {}
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lappend neighbours $inst
    }
  }
  attach $spare CLK $leaf
  attach $spare RESET_B [pin_net [flop $reset_register] RESET_B]
  attach $spare SCE [pin_net [lindex $neighbours 0] SCE]
  attach $spare D [dict get $port_nets $d_port]
  attach $spare Q [dict get $port_nets $q_port]

  # Spliced between two flops of its own leaf that follow each other in a
  # chain, the pair nearest to the spare, so that shift hold meets no skew.
  set pair ""
  foreach before $neighbours {
    set out [pin_net $before Q]
    foreach iterm [$out getITerms] {
      if {[[$iterm getMTerm] getName] ne "SCD"} {
        continue
      }
      set after [$iterm getInst]
      if {$after ni $neighbours} {
        continue
      }
      set d [expr {[distance [centre $spare] [centre $before]] + [distance [centre $spare] [centre $after]]}]
      if {$pair eq "" || $d < [lindex $pair 2]} {
        set pair [list $before $after $d]
      }
    }
  }
  if {$pair eq ""} {
    error "eco: no two flops of leaf [$leaf getName] follow each other in a chain"
  }
  lassign $pair before after
  attach $spare SCD [pin_net $before Q]
  attach $after SCD [dict get $port_nets $q_port]
  set splice [open $::env(ECO_SPLICE) w]
  puts $splice "[$before getName] [$spare getName] [$after getName]"
  close $splice
  note "scan chain [$before getName] -> [$spare getName] -> [$after getName]"
}

# each used spare with the distance to its loads
foreach inst $used {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal]} {
        lappend loads "[[$other getInst] getName]/[[$other getMTerm] getName] [um [distance [centre $inst] [centre [$other getInst]]]] um"
      }
    }
    note "load [$inst getName] ([[$inst getMaster] getName]) [[$iterm getNet] getName]: [join $loads {, }]"
  }
}

# every touched net is routed anew, the rest keep their wires
set rerouted {}
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
global_route -end_incremental

# Scan-shift hold of the spliced hops at fast, on the global route's
# estimate, before any wire is drawn: a hop has no logic between the flops.
set_propagated_clock [all_clocks]
if {[info exists change_flop]} {
  estimate_parasitics -global_routing
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
  set hops [list [find_timing_paths -path_delay min -to [get_pins [$spare getName]/SCD] -corner fast] \
              [find_timing_paths -path_delay min -through [get_nets [[dict get $port_nets $q_port] getName]] -corner fast]]
  foreach path $hops {
    set slack [get_property $path slack]
    note "shift hold at fast [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]: [format %.3f $slack] ns"
    if {$slack < 0} {
      error "eco: the scan hop misses hold in shift at fast"
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
note "[llength $used] spares used, [llength $rerouted] nets routed: [join $rerouted {, }]"
set listing [open $::env(ECO_REPORT_DIR)/spares_used.txt w]
puts $listing [join [lmap inst $used {$inst getName}] \n]
close $listing
set listing [open $::env(ECO_REPORT_DIR)/nets_routed.txt w]
puts $listing [join $rerouted \n]
close $listing

# detailed routing of those nets; antennas are reported, never repaired with
# new diodes
detailed_route -output_drc $::env(ECO_REPORT_DIR)/route_drc.rpt -verbose 1
set violations [check_antennas]
note "antenna violations after routing: $violations"
check_placement
write_db $::env(ECO_OUT_ODB)
close $report
