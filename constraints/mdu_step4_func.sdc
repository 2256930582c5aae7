# Fourth stepping (160 MHz speed grade): the func constraints of the base with clk at 6.25 ns and a setup
# uncertainty of 3% of the period; every port budget in ns is unchanged.
# CLOCKS
create_clock -name clk -period 6.25 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.1875 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST CONTROLS
# Functional use holds scan shift and the synchronizer bypass off, and the tester leaves the scan inputs low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports {scan_in[*]}]

source constraints/mdu_shared.sdc
# Fourth stepping: the handshake bound stays one clk period, now 6.25 ns; these replace the shared file's bounds.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

source /opt/signoff/sdc.tcl

# RESETS
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock pclk 0.0 [get_ports presetn]
# Both resets are asynchronous and reach only their two-stage synchronizers in this mode, so a bound replaces
# the clocked recovery check.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Release is resynchronized, so no hold relation exists at the synchronizer.
set_false_path -hold -from [get_ports {rst_n presetn}]

# WINDOW FILL
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 3.9 [get_ports {win_valid win_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {win_valid win_data[*]}]
set_output_delay {*}$outside -max 3.9 [get_ports win_ready]
set_output_delay {*}$outside -min 0.0 [get_ports win_ready]

# CURRENT MACROBLOCK
set_input_delay {*}$outside -max 2.5 [get_ports {cur_valid cur_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {cur_valid cur_data[*]}]
set_output_delay {*}$outside -max 2.5 [get_ports cur_ready]
set_output_delay {*}$outside -min 0.0 [get_ports cur_ready]

# CENTER HINT
set_input_delay {*}$outside -max 3.2 [get_ports {hint_valid hint_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {hint_valid hint_data[*]}]
set_output_delay {*}$outside -max 3.2 [get_ports hint_ready]
set_output_delay {*}$outside -min 0.0 [get_ports hint_ready]

# DECISION RECORD
set_input_delay {*}$outside -max 2.9 [get_ports dec_ready]
set_input_delay {*}$outside -min 0.0 [get_ports dec_ready]
set_output_delay {*}$outside -max 2.9 [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {dec_valid dec_data[*]}]

# APB
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 9.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$outside -max 9.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$outside -min 0.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# SCAN OUTPUTS
set_output_delay -clock clk 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay -clock pclk 0.0 [get_ports {scan_out[8]}]
# The tester samples the chain ends only in shift mode, at 40 ns; at speed they carry no data.
set_false_path -to [get_ports {scan_out[*]}]
