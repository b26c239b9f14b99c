# SLDC encoder, spare-cell drill: a late RTL fix made by metal alone on the routed base at 140 MHz
# The drill's layout is an exercise and is not released.
include = "signoff/sldc_enc.limits.toml"
# The design description of the patched RTL, which make spare-drill writes
design = "$build/drill/design.json"
patience = 3

# Another build folder: signoff run ... -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/drill/synth/sldc_enc.v"
def = "$build/drill/drill.def"
gds = "$build/drill/drill.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_buf_n"]
modes = ["func"]
reason = "asynchronous resets, released through a two-flop synchronizer of each domain"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_en and test_mode are low in functional mode"

[[allow]]
what = "constant_output"
names = ["m_axis_tkeep"]
reason = "every beat is a whole word, so tkeep is tied high; the port stays for the formatter's AXI4-Stream interface"

# Only connections and wires of the routed base may change: every cell, fill
# included, keeps its master and place.
[frozen]
start = "$build/final/sldc_enc.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

# The kit's extra DRC rules run on one core and take over an hour at this
# die size; a release of a block of over 10,000 cells leaves them out too.
[decks]
extra_rules = false
