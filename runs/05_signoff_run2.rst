Whole sign-off, run 2
=====================

The whole sign-off on the frozen outline ran on commit 1cfe770 (layout of commit 11b62ff's flow,
rebuilt by ``make final``). It ended SIGNOFF OPEN: 28 checks passed, and the only open check is
``goals``, whose two items stand in ``signoff/pending`` (two-lane bounds, one lane chosen).

::

    N/A   faults       no [[fault]] is listed for this run
    N/A   frozen       the configuration freezes nothing
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    OPEN  goals        0 of 2 items passed, 0 s
    PASS  antenna      1 of 1 items passed, 248 s
    PASS  bench        16 of 16 items passed, 25 s
    PASS  clocks       16 of 16 items passed, 312 s
    PASS  constrained  19 of 19 items passed, 312 s
    PASS  corners      12 of 12 items passed, 221 s
    PASS  coverage     3 of 3 items passed, 40 s
    PASS  crossings    8 of 8 items passed, 125 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  drc          3 of 3 items passed, 1103 s
    PASS  electrical   19 of 19 items passed, 211 s
    PASS  equiv        6 of 6 items passed, 122 s
    PASS  exceptions   3 of 3 items passed, 312 s
    PASS  gatesim      24 of 24 items passed, 408 s
    PASS  grid         7 of 7 items passed, 186 s
    PASS  ir           2 of 2 items passed, 701 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          13 of 13 items passed, 1026 s
    PASS  macros       19 of 19 items passed, 365 s
    PASS  mutants      2 of 2 items passed, 586 s
    PASS  parasitics   3 of 3 items passed, 209 s
    PASS  placement    3 of 3 items passed, 186 s
    PASS  power        4 of 4 items passed, 594 s
    PASS  routing      6 of 6 items passed, 556 s
    PASS  rtl          7 of 7 items passed, 864 s
    PASS  sdc          23 of 23 items passed, 313 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  slack        42 of 42 items passed, 215 s
    PASS  structure    6 of 6 items passed, 38 s
    SIGNOFF OPEN frdemod (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

================================  =============
figure                            value
================================  =============
setup slack, func, slow           +0.774 ns
hold slack, func and shift, fast  +0.077 ns
setup slack, shift, slow          +20.639 ns
clock skew                        0.204 ns
placed cells                      41,991
utilization                       57.97%
router violations                 0
static IR drop                    0.088%
power (workload)                  40.2 mW
================================  =============

The figures are written to ``runs/signoff.csv`` by this run. DRC ran the kit's main rules only
(front end, back end, wells), as the configuration states.
