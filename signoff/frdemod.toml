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

# scan ports in functional mode: the chains are idle, and 30% of the core period keeps the
# stitched ends of each chain timed like the tester's budget in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.083]
output_ns = [0.0, 2.083]
