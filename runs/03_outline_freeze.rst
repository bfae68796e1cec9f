Outline at RTL freeze
=====================

The RTL was frozen at commit 0b9fa84. Its synthesized netlist holds 525,667 um2 of standard
cells, and with the macros' 691,766 um2 at 52% the core is 2,339,284 um2. At 2:1 that is a core
of 2,163.84 x 1,081.08 um on the site and row grid, and a die of 2,184.00 x 1,103.76 um. The
estimate before freeze had given 2,185.44 x 1,092.42 um.

The first floorplan on the new outline stopped in pin placement (PPL-0111): the 42 ring and test
pins did not fit the 80 um between ``cal_carrier`` and ``frame_buffer`` at a 2 um pitch. The gap
between the south sum pair and ``cal_carrier`` went from 120 to 90 um, which gives the pins
110 um and still leaves the south channel's east mouth open.

==================  ====================  ====================
figure              estimated outline     frozen outline
==================  ====================  ====================
core (um)           2,185.44 x 1,092.42   2,163.84 x 1,081.08
placed cells        42,008                42,390
utilization         56.8%                 58.0%
setup, extracted    +0.720 ns             +0.746 ns
hold, extracted     +0.074 ns             +0.082 ns
router violations   0                     0
==================  ====================  ====================

Sign-off's RTL check then failed on 281 registers of the arrays whose index does not start at 0
(``ok_pipe[2:8]`` in the reference generator, the seen bits and the accumulate pipelines that
follow them): synthesis named them by element and the check's reader counts over the whole
array, so they were paired one element off. Synthesis now names them the same way, and the
check passes. Routed again from that netlist: setup +0.769 ns and hold +0.067 ns.
