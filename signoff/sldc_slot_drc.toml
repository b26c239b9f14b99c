# The kit's whole DRC deck, extra rules included, on the GDS of either slot
# Base:    signoff run signoff/sldc_slot_drc.toml --only drc
# 145 MHz: signoff run signoff/sldc_slot_drc.toml --only drc -D slot=sldc_slot_eco -D revision=eco -D report=sldc_enc_eco/run
include = "signoff/sldc_slot.limits.toml"
design = "designs/sldc_slot.json"
patience = 3

[vars]
build = "build"
slot = "sldc_slot"
revision = "base"
report = "sldc_enc"

[files]
synth = "$build/slot/$slot/synth/sldc_slot.v"
def = "$build/slot/$slot/final/sldc_slot.def"
gds = "$build/slot/$slot/final/sldc_slot.gds"

[[mode]]
name = "func"
sdc = ["constraints/slot/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slot/shift.sdc"]

[[macro]]
name = "sldc_enc"
lef = "$build/handoff/$revision/sldc_enc.lef"
gds = "$build/handoff/$revision/sldc_enc.gds"
lib = { slow = "$build/handoff/$revision/sldc_enc_slow.lib", typical = "$build/handoff/$revision/sldc_enc_typical.lib", fast = "$build/handoff/$revision/sldc_enc_fast.lib" }
report = "$build/signoff/$report/report.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[decks]
extra_rules = true
