kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
from_ns = "workload_start_ns"   # sustained traffic of the workload run, not its start-up
to_ns = "workload_end_ns"
macro_mw.fakeram7_256x32 = 3.0
macro_mw.fakeram_256x64 = 4.0

[timing]
max_delay_ns = 0.8             # bound on every crossing between clk and pclk, and on asynchronous inputs

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8138             # 1228.8 MHz grade
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 4.0                # 250 MHz APB
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# PORT BUDGETS
[[timing.port]]
name = "iq_*"
modes = ["func"]
input_ns = [0.0, 0.410]

[[timing.port]]
name = "fb_*"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "env_*"
modes = ["func"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# GOALS
[[goal]]
figure = "bench_env_msps"      # FIGURE env_msps of the sustained workload
min = 2457.6

[[goal]]
figure = "bench_latency_cycles"   # FIGURE latency_cycles: IQ input register to envelope output register
max = 31

[[goal]]
figure = "die_area_um2"        # outline fixed at RTL freeze: 193.86 x 96.93 um, 2:1, 54% at the floorplan
max = 18791
