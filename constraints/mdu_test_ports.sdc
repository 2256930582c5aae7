source /opt/signoff/sdc.tcl

# TESTER BUDGETS
# The tester drives and samples every port a quarter period from the clock edge, resets included: with the
# synchronizers bypassed they are ordinary clocked inputs.
set budget 10.0
set clk_inputs [get_ports {rst_n win_valid win_data[*] cur_valid cur_data[*] hint_valid hint_data[*] dec_ready}]
set clk_outputs [get_ports {win_ready cur_ready hint_ready dec_valid dec_data[*]}]
set pclk_inputs [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set pclk_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# CORE PORTS
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $budget $clk_inputs
set_input_delay {*}$outside -min 0.0 $clk_inputs
set_output_delay {*}$outside -max $budget $clk_outputs
set_output_delay {*}$outside -min 0.0 $clk_outputs
set_output_delay {*}$outside -max $budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# APB PORTS
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max $budget $pclk_inputs
set_input_delay {*}$outside -min 0.0 $pclk_inputs
set_output_delay {*}$outside -max $budget $pclk_outputs
set_output_delay {*}$outside -min 0.0 $pclk_outputs
set_output_delay {*}$outside -max $budget [get_ports {scan_out[8]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[8]}]
