# Routing raised the slew of the tried tree's weakest clock nets by about a
# half over the placement's estimate (145 to 220 ps at slow behind a gate),
# and a net at 120 ps on the estimate reached 151 ps.
# Each gate's single buffer is therefore moved beside it, and every clock
# buffer whose net reaches 110 ps on the estimate is made one size larger,
# so that the routed nets keep the 150 ps of the constraints.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set drive_aim 0.110
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# buffer behind each gate, beside the gate
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match clkbuf_* [$buffer getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  $buffer setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
  incr moved
}
puts "clock drive: $moved buffers moved beside their gates"
detailed_placement

# drivers of slow clock nets, one size up, twice over
foreach round {1 2} {
  estimate_parasitics -placement
  set resized 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set size [lsearch -exact $buffer_sizes $master]
    if {![string match clkbuf_* [$inst getName]] || $size < 0 || $size == [llength $buffer_sizes] - 1} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $drive_aim} {
      replace_cell [get_cells [$inst getName]] [lindex $buffer_sizes [expr {$size + 1}]]
      incr resized
    }
  }
  puts "clock drive: round $round, $resized clock buffers one size up"
}
detailed_placement
