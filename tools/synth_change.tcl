# gatesyn tools/synth_change.tcl OUT_DIR TOP SDC SOURCES..
# one module of the late change on its own, mapped as the whole design is
lassign $argv out_dir top sdc
set sources [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_design_rules -same_polarity
set_thread_count 4

read_rtl -top $top {*}$sources
read_sdc $sdc

file mkdir $out_dir
synthesize
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
write_netlist $out_dir/$top.v
