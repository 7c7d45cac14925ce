# gatesyn tools/synth_spares.tcl OUT_DIR TOP SDC SOURCES..
# a metal-only change, mapped into the cell types of the spare pool alone
lassign $argv out_dir top sdc
set sources [lrange $argv 3 end]
set lib_dir $::env(STDCELL_LIB_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set pool {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1
          sg13g2_xor2_1 sg13g2_buf_4 sg13g2_dlygate4sd3_1 sg13g2_tielo}

read_liberty $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

set barred {}
foreach cell [get_lib_cells *] {
  set name [get_name $cell]
  if {$name ni $pool} {
    lappend barred $name
  }
}
set_dont_use $barred
set_tie_cells -low {sg13g2_tielo L_LO} -per_port
set_design_rules -same_polarity
set_thread_count 4

read_rtl -top $top {*}$sources
read_sdc $sdc

file mkdir $out_dir
synthesize
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
write_netlist $out_dir/$top.v
