include = ["signoff/frdemod_e.limits.toml", "signoff/frdemod_design.toml"]
design = "signoff/frdemod_e.json"
patience = 3

# the whole flow on B1's RTL before the ring node's change with two lanes, in E's outline, then that
# change as in B1
[vars]
flow = "build/e/flow"

[files]
synth = "build/e/synth_ring/frdemod.v"
def = "$flow/final/frdemod.def"
gds = "$flow/final/frdemod.gds"

[[mode]]
name = "func"
sdc = ["constraints/frdemod_e_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frdemod_e_shift.sdc"]

# power and drop over the streaming window of the two-lane workload, by the rule of the other
# levels: from the falling clock edge before the first sample's stimulus edge to the one after the
# last sample's, 26,692 core cycles; the bench prints no figure for these times
[power]
workload = "test=lanes2_workload"
from_ns = 787530.456
to_ns = 972879.704
