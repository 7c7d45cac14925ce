# functional constraints of revision 2, for the layout of revision 3
set sdc_dir [file dirname [file normalize [info script]]]
source $sdc_dir/edch_sic_func.sdc
source $sdc_dir/edch_sic_rev2.sdc
