# The encoder's slot with the encoder's 145 MHz revision
include = "signoff/sldc_slot_eco.limits.toml"
design = "designs/sldc_slot.json"
patience = 3

# Another build folder: signoff run ... -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/slot/sldc_slot_eco/synth/sldc_slot.v"
def = "$build/slot/sldc_slot_eco/final/sldc_slot.def"
gds = "$build/slot/sldc_slot_eco/final/sldc_slot.gds"

[[mode]]
name = "func"
sdc = ["constraints/slot/func.sdc"]
vars = { core_period = "6.896" }

[[mode]]
name = "shift"
sdc = ["constraints/slot/shift.sdc"]

# The hardened encoder from its hand-off views, and its whole sign-off run
[[macro]]
name = "sldc_enc"
lef = "$build/handoff/eco/sldc_enc.lef"
gds = "$build/handoff/eco/sldc_enc.gds"
lib = { slow = "$build/handoff/eco/sldc_enc_slow.lib", typical = "$build/handoff/eco/sldc_enc_typical.lib", fast = "$build/handoff/eco/sldc_enc_fast.lib" }
report = "$build/signoff/sldc_enc_eco/run/report.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The encoder takes both raw resets into synchronizers of its own, which its
# own sign-off judges; the slot's own registers have theirs.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_buf_n"]
to = ["u_enc.rst_core_n", "u_enc.rst_buf_n"]
modes = ["func"]
reason = "the hardened encoder synchronizes its own resets, judged by the crossings check of its own run"

# In the functional mode scan_en holds every scan multiplexer of the
# encoder on its functional input, so its chains' inputs are static there.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_enc.scan_in"]
modes = ["func"]
reason = "scan inputs of the encoder's chains, unread while scan_en is low in the functional mode"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_buf_n"]
modes = ["func"]
reason = "asynchronous resets, released through a two-flop synchronizer of each domain at both levels"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the slot's chains are stitched after placement; scan_en and test_mode are low in functional mode"

# The encoder and its units are simulated as written; its own sign-off
# draws their mutants.
[[mutants.keep]]
module = "sldc_enc"
reason = "the hardened encoder, whose own sign-off draws the mutants of its units"

# The chip feeds its TopMetal2 rails, which run east to west over the core,
# from the pad ring. The slot's straps are segments of those rails, so the
# current enters them at the slot's west and east edges, one point at each
# end of each strap (doc/floorplan.rst, The slot).
[power]
workload = "test=workload +period_ns=6.896"
sources.VDD = [["TopMetal2", 5.0, 50.73], ["TopMetal2", 2745.4, 50.73], ["TopMetal2", 5.0, 126.33], ["TopMetal2", 2745.4, 126.33], ["TopMetal2", 5.0, 201.93], ["TopMetal2", 2745.4, 201.93], ["TopMetal2", 5.0, 277.53], ["TopMetal2", 2745.4, 277.53], ["TopMetal2", 5.0, 353.13], ["TopMetal2", 2745.4, 353.13], ["TopMetal2", 5.0, 428.73], ["TopMetal2", 2745.4, 428.73], ["TopMetal2", 5.0, 504.33], ["TopMetal2", 2745.4, 504.33], ["TopMetal2", 5.0, 579.93], ["TopMetal2", 2745.4, 579.93], ["TopMetal2", 5.0, 655.53], ["TopMetal2", 2745.4, 655.53], ["TopMetal2", 5.0, 731.13], ["TopMetal2", 2745.4, 731.13], ["TopMetal2", 5.0, 806.73], ["TopMetal2", 2745.4, 806.73], ["TopMetal2", 5.0, 882.33], ["TopMetal2", 2745.4, 882.33], ["TopMetal2", 5.0, 957.93], ["TopMetal2", 2745.4, 957.93], ["TopMetal2", 5.0, 1033.53], ["TopMetal2", 2745.4, 1033.53], ["TopMetal2", 5.0, 1109.13], ["TopMetal2", 2745.4, 1109.13], ["TopMetal2", 5.0, 1184.73], ["TopMetal2", 2745.4, 1184.73], ["TopMetal2", 5.0, 1260.33], ["TopMetal2", 2745.4, 1260.33], ["TopMetal2", 5.0, 1335.93], ["TopMetal2", 2745.4, 1335.93], ["TopMetal2", 5.0, 1411.53], ["TopMetal2", 2745.4, 1411.53], ["TopMetal2", 5.0, 1487.13], ["TopMetal2", 2745.4, 1487.13], ["TopMetal2", 5.0, 1562.73], ["TopMetal2", 2745.4, 1562.73], ["TopMetal2", 5.0, 1638.33], ["TopMetal2", 2745.4, 1638.33]]
sources.VSS = [["TopMetal2", 5.0, 12.93], ["TopMetal2", 2745.4, 12.93], ["TopMetal2", 5.0, 88.53], ["TopMetal2", 2745.4, 88.53], ["TopMetal2", 5.0, 164.13], ["TopMetal2", 2745.4, 164.13], ["TopMetal2", 5.0, 239.73], ["TopMetal2", 2745.4, 239.73], ["TopMetal2", 5.0, 315.33], ["TopMetal2", 2745.4, 315.33], ["TopMetal2", 5.0, 390.93], ["TopMetal2", 2745.4, 390.93], ["TopMetal2", 5.0, 466.53], ["TopMetal2", 2745.4, 466.53], ["TopMetal2", 5.0, 542.13], ["TopMetal2", 2745.4, 542.13], ["TopMetal2", 5.0, 617.73], ["TopMetal2", 2745.4, 617.73], ["TopMetal2", 5.0, 693.33], ["TopMetal2", 2745.4, 693.33], ["TopMetal2", 5.0, 768.93], ["TopMetal2", 2745.4, 768.93], ["TopMetal2", 5.0, 844.53], ["TopMetal2", 2745.4, 844.53], ["TopMetal2", 5.0, 920.13], ["TopMetal2", 2745.4, 920.13], ["TopMetal2", 5.0, 995.73], ["TopMetal2", 2745.4, 995.73], ["TopMetal2", 5.0, 1071.33], ["TopMetal2", 2745.4, 1071.33], ["TopMetal2", 5.0, 1146.93], ["TopMetal2", 2745.4, 1146.93], ["TopMetal2", 5.0, 1222.53], ["TopMetal2", 2745.4, 1222.53], ["TopMetal2", 5.0, 1298.13], ["TopMetal2", 2745.4, 1298.13], ["TopMetal2", 5.0, 1373.73], ["TopMetal2", 2745.4, 1373.73], ["TopMetal2", 5.0, 1449.33], ["TopMetal2", 2745.4, 1449.33], ["TopMetal2", 5.0, 1524.93], ["TopMetal2", 2745.4, 1524.93], ["TopMetal2", 5.0, 1600.53], ["TopMetal2", 2745.4, 1600.53], ["TopMetal2", 5.0, 1676.13], ["TopMetal2", 2745.4, 1676.13]]

# The kit's extra DRC rules run on one core; make drc-full-slot runs them.
[decks]
extra_rules = false
