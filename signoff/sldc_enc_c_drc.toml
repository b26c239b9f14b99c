# The kit's whole DRC deck, extra rules included, on the GDS of either revision
# of the compact derivative
# Base: signoff run signoff/sldc_enc_c_drc.toml --only drc
# ECO:  signoff run signoff/sldc_enc_c_drc.toml --only drc -D layout=eco/sldc_enc_eco
include = "signoff/sldc_enc_c.limits.toml"
design = "design.json"
patience = 3

[vars]
build = "build/compact"
layout = "final/sldc_enc"

[files]
synth = "$build/synth/sldc_enc.v"
def = "$build/$layout.def"
gds = "$build/$layout.gds"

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_en and test_mode are low in functional mode"

[decks]
extra_rules = true
