# clock margins
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# board drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# clock crossings
# The sample FIFO hands Gray write pointers and held sample words to clk. One
# core period bounds the skew between pointer bits and keeps a word settled
# before its synchronized pointer releases it, and the hold check has no meaning
# between unrelated clocks.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk]

# The Gray read pointer goes back to the write side for the full flag, under the
# same one-period bound on its bit skew.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_smp]
