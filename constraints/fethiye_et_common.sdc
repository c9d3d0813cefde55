# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# CLOCK CROSSINGS
# clk and pclk come from unrelated sources. Every crossing lands on a synchronizer, so the
# path is bounded to 0.8 ns of wire and logic instead of being timed against either clock. The
# bound is the faster grade's, which the mission's 0.9 ns ceiling also accepts.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold between unrelated clocks has no meaning; the synchronizer absorbs any early arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Same bound as above, for the pclk to clk direction.
set_max_delay 800 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Same reason as above, for the pclk to clk direction.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ASYNCHRONOUS INPUTS
# rst_n and preset_n are asynchronous at the pins and enter through synchronizers, so only
# the wire to the first stage is bounded, to the same 0.8 ns as the crossings.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n preset_n}]
# The synchronizer first stage resolves any arrival time, so there is no hold requirement.
set_false_path -hold -from [get_ports {rst_n preset_n}]

# SCAN PORT DOMAINS
# Chain 15 holds the APB registers (pclk) and chains 0 to 14 the datapath registers (clk).
set scan_clk_inputs {}
set scan_clk_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_clk_inputs "scan_in\[$chain\]"
  lappend scan_clk_outputs "scan_out\[$chain\]"
}
set scan_clk_inputs [get_ports $scan_clk_inputs]
set scan_clk_outputs [get_ports $scan_clk_outputs]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM models exist at the typical corner only, so they carry a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
