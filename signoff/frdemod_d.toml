include = ["signoff/frdemod_d.limits.toml", "signoff/frdemod_design.toml"]
design = "signoff/frdemod_d.json"
patience = 3

# the whole flow on B1's RTL before the ring node's change at 172.8 MHz, in A's outline with B1's
# pins, then that change as in B1
[vars]
flow = "build/d/flow"

[files]
synth = "build/d/synth_ring/frdemod.v"
def = "$flow/final/frdemod.def"
gds = "$flow/final/frdemod.gds"

[[mode]]
name = "func"
sdc = ["constraints/frdemod_d_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frdemod_d_shift.sdc"]

# D takes B1's place at the chip's top: its ports, pins, pin order and outline are held to B1's routed layout
[frozen]
start = "build/b1/final/frdemod.def"

# power and drop over the streaming window of the workload at D's clock, the window of make
# workload-power-d: from the falling clock edge before the first sample's stimulus edge to the one
# after the last sample's, 49,712 core cycles of 5.788 ns in the bench; the bench prints no figure for these times
[power]
workload = "test=workload"
from_ns = 785823.290
to_ns = 1073556.346
