# clocks
create_clock -name clk -period 8.68 [get_ports clk]
create_clock -name clk_smp -period 32.55 [get_ports clk_smp]

# functional mode holds the test controls
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] edch_sic_common.sdc]

# rst_n asserts asynchronously and every release is retimed by the two-stage
# reset synchronizer of its domain, so only a bound on its spread is needed.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set sample [at_mean_arrival clk_smp]

# decoder streams, north
set decoder_in [get_ports {llr_valid llr_first llr_data[*] hb_valid hb_first hb_data[*]}]
set decoder_out [get_ports {llr_ready hb_ready}]
set_input_delay {*}$core -max 4.3 $decoder_in
set_input_delay {*}$core -min 0 $decoder_in
set_output_delay {*}$core -max 4.3 $decoder_out
set_output_delay {*}$core -min 0 $decoder_out

# estimate stream and status, west
set estimate_in [get_ports {est_valid est_first est_data[*]}]
set estimate_out [get_ports {est_ready stat_*}]
set_input_delay {*}$core -max 3.9 $estimate_in
set_input_delay {*}$core -min 0 $estimate_in
set_output_delay {*}$core -max 3.9 $estimate_out
set_output_delay {*}$core -min 0 $estimate_out

# residual stream, east
set residual_out [get_ports {res_valid res_ant res_sync res_data[*]}]
set_output_delay {*}$core -max 3.5 $residual_out
set_output_delay {*}$core -min 0 $residual_out

# samples, south
set sample_in [get_ports {smp_valid smp_ant smp_sync smp_data[*]}]
set_input_delay {*}$sample -max 13.0 $sample_in
set_input_delay {*}$sample -min 0 $sample_in

# reset and test controls, half a period of their clock
set core_control_in [get_ports {rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_control_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 4.34 $core_control_in
set_input_delay {*}$core -min 0 $core_control_in
set_output_delay {*}$core -max 4.34 $core_control_out
set_output_delay {*}$core -min 0 $core_control_out
set_input_delay {*}$sample -max 16.275 [get_ports {scan_in[7]}]
set_input_delay {*}$sample -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$sample -max 16.275 [get_ports {scan_out[7]}]
set_output_delay {*}$sample -min 0 [get_ports {scan_out[7]}]
