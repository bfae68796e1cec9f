include = ["signoff/frdemod.limits.toml", "signoff/frdemod_design.toml"]
design = "design.json"
patience = 3

[vars]
flow = "build/flow"

[files]
synth = "build/synth/frdemod.v"
def = "$flow/final/frdemod.def"
gds = "$flow/final/frdemod.gds"

[[mode]]
name = "func"
sdc = ["constraints/frdemod_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frdemod_shift.sdc"]
