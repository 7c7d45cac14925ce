# Re-centre the clock arrival at the port registers of clk (specification,
# Revision 3: power recovery). The top balances its port registers to the
# first revision's mean arrival, and the tree that the builder made for the
# RTL with the claim race mend and the new clock gates came out 0.103 ns
# later than it at slow on the sign-off's figure. Read on that routed tree,
# the lateness sits in three places on the paths from the root to the port
# registers: the root buffer is a sg13g2_buf_8 driving two sg13g2_buf_16, one
# buffer of the fourth level is a sg13g2_buf_2 beside sg13g2_buf_16 siblings
# and drives 68 of the 150 port registers, and the buffers that drive the
# port registers' leaf buffers are mostly sg13g2_buf_4 and sg13g2_buf_8 with
# up to eight leaves each. So the root buffer is made a sg13g2_buf_16, every
# buffer of the four levels below it on those paths is made at least a
# sg13g2_buf_8, and every buffer that drives a port register's leaf buffer is
# made one size larger. The same sizes on the routed tree moved the mean by
# -0.077 ns at slow and the worst setup slack by less than 1 ps. Only buffer
# sizes change; the tree's topology and every sink stay where the builder
# put them.

set block [ord::get_db_block]
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc recentre_is_flop {inst} {
  regexp {^sg13g2_s?df} [[$inst getMaster] getName]
}

proc recentre_passes {inst} {
  regexp {^sg13g2_(buf|inv|dly[a-z0-9]*)_} [[$inst getMaster] getName]
}

# flops that a port reaches through buffers, inverters and delay cells alone
set port_registers [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set todo [list $net]
  set seen [dict create]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$input && [$iterm isInputSignal]} {
        if {[recentre_is_flop $inst] && [[$iterm getMTerm] getName] in {D SCD}} {
          dict set port_registers [$inst getName] $inst
        } elseif {[recentre_passes $inst]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend todo [$out getNet]
            }
          }
        }
      } elseif {!$input && [$iterm isOutputSignal]} {
        if {[recentre_is_flop $inst]} {
          dict set port_registers [$inst getName] $inst
        } elseif {[recentre_passes $inst]} {
          foreach in [$inst getITerms] {
            if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
              lappend todo [$in getNet]
            }
          }
        }
      }
    }
  }
}

# the clock buffers from a flop's clock pin up to the port clk, leaf first;
# empty when the pin is not on clk's tree
proc recentre_chain {inst} {
  set net [[$inst findITerm CLK] getNet]
  set chain {}
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk" ? $chain : {}}]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    lappend chain $driver
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

set least [dict create]
set registers 0
foreach inst [dict values $port_registers] {
  set chain [recentre_chain $inst]
  if {![llength $chain]} {
    continue
  }
  incr registers
  set depth [llength $chain]
  for {set i 0} {$i < $depth} {incr i} {
    set buffer [lindex $chain $i]
    set level [expr {$depth - 1 - $i}]
    set size [lsearch -exact $buffer_sizes [[$buffer getMaster] getName]]
    if {$size < 0 || ![string match clkbuf_* [$buffer getName]]} {
      continue
    }
    set name [$buffer getName]
    if {$level == 0} {
      set want 4
    } elseif {$level <= 4} {
      set want [expr {max($size, 3)}]
    } elseif {$i == 1} {
      set want [expr {min($size + 1, 4)}]
    } else {
      continue
    }
    if {![dict exists $least $name] || [dict get $least $name] < $want} {
      dict set least $name $want
    }
  }
}

set resized 0
dict for {name want} $least {
  set inst [$block findInst $name]
  set size [lsearch -exact $buffer_sizes [[$inst getMaster] getName]]
  if {$want > $size} {
    replace_cell [get_cells [$inst getName]] [lindex $buffer_sizes $want]
    incr resized
  }
}
puts "clock recentre: $registers port registers on clk, $resized clock buffers resized"
detailed_placement
