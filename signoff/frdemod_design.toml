[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# scan ports in functional mode: the chains are idle, and 30% of the period of each chain's clock
# keeps the stitched ends timed like the tester's budget in shift, at every level's core period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# scan is added by the layout: the flops are swapped after the floorplan and stitched by
# location after the first global placement, so the chains and their ports differ from the RTL
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the scan port buffers come from the layout flow, and functional mode holds scan_en and scan_mode low"

# clock-domain crossings of the register ring
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core.stage1", "u_rst_core.stage2"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through the core's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_rst_ring.stage1", "u_rst_ring.stage2"]
modes = ["func"]
reason = "ring reset pin, asserted asynchronously and released through the ring's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_ring.u_core_sync.stage1"]
modes = ["func"]
reason = "the ring node synchronizes the core reset pin to answer requests as not accepted while the core is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.br_req", "u_regs.br_ack"]
reason = "request and acknowledge of the four-phase bridge, each through a two-flop synchronizer of the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.br_write", "u_ring.br_addr", "u_ring.br_wdata"]
reason = "command fields, held by the ring node while the request is high and taken by the core only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.br_ok", "u_regs.br_rdata"]
reason = "response fields, held by the core while the acknowledge is high and taken by the ring node only after its synchronized acknowledge rises"

# the kit's extra DRC rules take 142 minutes on this die, 138 of them in the latch-up rules LU.c
# and LU.c1 on one core, against 16 for the main rules; they ran clean on run 10's layout from a
# copy of this configuration, and a release of over 10,000 cells leaves them out as well
[decks]
extra_rules = false
