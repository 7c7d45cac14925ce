# The gate loop of the symbol unit is placed at moderate density with room
# beside every cell, because a later ECO adds two flops there.
set block [ord::get_db_block]
set loop {}
set nets {}
foreach inst [$block getInsts] {
  if {[regexp $::env(GATE_LOOP_REGISTERS) [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
    lappend nets [[$inst findITerm D] getNet]
  }
}
if {![llength $nets]} {
  error "gate loop: no register matches $::env(GATE_LOOP_REGISTERS)"
}

# combinational fan-in of the loop registers, back to other registers
set seen {}
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isOutputSignal] || [$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
      continue
    }
    lappend loop [$inst getName]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend nets [$input getNet]
      }
    }
  }
}
set_placement_padding -instances $loop -left $::env(GATE_LOOP_PADDING) -right $::env(GATE_LOOP_PADDING)
puts "gate loop: [llength $loop] cells padded by $::env(GATE_LOOP_PADDING) sites each side"
