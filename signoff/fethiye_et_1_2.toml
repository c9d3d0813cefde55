include = "signoff/fethiye_et.limits.toml"
design = "eco/design.json"
patience = 3


[files]
synth = "build/release_1_2/synth/fethiye_et.synth.v"
def = "build/release_1_2/final/fethiye_et.def"
gds = "build/release_1_2/final/fethiye_et.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fethiye_et_func.sdc"]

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

# GOALS
# The block takes half of the 3% that the supply may lose from its source to any cell, and the top
# level the other half (Fethiye-ET specification, section Power grid). The bar stands here as a goal
# on the ir check's figure, because this version of the sign-off refuses a [limits] entry that
# tightens a value of the included limits file.
[[goal]]
figure = "ir_drop_pct"
max = 1.5

# FROZEN
# Release 1.2 is a functional ECO on release 1.1's final database. The start is that database's
# DEF as the head builds it.
[frozen]
start = "build/eco/fethiye_et.def"
# Logic is not kept. With the ECO's cells, and then also the 40 changed register inputs, under
# except, the item still failed on 115 start registers, one for each new flop, each said to differ
# from a new flop's output. The equiv and rtl checks prove the netlist against the patched RTL.
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 is signed off, so release 1.2 keeps its pins, outline, placement and clock tree but for the ECO's own cells"
# The except list holds the new registers and clock gates of the correlator, new sinks of the
# clock tree, and the start's gates that drive nothing once their registers read the new logic.
# The functional ECO stage removes those and lists them in
# build/release_1_2/functional/removed_cells.txt, which this list must equal.
except = [
  "u_align.u_correlator.previous_sum*",
  "u_align.u_correlator.before_value*",
  "u_align.u_correlator.after_value*",
  "u_align.u_correlator.after_pending*",
  "u_align.u_correlator.u_previous_gate.u_icg",
  "u_align.u_correlator.u_before_gate.u_icg",
  "u_align.u_correlator.u_after_gate.u_icg",
  "_46985_", "_46989_", "_47130_", "_47131_", "_47143_", "_47148_", "_47149_", "_47150_",
  "_47226_", "_47227_", "_47228_", "_47230_", "_47231_", "_47232_", "_47234_", "_47235_",
  "_47236_", "_47237_", "_47238_", "_47239_", "_47240_", "_47241_", "_47242_", "_47243_",
  "_47244_", "_47245_", "_47246_", "_47247_", "_47248_", "_47249_", "_47250_", "_47251_",
  "_47252_", "_47253_", "_47254_", "_47255_", "_47256_", "_47257_", "_47258_", "_47259_",
  "_47260_", "_47261_", "_47262_", "_47263_", "_47264_", "_47265_", "_47266_", "_47267_",
  "_47268_", "_47269_", "_47270_", "_47271_", "_47272_", "_47273_", "_47274_", "_47275_",
  "_47276_", "_47277_", "_47278_", "_47279_", "_47280_", "_47281_", "_47282_", "_47283_",
  "_47284_", "_47285_", "_47286_", "_47287_", "_47288_", "_47289_", "_47290_", "_47291_",
  "_47292_", "_47293_", "_47294_", "_47295_", "_47296_", "_47297_", "_47298_", "_47299_",
  "_47300_", "_47301_", "_47302_", "_47303_", "_47304_", "_47305_", "_47306_", "_47307_",
  "_47308_", "_47309_", "_47310_", "_47311_", "_47312_", "_64398_", "_68128_", "_68194_",
  "_68195_", "_68204_", "_68205_", "_68206_", "_68215_", "_68217_", "_68218_", "_68219_",
  "_69348_", "_69349_", "_73844_", "hold3021", "rebuffer320", "rebuffer338", "rebuffer340",
]

# No cell of the start may move.
[[goal]]
figure = "cells_moved"
max = 0
