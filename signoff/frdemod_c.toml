include = ["signoff/frdemod_c.limits.toml", "signoff/frdemod_design.toml"]
design = "eco/frdemod_b1.json"
patience = 3

# the whole flow on B1's RTL before the ring node's change, in C's outline, then that change as in B1
[vars]
flow = "build/c/flow"

[files]
synth = "build/c/synth_ring/frdemod.v"
def = "$flow/final/frdemod.def"
gds = "$flow/final/frdemod.gds"

[[mode]]
name = "func"
sdc = ["constraints/frdemod_c_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frdemod_c_shift.sdc"]

# power and drop over the streaming window of the workload, the window of make workload-power:
# from the falling clock edge before the first sample's stimulus edge to the one after the
# last sample's, 49,712 core cycles; the bench prints no figure for these times
[power]
workload = "test=workload"
from_ns = 787530.456
to_ns = 1132730.584
