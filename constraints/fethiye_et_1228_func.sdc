# CLOCKS
# The 1228.8 MHz grade. Its 813.8 ps is cut to 812 ps, since at 813 ps the bench's pclk edges
# fall on clk edges and its timed accesses would depend on the simulator's order.
set clk_period 812.0
set pclk_period 4000.0
source [file join [file dirname [info script]] fethiye_et_common.sdc]

# TEST CONTROL
# Functional mode: scan shifting is off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the internal resets follow rst_n and preset_n, not the tester.
set_case_analysis 0 [get_ports test_mode]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_pclk [at_mean_arrival pclk]

# IQ input
set iq_ports [get_ports {iq_valid iq_i[*] iq_q[*]}]
set_input_delay {*}$on_clk -max 410 $iq_ports
set_input_delay {*}$on_clk -min 0 $iq_ports

# feedback input
set fb_ports [get_ports {fb_valid fb_power[*]}]
set_input_delay {*}$on_clk -max 450 $fb_ports
set_input_delay {*}$on_clk -min 0 $fb_ports

# envelope output
set env_ports [get_ports {env_valid env_sample0[*] env_sample1[*]}]
set_output_delay {*}$on_clk -max 320 $env_ports
set_output_delay {*}$on_clk -min 0 $env_ports

# APB
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr apb_irq}]
set_input_delay {*}$on_pclk -max 2000 $apb_inputs
set_input_delay {*}$on_pclk -min 0 $apb_inputs
set_output_delay {*}$on_pclk -max 2000 $apb_outputs
set_output_delay {*}$on_pclk -min 0 $apb_outputs

# test ports
# Scan ports have no budget of their own in this mode. They take those of the datapath ports,
# and the APB ports' for chain 15.
set test_inputs [concat [get_ports {scan_en test_mode}] $scan_clk_inputs]
set_input_delay {*}$on_clk -max 410 $test_inputs
set_input_delay {*}$on_clk -min 0 $test_inputs
set_output_delay {*}$on_clk -max 320 $scan_clk_outputs
set_output_delay {*}$on_clk -min 0 $scan_clk_outputs
set_input_delay {*}$on_pclk -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$on_pclk -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$on_pclk -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$on_pclk -min 0 [get_ports {scan_out[15]}]
