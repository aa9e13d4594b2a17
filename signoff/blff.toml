include = "signoff/blff.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/blff.v"
def = "build/flow/final/blff.def"
gds = "build/flow/final/blff.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/blff_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/blff_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

[power]
mode = "func"
workload = "test=workload,seed=1"

[decks]
extra_rules = false
