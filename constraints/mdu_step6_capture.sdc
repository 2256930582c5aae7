# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST CONTROLS
# Capture mode: functional paths at the tester's clock with the synchronizers bypassed; the scan inputs are low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports {scan_in[*]}]

source constraints/mdu_step6_test.sdc
source constraints/mdu_test_ports.sdc

# SCAN OUTPUTS
# The chain ends are sampled only in shift mode.
set_false_path -to [get_ports {scan_out[*]}]
