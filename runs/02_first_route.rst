First routed run
================

The one-lane netlist (35,064 cells) went from floorplan to GDS in about 70 s on eight threads,
on the estimated outline (core 2,185.44 x 1,092.42 um). Sign-off's slack, clocks and electrical
checks then passed in both modes at every corner.

=================  ======  =========  ===========  ==================  ==================
stage              time    cells      utilization  setup slow / fast   hold slow / fast
=================  ======  =========  ===========  ==================  ==================
place              11 s    39,947     55.5%        +0.570 / met        -0.631 / -0.253
cts                12 s    41,561     56.6%        +0.733 / met        +0.084 / met
route-global       7 s     42,008     56.8%        +0.757 / met        +0.099 / met
route, extracted   8 s     42,008     56.8%        +0.736 / met        +0.074 / met
=================  ======  =========  ===========  ==================  ==================

Hold before the tree is the SRAM address and data hold, which the repair after the tree clears.
The clk_core tree has 1,185 buffers, 2.13 to 2.22 ns of latency and 94 ps of skew, and every SRAM
clock pin lies within 0.08 ns of the registers that capture its outputs. Global routing had no
overflow, and detailed routing went from 365 to 15 to 0 violations with no antenna violation.

Sign-off's timing group (slack, clocks, electrical) passed on the first routed layout with setup
+0.748 ns at the slow corner in ``func``, hold +0.063 ns at the fast corner, clock skew 0.158 ns,
port skew 0.086 ns and clock slew 53 ps. On the layout of the netlist with the frame-output fix
(42,008 cells, 663,287 um2, hold cells 2.32% of the cell area) it passed again with setup
+0.720 ns and hold +0.060 ns.

Causes found on the way and their fixes:

* The first placement had 180 capacitance violations on the SRAM read data, because the kit's
  Liberty of the 256x64 and 256x48 macros gives the ``A_DOUT`` limit as 6.4e-14 in a pF
  library. The flow reads a mended run-time copy, as sign-off does, and the violations went.
* Sign-off failed ``electrical/port_buffers`` on 22 ports after stitching rewired the scan
  ports. Port buffers are now inserted after stitching.
* Sign-off hold was +0.028 ns on ``scan_in`` to the first scan input, against +0.049 ns in the
  flow. The hold margin went from 0.05 to 0.08 ns, and sign-off hold became +0.06 ns.
* A Metal2 edge over capacity came from the via stacks under the TopMetal1 straps. The Metal2
  reserve is 0.55, and the repaired design is routed once more in full so that a stage fails
  on any edge over capacity.
* ``u_ring.u_core_sync.stage1`` was placed at the west ``rst_core_n`` port and stretched the
  clk_ring tree across the die (64 buffers, 1.34 ns). Placement now moves a clk_ring register
  that lies over 400 um from its domain into it, and the tree fell to 27 buffers and 0.47 ns.

DRC and LVS were not run in this run.
