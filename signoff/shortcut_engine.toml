include = "signoff/shortcut_engine.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/shortcut_engine/synth/shortcut_engine.v"
def = "build/shortcut_engine/final/shortcut_engine.def"
gds = "build/shortcut_engine/final/shortcut_engine.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "the reset is asserted asynchronously and released through the two-stage synchronizer"

[decks]
extra_rules = false
