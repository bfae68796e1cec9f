Lane count from the trial synthesis
===================================

The first synthesis of the full RTL, with two lanes, gave 45,710 cells (43,627 logic cells,
2,073 buffers, 2 ties) and 656,999 um2 of standard cells. Placement of that netlist on the
estimated outline (core 2,185 x 1,092 um) gave 51,095 placed cells at 61.6% utilization, with a
slow-corner worst slack of +0.529 ns in ``func`` (scan flops, clock gates, 5% derate and
200 ps uncertainty in), so the RTL met the placement target of -0.35 ns.

The count is far above the planned 31,000 placed cells. Each lane is about 9,700 cells
(120,000 um2), and the frame output holds a 24-entry read-ahead queue of 4,269 cells. The
same RTL with one lane gave 34,896 cells (33,362 logic cells, 1,524 buffers) and
521,310 um2.

======  ==================  ===============  ==================
lanes   synthesized cells   logic cells      placed cells
======  ==================  ===============  ==================
2       45,710              43,627           51,095
1       34,896              33,362           not placed in this run
======  ==================  ===============  ==================

One lane comes nearest 31,000 placed cells, so ``LANES`` is 1. The shortest supported ramp is
then 9,216 cycles, ``D`` is 9,300 cycles and the last frame leaves 9,428 cycles after the
boundary, within the 10,240 cycles that the requirements give for one lane. The locked goals of
5,120 cycles and 36 cycles a frame are the two-lane figures and stand in ``signoff/pending``.

Synthesis slack is by ideal clocks and wires by fan-out, before any repair: -0.93 ns with two
lanes and -0.78 ns with one, on the lane's CORDIC and product registers. Placement, which
repairs and times with placed wires, is the judge of the RTL's paths.
