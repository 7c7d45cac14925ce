# late change on the routed database of the first revision
foreach lib $::env(ECO_LIBERTY) {
  read_liberty $lib
}
read_db $::env(ECO_START_ODB)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_CHANGE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set unit u_front.u_symbol

# registers by their RTL names
source $::env(ECO_REGISTER_NAMES)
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
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc new_inst {master name} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  lappend ::added $inst
  return $inst
}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::touched $net
  return $net
}
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend ::touched [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched $net
}
set added {}
set touched {}

# Incremental global routing follows every edit from here on.
remove_fillers
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
global_route -start_incremental

# new register, captured with hs_off from the same context word
set neighbour [flop $unit.hs_off\[0\]]
set register [new_inst sg13g2_sdfrbpq_1 $::env(ECO_FLOP)]
set register_q [new_net "$unit.ack_scale"]
attach $register Q $register_q

# The capture logic of hs_off[0] is copied: every cell between the
# register's D pin and either its own output or bit 21 of the arbiter's read
# data, with bit 26 in place of bit 21 and the new register's output in place
# of hs_off[0]. Other nets that enter the capture, such as the load enables,
# are shared, so the copy does not depend on how synthesis mapped the mux.
set neighbour_q [pin_net $neighbour Q]
set bit_21 [pin_net [flop u_front.u_context_arbiter.read_data\[21\]] Q]
set bit_26 [pin_net [flop u_front.u_context_arbiter.read_data\[26\]] Q]
set capture {}
proc in_capture {net depth} {
  if {$net eq $::neighbour_q || $net eq $::bit_21} {
    return 1
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || $depth == 0} {
    return 0
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
    return 0
  }
  set reached 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [in_capture [$iterm getNet] [expr {$depth - 1}]]} {
      set reached 1
    }
  }
  if {$reached} {
    dict set ::capture [$inst getName] $inst
  }
  return $reached
}
set d_net [pin_net $neighbour D]
if {![in_capture $d_net 5] || ![dict exists $capture [[[driver_of $d_net] getInst] getName]]} {
  error "eco: the D pin of hs_off\[0\] is not reached from its output or bit 21 within five cells"
}

# A shared net whose driver has no room under the fanout limit of 8 reaches
# the copy through a copy of that driver, fed from the same nets.
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
proc shared_net {net} {
  if {[load_count $net] < 8} {
    return $net
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    error "eco: [$net getName] has 8 loads and no driver to copy"
  }
  set inst [$driver getInst]
  set twin [new_inst [[$inst getMaster] getName] eco_ack_scale_share_[llength $::shares]]
  lappend ::shares $twin
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL"} {
      if {[load_count $input] >= 8} {
        error "eco: [$input getName] has no room for a copy of [$inst getName]"
      }
      attach $twin [[$iterm getMTerm] getName] $input
    }
  }
  set out [new_net "[$twin getName]_out"]
  attach $twin [[$driver getMTerm] getName] $out
  puts "eco: [$net getName] has 8 loads, so the capture takes a copy of [$inst getName]"
  return $out
}
set shares {}

set copies {}
set copy_nets [dict create]
set index 0
dict for {name inst} $capture {
  set copy [new_inst [[$inst getMaster] getName] eco_ack_scale_capture_$index]
  lappend copies $copy
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [new_net eco_ack_scale_capture_${index}_[[$iterm getMTerm] getName]]
      dict set copy_nets [[$iterm getNet] getName] $net
      attach $copy [[$iterm getMTerm] getName] $net
    }
  }
  incr index
}
set index 0
dict for {name inst} $capture {
  set copy [lindex $copies $index]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$net eq $neighbour_q} {
      attach $copy $pin $register_q
    } elseif {$net eq $bit_21} {
      attach $copy $pin $bit_26
    } elseif {[dict exists $copy_nets [$net getName]]} {
      attach $copy $pin [dict get $copy_nets [$net getName]]
    } else {
      attach $copy $pin [shared_net $net]
    }
  }
  incr index
}
attach $register D [dict get $copy_nets [$d_net getName]]
puts "eco: capture of hs_off\[0\] copied in [llength $copies] cells: [lsort [lmap inst [dict values $capture] {[$inst getMaster] getName}]]"

# clock from the neighbour's leaf, which keeps room under the fanout limit of 8
set leaf [pin_net $neighbour CLK]
set sinks [expr {[llength [$leaf getITerms]] - 1}]
if {$sinks >= 8} {
  error "eco: leaf [$leaf getName] already drives $sinks sinks"
}
attach $register CLK $leaf
puts "eco: [$register getName] on clock leaf [$leaf getName], [expr {$sinks + 1}] sinks"
attach $register RESET_B [pin_net $neighbour RESET_B]
attach $register SCE [pin_net $neighbour SCE]

# scan: spliced into the neighbour's chain right after it. The path to the
# next scan input may run through hold buffers that drive nothing else; the
# new register then drives the first of them.
proc scan_path {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [list $iterm $inst]
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set out [pin_net $inst X]
      if {[llength [$out getITerms]] == 2} {
        set found [scan_path $out]
        if {[llength $found]} {
          return [list $iterm [lindex $found 1]]
        }
      }
    }
  }
  return {}
}
set found [scan_path [pin_net $neighbour Q]]
if {![llength $found]} {
  error "eco: no scan path leaves hs_off\[0\]"
}
lassign $found scan_head successor
attach $register SCD [pin_net $neighbour Q]
attach [$scan_head getInst] [[$scan_head getMTerm] getName] $register_q
set successor [$successor findITerm SCD]
set splice [open $::env(ECO_SPLICE) w]
puts $splice "[$neighbour getName] [$register getName] [[$successor getInst] getName]"
close $splice
puts "eco: scan chain [$neighbour getName] -> [$register getName] -> [[$successor getInst] getName]"

# The group difference is taken from the subframe logic of the first
# revision, on the nets that the taps file names; an inverted tap gets an
# inverter of its own.
set taps {}
set tap_file [open $::env(ECO_TAPS)]
foreach line [split [read $tap_file] \n] {
  if {[string trim $line] eq "" || [string match #* $line]} {
    continue
  }
  lassign $line port name polarity
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name for $port"
  }
  if {$polarity eq "inverted"} {
    regexp {\[(\d+)\]} $port -> bit
    set inverter [new_inst sg13g2_inv_1 eco_ack_budget_tap_$bit]
    set inverted [new_net eco_ack_budget_tap_${bit}_y]
    attach $inverter A $net
    attach $inverter Y $inverted
    set net $inverted
  } elseif {$polarity ne "true"} {
    error "eco: tap $port has polarity $polarity"
  }
  dict set taps $port $net
}
close $tap_file
puts "eco: [dict size $taps] taps of the group difference"

# the change's cells, with the module's ports bound to register outputs and taps
proc port_register {port} {
  regexp {^([a-z_]+)(\[\d+\])?$} $port -> base index
  return "$::unit.$base$index"
}
set port_nets {}
foreach {port direction} $change_ports {
  if {$direction eq "input"} {
    if {$port eq "ack_scale"} {
      dict set port_nets $port $register_q
    } elseif {[string match group* $port]} {
      if {![dict exists $taps $port]} {
        error "eco: no tap for $port"
      }
      dict set port_nets $port [dict get $taps $port]
    } else {
      dict set port_nets $port [pin_net [flop [port_register $port]] Q]
    }
  } else {
    dict set port_nets $port [new_net "$unit.[string map {[ \\[ ] \\]} $port]"]
  }
}
set local_nets {}
foreach cell $change_cells {
  lassign $cell name master pins
  set inst [new_inst $master "eco_ack_budget_[string trim $name _]"]
  foreach {pin net} $pins {
    if {[dict exists $port_nets $net]} {
      set target [dict get $port_nets $net]
    } elseif {[dict exists $local_nets $net]} {
      set target [dict get $local_nets $net]
    } else {
      set target [new_net "eco_ack_budget_net_[string trim $net _]"]
      dict set local_nets $net $target
    }
    attach $inst $pin $target
  }
}

# A register output or tap that the change loads past the fanout limit of 8
# feeds the change's inputs through one buffer.
set buffers 0
foreach {port direction} $change_ports {
  if {$direction ne "input"} {
    continue
  }
  set net [dict get $port_nets $port]
  if {[llength [$net getITerms]] - 1 <= 8} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] in $added} {
      lappend loads $iterm
    }
  }
  set buffer [new_inst sg13g2_buf_2 eco_ack_budget_buffer_$buffers]
  set buffered [new_net eco_ack_budget_buffered_$buffers]
  foreach iterm $loads {
    attach [$iterm getInst] [[$iterm getMTerm] getName] $buffered
  }
  attach $buffer A $net
  attach $buffer X $buffered
  # a register that already had eight loads hands one of its own to the buffer
  foreach iterm [$net getITerms] {
    if {[llength [$net getITerms]] - 1 <= 8} {
      break
    }
    if {[$iterm isInputSignal] && [$iterm getInst] ne $buffer && [[$iterm getMTerm] getName] ne "SCD"} {
      attach [$iterm getInst] [[$iterm getMTerm] getName] $buffered
    }
  }
  incr buffers
}
puts "eco: $buffers register outputs buffered for the change"

# Each operand takes over the loads of the register that it replaces, except
# the scan path, the register's own load enable and the change's inputs. A
# buffer is followed to its loads: one that drives only scan inputs is left,
# one that drives only logic moves with it.
proc load_kind {iterm} {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    return scan
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
    return logic
  }
  set kinds {}
  foreach next [[pin_net $inst X] getITerms] {
    if {![$next isOutputSignal]} {
      lappend kinds [load_kind $next]
    }
  }
  set kinds [lsort -unique $kinds]
  if {[llength $kinds] != 1} {
    return mixed
  }
  return $kinds
}
proc input_cone {net depth} {
  set cells {}
  set driver [driver_of $net]
  if {$depth == 0 || $driver eq "NULL"} {
    return $cells
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] findMTerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
    return $cells
  }
  lappend cells $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend cells {*}[input_cone [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return $cells
}
set moved_loads 0
foreach {port direction} $change_ports {
  if {$direction ne "output"} {
    continue
  }
  regexp {^([a-z_]+)_operand(\[\d+\])?$} $port -> base index
  set replaced [flop "$unit.$base$index"]
  set source [pin_net $replaced Q]
  # the register's own load enable holds it through its output
  set own [input_cone [pin_net $replaced D] 3]
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] in $added || [$iterm getInst] in $own} {
      continue
    }
    switch [load_kind $iterm] {
      scan {
        continue
      }
      mixed {
        error "eco: [[$iterm getInst] getName] drives both logic and the scan path of $base$index"
      }
    }
    attach [$iterm getInst] [[$iterm getMTerm] getName] [dict get $port_nets $port]
    incr moved_loads
  }
}
puts "eco: [llength $added] cells added, $moved_loads loads moved to the new operands"

# places: the register and its capture beside hs_off[0], each other cell at
# the mean of the placed cells that it connects to
proc place_at {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}
lassign [$neighbour getLocation] x y
foreach inst [concat [list $register] $copies $shares] {
  place_at $inst $x $y
}
set pending [lrange $added [expr {1 + [llength $copies] + [llength $shares]}] end]
for {set round 0} {$round < 8 && [llength $pending]} {incr round} {
  set left {}
  foreach inst $pending {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer ne $inst && [$peer isPlaced]} {
          lassign [$peer getLocation] px py
          set sum_x [expr {$sum_x + $px}]
          set sum_y [expr {$sum_y + $py}]
          incr count
        }
      }
    }
    if {$count} {
      place_at $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    } else {
      lappend left $inst
    }
  }
  set pending $left
}
if {[llength $pending]} {
  error "eco: [llength $pending] cells have no placed neighbour"
}

# Only the new cells are legalized: every other cell is locked in place.
global_connect
set held {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]] && $inst ni $added} {
    lappend added $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend touched [$iterm getNet]
      }
    }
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
puts "eco: [llength $rerouted] nets to route"

# detailed routing of those nets, then antennas as in the flow
set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(ECO_REPORT_DIR)/route_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}

# fill, supplies, and the database for the final report
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

puts "eco: [llength $added] cells added, [llength $rerouted] nets rerouted"
write_db $::env(ECO_OUT_ODB)
