# clock arrival at every sink of both clocks, at one corner (slow unless
# MEASURE_CORNER says typ or fast), on extracted wires or, before routing, on
# the placement's estimate (MEASURE_PARASITICS=placement)
set cell_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
if {[info exists ::env(STDCELL_LIB_DIR)]} {
  set cell_lib_dir $::env(STDCELL_LIB_DIR)
}
set corner slow
if {[info exists ::env(MEASURE_CORNER)]} {
  set corner $::env(MEASURE_CORNER)
}
set cell_libs {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_libs {slow ADDITIONAL_SLOW_LIBS typ ADDITIONAL_TYP_LIBS fast ADDITIONAL_FAST_LIBS}
if {![dict exists $cell_libs $corner]} {
  error "clock measure: no corner $corner"
}
read_liberty $cell_lib_dir/sg13g2_stdcell_[dict get $cell_libs $corner].lib
foreach lib $::env([dict get $macro_libs $corner]) {
  read_liberty $lib
}
read_db $::env(MEASURE_ODB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(MEASURE_PARASITICS)] && $::env(MEASURE_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# a sink is gated when a clock gate lies between it and the port
proc gated {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      return -1
    }
    if {[string match sg13g2_slgcp* [[$driver getMaster] getName]]} {
      return 1
    }
    set net "NULL"
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set net [$input getNet]
      }
    }
  }
  expr {$net eq "NULL" ? -1 : 0}
}

set block [ord::get_db_block]
set out [open $::env(MEASURE_TSV) w]
puts $out "clock\tpin\tkind\tgated\tearly_ns\tlate_ns"
foreach clock {clk clk_smp} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    with_output_to_variable text { report_arrival -digits 4 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "clock measure: no rising arrival of $clock at $name"
    }
    regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "clock measure: no instance $inst_name"
    }
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
    puts $out "$clock\t$name\t$kind\t[gated [$inst findITerm $pin_name]]\t$early\t$late"
  }
}
close $out
