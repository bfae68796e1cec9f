C's closure
===========

C is run 46's layout (``runs/22_c_floorplan.rst``), built by ``make c-final`` from B1's patched
RTL with C's settings. The flow closes hold with 60 ps and transition at 0.8 ns itself, and no
ECO follows. Run 47 is a whole sign-off of C with ``--record`` in the working tree at commit
4935208, whose C layout (DEF sha256 bcc1c6fc...) every later C build reproduced byte for byte::

    SIGNOFF PASS frdemod_c: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Run 48 is the kit's extra DRC rules on C's GDS, from a local copy of the configuration with
``extra_rules`` set (``--only drc``). They found nothing, in 5,204 s while other runs shared the
machine::

    PASS  drc          3 of 3 items passed, 5204 s

The macros are black boxes there, as in every DRC run, and density was not checked. Run 49 is C's own checks in the working tree: the hand-off
views (``make views-c``, with the standalone constraints against the committed ones), the clock
tree (``make c-clock-tree``), the SRAM enables in shift on the routed netlist with both
self-tests, ``make enable-pins-c`` and the own power estimate over the streaming window
(``make workload-power-c``). Run 50 repeats all of it in ``make signoff`` on a clean checkout,
beside A, B and B1.

B1 against C
------------

B1's figures are those of the README's targets table and ``doc/results.rst`` (runs 31, 32, 34, 40
and 42), C's come from runs 47 and 49.

==========================================  ===================  ===================
figure                                      B1                   C
==========================================  ===================  ===================
die area, um2                               2,410,611.8          2,041,984 (-15.3%)
die, um                                     2,184.00 x 1,103.76  2,046.24 x 997.92
core utilization, cells and macros          57.0%                68.1%
placed cells                                38,784               40,620
standard-cell area, um2                     641,156              654,536
repair buffers and inverters                4,405                4,359
hold cells, share of cell area              1,238, 2.73%         1,267, 2.72%
tie cells                                   1,696                3,754
wirelength, um                              1,860,850            1,764,910
clock buffers and inverters, both clocks    940                  893
``clk_core`` insertion, slow, latest        1.615 ns             1.546 ns
``clk_core`` spread, slow                   0.272 ns             0.247 ns
setup slack, ``func`` / ``shift``           +0.655 / +23.792     +0.576 / +22.135
hold slack, fast                            +0.042               +0.063
worst transition, slow                      0.762 ns             0.543 ns
standard-cell power, window, own estimate   31.20 mW             30.80 mW
power, window, sign-off                     71.0 mW (est.)       70.5 mW (est.)
static drop, window                         0.089%               0.100% (1.19 mV)
==========================================  ===================  ===================

C holds 1,836 more cells than B1 at 2% more cell area, most of them ties: each tied pin has a tie
of its own beside it, 3,754 ties against B1's 1,696 (tie cells of the repair, not of the spares),
where B1's serve up to 8 pins each. The shorter die takes 5.2% off the wirelength and 47 buffers off the trees,
and the clock network draws 6.81 mW against A's 7.09 mW in the own estimate. The registers draw
14.51 mW and the combinational cells 9.47 mW (A: 14.73 and 9.38). Hold repair holds its share,
and the worst transition falls, because the long tie nets are gone.

The own estimate reads the same workload window as A's target (49,712 cycles, run 49)::

    standard cells                       30.795
    total                                64.131 (est.)

The clock tree at the slow corner, ``make c-clock-tree``::

    clock                              clk_core
    register and SRAM clock pins       4996
    late arrival, latest               1.546
    skew, latest less earliest         0.247
    buffers and inverters              864

and at the typical corner the largest transition at a sink is 0.100 ns (limit 0.150).

SRAM enables
------------

Synthesis maps each wrapper's ``enable & ~scan_en`` to an ``sg13g2_nor2b``, which hold repair
then follows with a delay cell on 11 of the 12 enables. The SRAM-enable check finds all 12 gates
by their function and passes on C's routed netlist: every pin low in 11,209 shift cycles of
random data, each following its enable in 16 captures. Its self-tests fail as they must (one pin
tied low fails its captures, one taken ahead of its gate is caught high in shift).

``make enable-pins-c`` times the path from ``scan_en`` to each enable in ``shift`` with
``scan_en`` free on the tester's budget, one corner a session:

======  ======================  =====================  ======================  ====================
corner  worst setup, ``scan``   pin                    worst hold, ``scan``    pin
======  ======================  =====================  ======================  ====================
slow    +18.934                 ``sums_i2`` B_MEN      +1.141                  ``unwrap_state``
typ     +22.099                 ``sums_i2`` B_MEN      +0.695                  ``unwrap_state``
fast    +24.038                 ``sums_i2`` B_MEN      +0.402                  ``unwrap_state``
======  ======================  =====================  ======================  ====================

In ``func`` the enables keep at least +4.704 ns of setup (slow) and +0.144 ns of hold (fast).

What was not done
-----------------

The earliest-register balance was not tried, because the tree met 0.272 ns with A's rule. The
extra DRC rules ran only on C's GDS, not on A's. C has no fill, like the other steppings, and the
drop inside the macros and the current density were not checked.
