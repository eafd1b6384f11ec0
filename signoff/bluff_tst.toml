include = "signoff/bluff_tst.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/bluff_tst.v"
def = "build/flow/final/bluff_tst.def"
gds = "build/flow/final/bluff_tst.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
