# clock nets of a routed layout, and a dump of their wires that the spare pool
# stage compares; alone, it writes the dump of CLOCK_WIRES_ODB
if {[info exists ::env(CLOCK_WIRES_ODB)]} {
  foreach lib $::env(CLOCK_WIRES_LIBERTY) {
    read_liberty $lib
  }
  read_db $::env(CLOCK_WIRES_ODB)
  read_sdc $::env(CLOCK_WIRES_SDC)
}
set block [ord::get_db_block]

# clock nets, from each clock's source port through buffers, inverters and gates
set clock_nets {}
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "spare pool: clock [get_name $clock] has no source port with a net"
    }
    lappend queue [$bterm getNet]
  }
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|slgcp)} [$master getName]]} {
      continue
    }
    if {[string match sg13g2_slgcp* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

# every wire and via of the clock nets, one line each, sorted
proc clock_wires {path} {
  set lines {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  dict for {name net} $::clock_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend lines "$name\tnone"
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set what "via [$via getName]"
      } else {
        set what "wire [[$shape getTechLayer] getName]"
      }
      lappend lines "$name\t$what\t[$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
  set handle [open $path w]
  puts $handle [join [lsort $lines] \n]
  close $handle
}
if {[info exists ::env(CLOCK_WIRES_ODB)]} {
  clock_wires $::env(CLOCK_WIRES_TSV)
  puts "clock wires: [dict size $clock_nets] clock nets written to $::env(CLOCK_WIRES_TSV)"
}
