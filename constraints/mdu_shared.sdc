# ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# CONFIGURATION AND STATUS HANDSHAKES
# The request, acknowledge and held data buses pass between clk and pclk only through the handshakes. Their delay is
# bounded to one clk period whatever the clock trees do, well inside the receiver's four-cycle wait.
set_max_delay 7.1428 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 7.1428 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The two clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
