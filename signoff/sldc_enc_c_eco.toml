# SLDC encoder, compact derivative's timing ECO revision at 145 MHz on its
# frozen layout. The ECO's own limits come first, since for each key the
# first entry that matches binds; the derivative's limits follow.
include = ["signoff/sldc_enc_c_eco.limits.toml", "signoff/sldc_enc_c.limits.toml"]
design = "design.json"
patience = 3

# Another build folder: signoff run ... -D build=FOLDER
[vars]
build = "build/compact"

[files]
synth = "$build/synth/sldc_enc.v"
def = "$build/eco/sldc_enc_eco.def"
gds = "$build/eco/sldc_enc_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { core_period = "6.896" }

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

# The workload runs the core clock at the ECO's period, as the power check
# wants the period that the mode signs off.
[power]
workload = "test=workload +period_ns=6.896"

# The ECO only sizes cells and adds buffers on the routed base layout. The
# start is the DEF of the database that the round reads.
[frozen]
start = "$build/route/3_detail_route.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]

# Each round touches at most 2% of the placed cells.
[[goal]]
figure = "eco_touched_share"
value = "(cells_added + cells_resized) / placed_cells"
max = 0.02

# The kit's extra DRC rules run on one core and take over an hour at this
# die size; a release of a block of over 10,000 cells leaves them out too.
[decks]
extra_rules = false
