# late arrival of clk at the driver and every load of each net of its tree, at
# one corner on extracted wires, with each net's extracted capacitance
set corner slow
if {[info exists ::env(MEASURE_CORNER)]} {
  set corner $::env(MEASURE_CORNER)
}
set cell_libs {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_libs {slow ADDITIONAL_SLOW_LIBS typ ADDITIONAL_TYP_LIBS fast ADDITIONAL_FAST_LIBS}
read_liberty $::env(STDCELL_LIB_DIR)/sg13g2_stdcell_[dict get $cell_libs $corner].lib
foreach lib $::env([dict get $macro_libs $corner]) {
  read_liberty $lib
}
read_db $::env(MEASURE_ODB)
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

proc late_arrival {pin_name} {
  with_output_to_variable text { report_arrival -digits 4 $pin_name }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock nets: no rising arrival of clk at $pin_name"
  }
  return $late
}

# registers that face a port: the first after an input, the last before an output
set port_registers {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  dict set port_registers [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $pin direction] ne "input"} {
    dict set port_registers [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] 1
  }
}

# the tree, from the port through buffers, inverters and clock gates
set block [ord::get_db_block]
set out [open $::env(MEASURE_TSV) w]
puts $out "net\tdriver_in\tdriver_in_ns\tload\tload_ns\tkind\tport_register\tcap_ff"
set queue [list [[$block findBTerm clk] getNet]]
set seen {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set driver_in clk
  set driver_in_ns 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          set driver_in [$inst getName]/[[$input getMTerm] getName]
          set driver_in_ns [late_arrival $driver_in]
        }
      }
    }
  }
  with_output_to_variable text { report_net -digits 5 [$net getName] }
  if {![regexp -line {^\s*Total capacitance:\s*([0-9.e+-]+?)(?:-([0-9.]+(?:e[-+]?[0-9]+)?))?\s*$} $text -> low high]} {
    error "clock nets: no total capacitance of [$net getName]"
  }
  set cap [expr {($high eq "" ? $low : $high) * 1000.0}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match sg13g2_slgcp* [$master getName]]} {
      set kind gate
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} [$master getName]]} {
      set kind buffer
    } else {
      set kind register
    }
    if {$kind eq "gate" && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    puts $out [join [list [$net getName] $driver_in $driver_in_ns $pin_name [late_arrival $pin_name] $kind \
      [dict exists $port_registers [string map {\\ {}} [$inst getName]]] [format %.3f $cap]] \t]
    if {$kind in {gate buffer}} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
close $out
puts "clock nets: [dict size $seen] nets of clk, [dict size $port_registers] port registers"
