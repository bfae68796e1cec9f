B stepping: the A layout under B's limits
=========================================

The B stepping keeps A's logic, clock tree, ports, pins and outline, and tightens two limits: the
hold uncertainty rises from 40 to 60 ps on every clock, and the maximum transition falls from 1.2
to 0.8 ns. Before any change, run 10's routed layout (commit 3353f84, unchanged at commit 47d0e62)
was timed against B's configuration with the sign-off command's timing group alone (run 14):

::

    signoff run signoff/frdemod_b.toml -D flow=build/flow --only timing --out build/signoff/b_before

It ran for 273 s and failed only ``electrical``::

    FAIL  electrical   17 of 19 items passed, 161 s
            fail slew/func/slow_1p08V_125C: 4 pins over; worst gen_lane[0].u_lane._12969_/A2 0.907 ns (at most 0.8), gen_lane[0].u_lane._12967_/Y 0.9067 ns (at most 0.8)
            fail slew/shift/slow_1p08V_125C: 4 pins over; worst gen_lane[0].u_lane._12969_/A2 0.907 ns (at most 0.8), gen_lane[0].u_lane._12967_/Y 0.9067 ns (at most 0.8)
    PASS  slack        42 of 42 items passed, 162 s

Violations by class
-------------------

Hold is met everywhere with the wider uncertainty. The worst ends are the sample registers behind
``smp_*``, at the fast corner. The SRAM pins and the scan stitching keep more margin. Their figures
come from the ECO's first reading on the router's extraction.

=====================  ==============  ==============  ==============
hold slack, ns         slow            typical         fast
=====================  ==============  ==============  ==============
``func``               +0.150          +0.085          +0.037
``shift``              +0.150          +0.085          +0.037
SRAM inputs            -               -               +0.113 (ECO's reading)
scan inputs (SCD)      -               -               +0.061 (ECO's reading)
input ports            -               -               +0.03 (ECO's reading, ``smp_*``)
=====================  ==============  ==============  ==============

All transition misses are at the slow corner, in both modes, on the same pins. Sign-off's summary
names the two worst, the driver and the load of one lane net. The ECO's own count, on the router's
extraction against its 0.70 ns target, is by net class:

======================  =====================  ================================================
class                   nets over 0.70 ns      nets
======================  =====================  ================================================
``scan_en``             0
clock-gate enables      0
sample broadcast        0
SRAM address and data   0
the rest                5                      the lane net of ``_12967_`` (0.82 ns), a second
                                               lane net (0.71 ns), the sample input buffer
                                               ``input5539`` (0.73 ns), and two accumulator
                                               sum bits into the scheduler (0.72 ns)
======================  =====================  ================================================

Setup slack is unchanged by the new limits: +0.697 ns at the slow corner in ``func``, +20.663 ns in
``shift``. The router's extraction reads the worst transition at 0.82 ns where sign-off reads
0.907 ns, because sign-off times the slow corner with 1.12 times the nominal capacitance, so the
ECO aims at 0.70 ns.
