# SLDC encoder, compact derivative at 140 MHz
include = "signoff/sldc_enc_c.limits.toml"
design = "design.json"
patience = 3

# Another build folder: signoff run ... -D build=FOLDER
[vars]
build = "build/compact"

[files]
synth = "$build/synth/sldc_enc.v"
def = "$build/final/sldc_enc.def"
gds = "$build/final/sldc_enc.gds"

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

# The last beat of a packet marks two bytes in m_axis_tkeep, as the keep
# logic of release 1.0 could.
[[fault]]
name = "keep_not_whole"
build = "patch -p1 -s < signoff/faults/keep_not_whole.patch"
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
