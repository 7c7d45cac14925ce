# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name clk_smp -period 40.0 [get_ports clk_smp]

# scan shift holds the test controls
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] edch_sic_common.sdc]

# rst_n is held at 1 in shift, where it reaches only the reset synchronizers
# on the chains, so one shift period bounds it.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set sample [at_mean_arrival clk_smp]

# every port a quarter of the shift period, on its own clock
set core_in [get_ports {rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] llr_valid llr_first llr_data[*] hb_valid hb_first hb_data[*] est_valid est_first est_data[*]}]
set core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] llr_ready hb_ready est_ready stat_* res_valid res_ant res_sync res_data[*]}]
set sample_in [get_ports {scan_in[7] smp_valid smp_ant smp_sync smp_data[*]}]
set sample_out [get_ports {scan_out[7]}]
set_input_delay {*}$core -max 10.0 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 10.0 $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$sample -max 10.0 $sample_in
set_input_delay {*}$sample -min 0 $sample_in
set_output_delay {*}$sample -max 10.0 $sample_out
set_output_delay {*}$sample -min 0 $sample_out
