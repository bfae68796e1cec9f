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

# power and drop over the streaming window of the workload, the window of make workload-power:
# from the falling clock edge before the first sample's stimulus edge to the one after the
# last sample's, 49,712 core cycles; the bench prints no figure for these times
[power]
workload = "test=workload"
from_ns = 787530.456
to_ns = 1132730.584
