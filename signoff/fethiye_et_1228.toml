include = "signoff/fethiye_et_1228.limits.toml"
design = "design_1228.json"
patience = 3


[files]
synth = "build/synth/fethiye_et.synth.v"
def = "build/final/fethiye_et.def"
gds = "build/final/fethiye_et.gds"

# MODES
# The layout and its files are the mission's. Only the func mode's clock differs.
[[mode]]
name = "func"
sdc = ["constraints/fethiye_et_1228_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fethiye_et_shift.sdc"]

# SCAN PORTS IN FUNCTIONAL MODE
# The limits give the scan ports a budget only in shift. In func they are held at 0 by case
# analysis, and still carry a delay like the sample ports next to them.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.32]

# MACROS
[[macro]]
name = "fakeram7_256x32"
model = ["tb/et_sram_models.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/et_sram_models.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flip-flops and the chains are stitched after placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "preset_n"]
reason = "asynchronous reset pins, each synchronized by two flip-flops in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_bridge.reset_request_q", "u_reset_bridge.preset_request_q", "u_reset_bridge.reset_ack_q", "u_reset_bridge.preset_ack_q"]
reason = "reset handshake between the two domains, one level each"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request_toggle_q", "u_command.answer_toggle_q", "u_align.u_correlator.done"]
reason = "channel request and answer toggles, and the sweep done level for the interrupt"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.staged_*", "u_apb_regs.g_coef[*].coef_q", "u_apb_regs.request_*"]
reason = "staged settings and the held request, stable while the request toggle is outstanding"

[[crossing]]
scheme = "qualified"
from = ["u_command.answer_rdata*", "u_command.answer_error_q"]
reason = "answer data, held while the answer toggle is outstanding"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test pins, constant in functional operation"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "every register is a 32-bit word, so the two low bits of the byte address are ignored"

# CLOCK GATE WATCH
# The design's bench may not bind into the design, so a second bench of the same top adds monitors
# on every clock gate cell and SRAM macro. It fails a gate that passes an edge at rest or with its
# test enable high, an SRAM clocked while its ce_in is low, and a table whose two banks are clocked
# together on two edges in a row, none of which a port shows. It counts for coverage and mutants
# outside a release.
[[extra_bench]]
top = "fethiye_et_tb"
files = ["model/et_model_pkg.sv", "tb/et_sram_models.sv", "tb/fethiye_et_tb.sv", "tests/gates/et_gate_monitor.sv"]
plusargs = ["+test=enable +gate_watch", "+test=workload +gate_watch"]

# COVERAGE
[[coverage.exclude]]
module = "et_revision"
reason = "the function revision is a constant of each base, set by which tie cell of a bit its net is joined to, so its bits never toggle"

# GOALS
# The block takes half of the 3% that the supply may lose from its source to any cell, and the top
# level the other half (Fethiye-ET specification, section Power grid). The bar stands here as a goal
# on the ir check's figure, because this version of the sign-off refuses a [limits] entry that
# tightens a value of the included limits file.
[[goal]]
figure = "ir_drop_pct"
max = 1.5

# Release 1.5's power goal of 47.61 mW, scaled by the clock from 1105.92 to 1228.8 MHz.
[[goal]]
figure = "power_mw"
max = 52.9

# Release 1.5's leakage goal does not carry over, as signoff/fethiye_et.toml gives.
