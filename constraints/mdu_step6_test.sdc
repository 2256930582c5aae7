# ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# TESTER CLOCKS
# In shift and capture the tester drives clk and pclk with one waveform, and a capture pulses both on the same edge.
# Paths between the two clocks are therefore timed like paths within one clock, for setup and for hold.
