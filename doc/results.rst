frdemod results
===============

This page holds the measured figures of A, B and B1 beyond the README's targets table: the
clock gates and tree, power, the SRAM enables in scan shift, B1's change against B, the spare
cells and the standalone constraints. The targets are in the README's targets table, and C's,
D's and E's figures in the derivatives page (``derivatives.rst``).

Figures
-------

The figures of A and B come from run 32 (``make signoff`` with ``--record`` on a clean checkout
of commit 077c6d5), which run 36 repeated on release 1.2's commit, and A and B are built byte for
byte again in every later release. B1's come from run 42, its whole sign-off with ``--record``,
unless the run column names another run. Own checks are those of ``make signoff``, whose release
run 94 gave the figures marked 94. Sign-off's power and drop are read over the workload's
streaming window since release 1.3 (run 40). Slack is in ns at the slow corner for setup and the
fast corner for hold.

==========================  ==================  ============  ============  ============  ========
figure                      limit               A             B             B1            run
==========================  ==================  ============  ============  ============  ========
clock-gating setup slack    >= 0                +1.193        +1.193        +1.192        36, 42
clock-gating hold slack     >= 0                +0.325        +0.305        +0.305        36, 42
power, ``func``, mW         none                71.0 (est.)   71.0 (est.)   71.0 (est.)   40, 42
standard cells, mW          at most 37.42       31.20         31.20         31.20         34, 90
saving against 1.1          at least 15%        29.1%         29.1%         as B          34
power, ``shift``, mW        none                -             17.5 (est.)   14.1 (est.)   35, 39
SRAM accesses, shift        none                -             3.54          0.00          39
enable hold from scan_en    >= 0                -             -             +0.113        39
cells changed against B     none                -             -             0, 0, 0, 0    42
masks changed against B     Metal1 to Metal3,   -             -             Metal1 to     94
                            Via1, Via2                                      Metal3, Via1
                                                                            and Via2
clock buffers, inverters    at most 950         940           940           940           31
insertion delay, slow       at most 1.8 ns      1.615 ns      1.615 ns      1.615 ns      31
spread, slow                none                0.272 ns      0.272 ns      0.272 ns      31
spares and their ties       none                1,105, 1.91%  as A          as A          94
farthest cell from spare    none                238 um        238 um        238 um        94
standalone SDC              1 ps                0.0 ps        0.0 ps        0.0 ps        94
==========================  ==================  ============  ============  ============  ========

``func`` power is sign-off's, over the workload's streaming window at the typical corner. The
standard cells' power is the project's own estimate over the workload's sample window
(``make workload-power``), and its limit is 15% under release 1.1's 44.02 mW. ``shift`` power is
the own estimate at 25 MHz with random scan data on every chain (``make shift-power``), because
sign-off's power check runs bench workloads only and the bench has no scan. SRAM accesses are
port accesses a shift cycle over the twelve ports. The enable hold is the path from ``scan_en``
to each SRAM enable at the fast corner, with ``scan_en`` on the tester's 30% budget (``make
enable-pins``). The cells changed are those added, removed, moved and resized, and the masks
those GDS layers in which B1 differs from B (``make b1-masks``). The clock tree figures are
``clk_core``'s (``make clock-tree``), and the spread is that of the registers' arrival. The spare
cells are the 65 clusters with their tie cells, as a count and a share of the cell area, and B1
uses 27 of them, 24 for the SRAM enables and 3 for the ring node. The standalone constraints are held to the committed ones within 1 ps
(``make check-views``).

Size
----

The planned size of about 31,000 placed cells is corrected to the measured size with the smallest
``LANES``: 30,940 cells after synthesis and 38,783 placed, of which 1,105 are spare cells and their
ties. The clock gates took 4,126 synthesized cells away from release 1.1, most of them the hold
multiplexers of the gated registers, and the read-ahead queue fell from 3,596 cells to 1,531. The
specification's Size by unit section has the table, its Clocks, resets and modes section the clock
gates by unit, its Clock tree section (the block's, ahead of the derivatives) the tree's rules and
their derivation, and its Spare cells section the 65 spare clusters.

Power
-----

The power target is set on the workload's sample window, in which the chip streams as in
service, with the project's own estimate (``make workload-power``) on both releases. The
standard cells of A draw 31.20 mW there, against 44.02 mW in release 1.1 (run 25): registers
14.73 against 21.96 mW, clock network 7.09 against 12.71 mW and combinational cells 9.38 against
9.35 mW. B1's standard cells draw 31.20 mW over its one-lane workload, its lane 1.44 mW of it
(4.6%, run 90). Over the whole workload sign-off reads 24.2 mW (est.) against 41.1 mW (est.) in
release 1.1, but that run spends two thirds of its cycles in reset and setup, where the gates
close nearly everything, so its ratio is not the saving.

The power figures marked (est.) rest on the kit's SRAM Liberty, whose macro power the power tool
counts only in part in ``func``. With a pessimistic 8.5 to 17 mW added to each SRAM macro,
release 1.0's layout drew 162.3 mW (est.) (run 12), and that estimate was not repeated. Release
1.1's figures are in the record of its release (``runs/16_release_1_1.rst``).
