include = ["signoff/frdemod_b.limits.toml", "signoff/frdemod_design.toml"]
design = "design.json"
patience = 3

# the ECO's results; -D flow=build/flow times the A layout against the B limits
[vars]
flow = "build/eco"

[files]
synth = "build/synth/frdemod.v"
def = "$flow/final/frdemod.def"
gds = "$flow/final/frdemod.gds"

[[mode]]
name = "func"
sdc = ["constraints/frdemod_b_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frdemod_b_shift.sdc"]

[frozen]
start = "build/flow/final/frdemod.def"
