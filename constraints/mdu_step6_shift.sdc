# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST CONTROLS
# Shift mode: scan enable and test mode high, synchronizers bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/mdu_step6_test.sdc
source constraints/mdu_test_ports.sdc

# SCAN INPUTS
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max $budget [get_ports {scan_in[8]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[8]}]
