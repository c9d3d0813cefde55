# CLOCKS
set clk_period 10000.0
set pclk_period 10000.0
source [file join [file dirname [info script]] fethiye_et_common.sdc]

# TEST CONTROL
# Shift mode: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the tester holds test_mode, which keeps the internal resets off.
set_case_analysis 1 [get_ports test_mode]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_pclk [at_mean_arrival pclk]

# clk side
set clk_inputs [concat [get_ports {iq_valid iq_i[*] iq_q[*] fb_valid fb_power[*] scan_en test_mode}] $scan_clk_inputs]
set clk_outputs [concat [get_ports {env_valid env_sample0[*] env_sample1[*]}] $scan_clk_outputs]
set_input_delay {*}$on_clk -max 4000 $clk_inputs
set_input_delay {*}$on_clk -min 0 $clk_inputs
set_output_delay {*}$on_clk -max 4000 $clk_outputs
set_output_delay {*}$on_clk -min 0 $clk_outputs

# pclk side
set pclk_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*] scan_in[15]}]
set pclk_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr apb_irq scan_out[15]}]
set_input_delay {*}$on_pclk -max 4000 $pclk_inputs
set_input_delay {*}$on_pclk -min 0 $pclk_inputs
set_output_delay {*}$on_pclk -max 4000 $pclk_outputs
set_output_delay {*}$on_pclk -min 0 $pclk_outputs
