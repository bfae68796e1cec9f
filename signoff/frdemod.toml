include = "signoff/frdemod.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/frdemod.v"
def = "build/flow/final/frdemod.def"
gds = "build/flow/final/frdemod.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/frdemod_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frdemod_shift.sdc"]
