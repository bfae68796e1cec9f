include = ["signoff/frdemod_b1.limits.toml", "signoff/frdemod_design.toml"]
design = "eco/frdemod_b1.json"
patience = 3

# the metal-only change on B's routed design, and the patched RTL synthesized as its reference
[vars]
flow = "build/b1"

[files]
synth = "build/b1/synth/frdemod.v"
def = "$flow/final/frdemod.def"
gds = "$flow/final/frdemod.gds"

[[mode]]
name = "func"
sdc = ["constraints/frdemod_b1_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frdemod_b1_shift.sdc"]

[frozen]
start = "build/eco/final/frdemod.def"
