# functional constraints of revision 2, for the layout of revision 3
set sdc_dir [file dirname [file normalize [info script]]]
source $sdc_dir/edch_sic_func.sdc
source $sdc_dir/edch_sic_rev2.sdc

# Every net of the clock trees, the trunk included, is held to the clock-pin
# limit at the slow corner too, because leaves driven at 150 ps leave the
# tree's long trunk nets free to reach 250 ps there.
set_max_transition -clock_path 0.15 [all_clocks]
