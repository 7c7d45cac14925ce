source [file join [file dirname [info script]] macros.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(MACRO_HALO)
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]

proc edge_of {inst side} {
  set box [$inst getBBox]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  expr {[$box $side] / double($dbu)}
}

proc port_names {args} {
  lmap port [get_ports $args] { get_name $port }
}

set context [find_macro $block u_context RM_IHPSG13_1P_256x48_c2_bm_bist]
set stage_0 [find_macro $block u_stage_0 RM_IHPSG13_1P_512x32_c2_bm_bist]
set hard_bits [find_macro $block u_hard_bits RM_IHPSG13_1P_256x16_c2_bm_bist]
set stage_1 [find_macro $block u_stage_1 RM_IHPSG13_1P_512x32_c2_bm_bist]
set a0_even [find_macro $block u_res_a0_even RM_IHPSG13_2P_512x32_c2_bm_bist]
set a1_even [find_macro $block u_res_a1_even RM_IHPSG13_2P_512x32_c2_bm_bist]
set a1_odd [find_macro $block u_res_a1_odd RM_IHPSG13_2P_512x32_c2_bm_bist]

# decoder streams, north, in the gaps beside the hard-bit RAM
set llr_from [expr {[edge_of $stage_0 xMax] + 10}]
set llr_to [expr {[edge_of $hard_bits xMin] - 10}]
set hb_from [expr {[edge_of $hard_bits xMax] + 10}]
set hb_to [expr {[edge_of $stage_1 xMin] - 10}]
set_io_pin_constraint -pin_names [port_names llr_*] -region top:$llr_from-$llr_to
set_io_pin_constraint -pin_names [port_names hb_*] -region top:$hb_from-$hb_to

# estimate stream and status, west, below the context RAM
set west_to [expr {[edge_of $context yMin] - $halo}]
set west_from [expr {$west_to - 300}]
set_io_pin_constraint -pin_names [port_names est_* stat_*] -region left:$west_from-$west_to

# residual stream, east, in the channel of antenna 1
set east_from [expr {[edge_of $a1_even yMax] + $halo}]
set east_to [expr {[edge_of $a1_odd yMin] - $halo}]
set_io_pin_constraint -pin_names [port_names res_*] -region right:$east_from-$east_to

# samples, clocks, reset and test, south-west of the residual banks
set south_to [expr {[edge_of $a0_even xMin] - $halo}]
set_io_pin_constraint -pin_names [port_names smp_* clk clk_smp rst_n test_mode scan_en scan_in* scan_out*] -region bottom:0-$south_to
