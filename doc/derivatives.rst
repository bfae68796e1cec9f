frdemod derivatives
===================

C, D and E are B1's design, with the SRAM enables held low in scan shift, laid out anew by the whole
flow for other chips. Each is laid out from B1's RTL before the ring node's change, as in release
1.7, and takes that change on its routed layout with three spare cells, as B1 does (specification,
Derived levels and the ring node). Each keeps B's limits (200 ps of setup and 60 ps of hold
uncertainty, 0.8 ns transition, the port budgets and 3% static drop), the data flow, the pin sides
and the macro orientations. The specification gives each a section of its own under the same name as
below, and the integration notes give what a top changes to take one in place of B1.

Targets and results
-------------------

C's figures come from run 47, its whole sign-off with ``--record``, and its own checks from run 49.
D's come from run 54 (its routed layout and tree), run 55, its whole sign-off with ``--record``, run
57, its own checks, run 62, its ``shift`` power, and run 72, its function checks with the changed
bench. E's come from run 83, its whole sign-off with ``--record``, run 87, its own checks, runs 84
to 86, its own estimates and the extra DRC rules, and run 79, its tree trials. Release runs 94 and
110 repeated the sign-off figures, run 110 with the ring node's change, and the figures marked 110
are its own. The change leaves every cell, the clock tree and all other wires as they were. The own
estimates and the extra DRC rules were measured on the layouts before it and were not run again, and
run 110's own checks repeated the tree figures. Slack is in ns, setup at the slow corner and hold at
the fast corner. Power is that of the streaming window, sign-off's for ``func`` and the own estimate
for the standard cells, and E's window is its two-lane workload's.

========================  ==================  ============  ============  ============  ==========
target                    specification       C             D             E             run
========================  ==================  ============  ============  ============  ==========
sign-off verdict          SIGNOFF PASS        PASS          PASS          PASS          110
``clk_core`` period       6.944 ns, 5.787 ns  6.944 ns      5.787 ns      6.944 ns      110
                          (D)
setup slack, ``func``     >= 0                +0.576        +0.109        +0.556        47, 55, 83
setup slack, ``shift``    >= 0                +22.135       +21.204       +22.510       47, 55, 83
hold slack                >= 0                +0.063        +0.047        +0.049        47, 55, 83
worst transition          0.8 ns              0.543 ns      0.631 ns      0.648 ns      47, 55, 83
clock-gating setup        >= 0                +0.986        +0.456        +1.093        49, 57, 87
clock-gating hold         >= 0                +0.299        +0.312        +0.298        49, 57, 87
hold buffers              < 8% of cell area   2.72%         1.47%         2.33%         110
static IR drop            3% per rail         0.100%        0.121%        0.127%        47, 55, 83
power, ``func``, mW       none                70.5 (est.)   85.4 (est.)   75.0 (est.)   47, 55, 83
standard cells, mW        at most 31.20 (C),  30.80         37.68         34.88         49, 57, 84
                          39.31 (D)
power, ``shift``, mW      none                14.0 (est.)   14.1 (est.)   17.5 (est.)   77, 62, 85
SRAM accesses, shift      none                0.00          0.00          0.00          77, 62, 85
enable hold from scan_en  >= 0                +0.402        +0.776        +0.745        49, 57, 87
clock buffers, inverters  at most 950,        893           928           1,118         49, 54, 87
                          1,120 (E)
insertion delay, slow     at most 1.8 ns      1.546 ns      1.719 ns      1.773 ns      49, 54, 87
spread, slow              at most 0.272 ns    0.247 ns      0.242 ns      0.259 ns      49, 54, 87
SRAM clock pins, D        in their window     -             12 of 12      -             54
DRC, LVS, antenna         clean               clean         clean         clean         47, 55, 83
DRC, extra rules          clean               clean         clean         clean         48, 56, 86
density                   the kit's rules     not checked   not checked   not checked   110
frame latency             10,240 cycles,      9,428         9,428         4,840         110
                          5,120 (E)
frame interval            72 cycles, 36 (E)   72            72            36            110
die area, um2             see below           2,041,984     2,410,611.8   2,594,332.5   110
placed cells              none                40,620        39,847        50,275        47, 55, 83
spares and their ties     none                935, 1.34%    1,105, 1.89%  1,292, 1.80%  49, 57, 87
farthest cell from spare  none                241 um        261 um        213 um        49, 57, 87
mutants caught            85% of 30,          29/30, 19/20  29/30, 19/20  29/30, 19/20  47, 72, 83
                          70% of 20
line, branch coverage     90%                 99.9%, 99.0%  99.7%, 98.8%  99.9%, 99.3%  47, 72, 83
standalone SDC            1 ps                0.0 ps        0.0 ps        0.0 ps        110
lanes                     1 to 3              1             1             2             83
========================  ==================  ============  ============  ============  ==========

C's die is at most 2,049,000 um2, D's is A's outline in B1's socket, and E's limits hold its die
between 2,594,332 and 2,594,333 um2 as a locked goal. D's standard-cell limit is 39.31 mW, A's
31.20 mW scaled to 172.8 MHz with 5% for the faster cells. Frame latency counts to the last frame
of a ramp after its boundary, and the interval is the cycles a frame at the shortest ramp: 9,216
cycles with one lane and 4,608 with two. E's tree may use at most 1,120 buffers and inverters, 950
scaled by its clock sinks (specification, E, the two-lane derivative). Each of D's 12 early SRAM
clock pins stands in its window, between 0.05 and 0.2 ns earlier than its macro's need at the slow
corner (``make d-tree``). The sign-off command's DRC did not check density on C, D or E, and says
so.

C, the compact derivative
-------------------------

.. image:: layout_c.png
   :width: 562

C is B1's design with one lane in a die of 2,046.24 x 997.92 um (2,041,984 um2), 15.3% under
A's, held to B's limits without an ECO. Release 1.4 (commit 5e8701b, run 50) first signed it off,
and every later release again.

C's standard cells draw 30.80 mW in the streaming window by the own estimate (run 49), under A's
31.20 mW: registers 14.51 mW, clock network 6.81 mW and combinational cells 9.47 mW. The shorter
die takes 5.2% off the wirelength and 47 buffers off the clock trees, and C gives each tied pin a
tie cell of its own, which adds 2,069 cells and 2% of cell area against B1. Its clock spread of
0.247 ns at the slow corner is under A's 0.272 ns with A's balance rule
(``runs/23_c_closure.rst``). In ``shift`` at 25 MHz C draws 13.96 mW (est.), with no SRAM access
in a shift cycle (run 77).

D, the 172.8 MHz speed grade
----------------------------

.. image:: layout_d.png
   :width: 600

D is B1's design at 172.8 MHz in B1's socket: A's outline, B1's pins and supply straps. Release
1.5 (commit 54e3b18, run 58) delivered it with one locked case failing, and release 1.6 (commit
4c1fbbf, run 76) signed it off, with the bench whose probe of the case ``core_reset`` finds its
placement at every core period from 5.0 to 8.0 ns (``runs/27_reset_probe.rst``).

Release 1.6 signed off all twelve bench runs, the gate-level runs, coverage of 99.7% of lines and
98.8% of branches, 29 of 30 and 19 of 20 mutants, and every layout check, under the release
bars. At the fast corner its 12 early SRAM clock pins leave every macro input at least +0.104 ns
of hold slack and the read data at least +1.466 ns (specification, D, the 172.8 MHz speed
grade, and ``runs/28_release_1_6.rst``). D's standard cells draw 37.68 mW over the streaming window
at 172.8 MHz by the own estimate (run 57), under the 39.31 mW of the target: registers
17.32 mW, clock network 8.84 mW and combinational cells 11.52 mW. Its SRAM reads meet setup by
+0.101 to +0.199 ns with each clock pin 0.387 to 0.539 ns early against its earliest capture
register (``runs/25_d_speed_grade.rst``). D's tree uses 928 of the 950 clock cells allowed.

E, the two-lane derivative
--------------------------

.. image:: layout_e.png
   :width: 622

E is B1's design with ``LANES`` = 2 for ramps down to 4,608 cycles, laid out by the whole flow in
the outline fixed from its first synthesis, 2,265.12 x 1,145.34 um. Release 1.7 (commit 8c672a6,
run 94) signed it off, with its die as a locked goal of its limits.

E's standard cells draw 34.88 mW over its own streaming window, the two-lane workload's 26,692
cycles of 4,608-cycle ramps (run 84): registers 15.30 mW, clock network 8.68 mW and
combinational cells 10.89 mW, of which the two lanes take 1.34 and 1.33 mW (7.7%). B1's
standard cells draw 31.20 mW over its one-lane workload, its lane 1.44 mW of it (4.6%, run 90).
E's tree meets the rules with transition aims of 0.10 ns at the leaves and 0.08 ns above and a
balance step of 0.125 ns (run 79), settings of E alone. Its margins are thin, as the open items
say (``open_items.rst``, Layout).
