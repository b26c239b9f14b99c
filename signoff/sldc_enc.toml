# SLDC encoder, base revision at 140 MHz
include = "signoff/sldc_enc.limits.toml"
design = "design.json"
patience = 3

# Another build folder: signoff run ... -D build=FOLDER
[vars]
build = "build"

# The layout is the record pad ECO on the routed layout of release 1.0, and
# the synthesized netlist that it is proved against is of the RTL of rtl/.
[files]
synth = "$build/resynth/sldc_enc.v"
def = "$build/eco/record_pad/sldc_enc.def"
gds = "$build/eco/record_pad/sldc_enc.gds"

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

# The record pad ECO changes wires alone.
[frozen]
start = "$build/final/sldc_enc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]

# The release 1.0 keep logic, which marks only the bytes up to a record's
# byte boundary, restored in the RTL.
[[fault]]
name = "byte_boundary_keep"
build = "patch -p1 -s < eco/record_pad/rtl_1.0.patch"
fails = "bench"

# The packer starts the pad of a record packet with a 1 bit.
[[fault]]
name = "pad_one_bit"
build = "patch -p1 -s < signoff/faults/pad_one_bit.patch"
fails = "bench"

# A packet end on a word boundary gets a zero word after it, which carries tlast.
[[fault]]
name = "word_after_pad"
build = "patch -p1 -s < signoff/faults/word_after_pad.patch"
fails = "bench"

# The kit's extra DRC rules run on one core and take over an hour at this
# die size; a release of a block of over 10,000 cells leaves them out too.
[decks]
extra_rules = false
