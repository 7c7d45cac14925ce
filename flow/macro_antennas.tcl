# The macros' LEFs carry no antenna data, so the router cannot see the gates
# behind their inputs or the long wires from their outputs. A diode is placed
# beside every macro input and beside every gate that a macro drives.
set db [ord::get_db]
set block [ord::get_db_block]
set diode [$db findMaster $::env(MACRO_DIODE)]
set halo [expr {round(($::env(MACRO_HALO) + 1) * [$block getDbUnitsPerMicron])}]

proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [tied $net]} {
      continue
    }
    set places {}
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      if {[$pin yMin] < ([$box yMin] + [$box yMax]) / 2} {
        set y [expr {[$box yMin] - $halo}]
      } else {
        set y [expr {[$box yMax] + $halo}]
      }
      lappend places [list $x $y]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend places [[$load getInst] getLocation]
        }
      }
    }
    foreach place $places {
      set cell [odb::dbInst_create $block $diode "macro_diode_$count"]
      [$cell findITerm A] connect $net
      $cell setLocation {*}$place
      $cell setPlacementStatus PLACED
      incr count
    }
  }
}
puts "macro antennas: $count diodes"
global_connect
detailed_placement
check_placement -verbose
