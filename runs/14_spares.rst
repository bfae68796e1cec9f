Spare cells
===========

Release 1.1 places spare-cell clusters after global placement (``flow/spares.tcl``, stage
``4_spares``). Two layouts of A were built from the synthesized netlist of release 1.0, each
followed by B's ECO, before the stage was committed. The spare check (``scripts/check_spares.py``)
was run on each, and parts of sign-off on each stepping.

Run 19: grid points on macros dropped
-------------------------------------

The first version placed a cluster at the pin edge of each SRAM, beside each port group and in
the lane, and on a 200 um grid whose points were dropped where they fell on a macro or its halo.
That gave 38 clusters (25 on the grid) and 646 cells. The layout flow took about 80 s to the
final database, and sign-off's logic, timing and placement groups on A passed every check run::

    PASS  structure    6 of 6 items passed, 29 s
    PASS  equiv        6 of 6 items passed, 63 s
    PASS  crossings    8 of 8 items passed, 63 s
    PASS  slack        42 of 42 items passed, 143 s
    PASS  constrained  19 of 19 items passed, 243 s
    PASS  rtl          7 of 7 items passed, 588 s
    SIGNOFF PARTIAL frdemod (not signed off): 14 passed; not applicable: frozen; not run: lock, ...

Setup slack was +0.755 ns at the slow corner and hold +0.062 ns at the fast corner.

So the spare flip-flops on the clock tree, the unloaded outputs and the tie cells raised no
finding in the structure, equivalence, crossing or constraint checks, and no entry was needed.

The spare check then showed a gap. The farthest logic cell lay 356 to 394 um from the nearest
spare of each kind, at ``u_accum_q2`` in the south-west channel between ``sums_q2`` and
``sums_i2``. The grid rows of 216 um fall on the four west macros, so the two channels there had
clusters only at the SRAM pin centres, about 350 um from their west ends.

Run 20: grid points moved onto the rows
---------------------------------------

Each grid point that falls on a macro is now moved to the nearest place on the rows, and a grid
point within 67 um (a third of the pitch) of a cluster of the other kinds is left out. That gave
65 clusters (52 on the grid), 845 spares and 260 tie cells. The check on the routed A layout::

    PASS  spares       845 spares in 65 clusters, 10378.4 um2, 1.54 % of the standard-cell area
    PASS  spares       260 spare tie cells apart, 1887.0 um2, 0.28 %
    PASS  spread       inverter  farthest   242.5 um at remap8345 (2171.0, 463.1), median   86.8 um
    PASS  spread       aoi21     farthest   218.5 um at remap8345 (2171.0, 463.1), median   87.9 um
    PASS  clock        spare flops on clk_core (63), clk_ring (2)
    PASS  tie nets     260 spare ties feed 1560 spare inputs and nothing else
    SPARES PASS

The farthest cells are now at the east edge between ``unwrap_state`` and the frame pins, where
the grid's last column is pushed west by the macro. B's ECO on this layout added 4 cells, resized
3 and moved 3, touched no spare, and the check with A's DEF as reference passed. Sign-off's
timing, logic, placement and routing groups on B passed, with setup +0.643 ns and hold +0.032 ns
at the fast corner. Its ``frozen`` check failed, as it must in this trial, because the
configuration compares B with the routed A of ``build/flow``, which was release 1.0's layout and
had no spares.

=====================================  ==============  ==============  ==============
figure                                 release 1.0     run 19          run 20
=====================================  ==============  ==============  ==============
clusters (on the grid)                 -               38 (25)         65 (52)
spare and tie cells                    -               646             1,105
spare and tie area, um2                -               7,171           12,265
farthest logic cell, um                -               356 to 394      218 to 242
=====================================  ==============  ==============  ==============

Not checked in these runs: DRC, LVS, power and IR, which the whole sign-off of the release runs.
