E, the two-lane derivative
==========================

Runs 78 to 87 build E, B1's RTL with ``LANES`` = 2 (``make e-rtl``, which changes that one line of
its copy of the top), and take it to sign-off in an outline of its own. ``make e-final`` lays it
out from ``flow/level_e.tcl`` over the block's settings, with the rules of ``levels.mk``, the
template that also makes C's and D's. A, B, B1, C and D rebuilt to release 1.5's DEFs byte for
byte after the template and again after E's last change of shared code.

First synthesis and outline (run 78)
------------------------------------

``make e-synth`` gave 40,711 cells, 6.94 ns met by 0.07 ns in synthesis's own estimate::

    instance                   logic  buffer     tie   macro    cells_um2   macros_um2
    (all)                      39163    1538       2       8     618846.9     691766.0
    gen_lane[0].u_lane          9295     354       0       0     116965.3          0.0
    gen_lane[1].u_lane          9261     346       0       0     116514.5          0.0

==========================  ===============  ===============
figure                      plan             E, measured
==========================  ===============  ===============
synthesized cells           about 41,800     40,711
standard-cell area          about 661,000    618,847 um2
placed cells                about 52,000     50,275 (run 83)
core                        about 2,280 x    2,244.96 x
                            1,140 um         1,122.66 um
==========================  ===============  ===============

The outline follows from these figures before any floorplan: (618,847 + 691,766) / 0.52 =
2,520,409 um2, at 2:1 about 2,245.2 x 1,122.6 um, snapped to 4,677 sites and 297 rows, a core of
2,244.96 x 1,122.66 um and, with A's margins, a die of 2,265.12 x 1,145.34 um (2,594,332.5 um2,
1.98:1). The floorplan reads the same netlist as 619,022 um2 of cells from the LEF outlines; the
core is sized from synthesis's figure. ``flow/level_e.tcl`` gives the core in sites and rows, and
the floorplan check fails a core of other sites or rows and a die over 2,594,333 um2
(``make e-check-floorplan-level-test``: a die one row taller and a scan port on Metal3 both fail).

Floorplan and lanes (runs 79)
-----------------------------

With A's floorplan script on E's outline the macros stand as the specification's table gives
(E, Size and outline). The first placement put lane 0 under ``cal_curve`` and lane 1 below it, one
above the other in the east centre, at 57.7% after scan and spares and +0.590 ns of setup at the
slow corner with scan flops, clock gates, 5% derates and 200 ps. Global route ended without
overflow, its tightest area at 99% beside the reference generator (792 to 821 um, 374 to 403 um).
The path classes on the global routes of the final layout (``scripts/path_classes.tcl``) show no
failing and no near endpoint: the reads of ``cal_curve`` +0.739 ns, ``cal_carrier`` +0.721 ns,
``unwrap_state`` +0.750 ns, the sums' reads +0.551 to +0.777 ns, and the lanes' worst path +0.629
ns (``gen_lane[1].u_lane.gradient``). So the stacked arrangement and ``unwrap_state``'s place on
the east edge were kept. No other arrangement was laid out.

The tree took most of the runs. Each line below is one layout to the routed database, measured by
``make e-clock-tree`` at the slow corner on extracted wires (limits 1.8 ns, 0.272 ns and 1,120
buffers and inverters in both trees). The runs with early SRAM pins use D's mechanism.

=====================================================  ==========  ======  =======  ==================
settings                                               insertion   spread  buffers  result
=====================================================  ==========  ======  =======  ==================
A's rules                                              -           -       -        tree step stopped:
                                                                                    ``sums_i1`` A_CLK
                                                                                    +0.162 ns late
early SRAM pins, need from the reads                   -           -       -        global route: pin
                                                                                    out of its window
early pins, need at least 0                            1.834       0.292   1,109    both missed
same, two trunk buffers                                1.914       0.291   1,109    worse
same, no balance at the tree step                      -           -       -        overflow, 1 edge
early pins, late branches unpadded at global route     1.832       0.297   1,103    both missed
early pins and tighter aims                            -           -       -        pin out of window
A's SRAM rule, aims 0.10 / 0.08 ns                     1.773       0.348   1,093    spread missed
same, balance step 0.10 ns                             1.790       0.236   1,150    buffers over
same, balance step 0.11 ns                             1.773       0.258   1,135    buffers over
same, balance step 0.12 ns                             1.771       0.260   1,122    buffers over by 2
same, balance step 0.125 ns (E)                        1.773       0.259   1,118    all met
same, balance step 0.13 ns                             1.753       0.344   1,109    spread missed
same, balance step 0.14 ns                             -           -       -        overflow, 1 edge
=====================================================  ==========  ======  =======  ==================

The cause of the first stop was a delay buffer of the branch balance above ``sums_i1``'s leaf,
which carried registers that were early while the macro's capture registers sat on another branch.
A's transition aims also left the gated branches at about 1.83 ns. Tighter aims at the leaves and
above take about 0.06 ns off each path, so no SRAM pin needs an early driver, and the balance step
sets the spread against the buffer count. The step is a narrow choice: 0.13 ns gives 0.344 ns of
spread, and two settings overflowed one gcell edge at global route, so a change of E's netlist or
floorplan should be judged at global route and with the tree report again. The scratch settings of
these runs were not committed; the code that they tried (early pins with a floor on the need,
taking pads out at global route, skipping the tree step's balance) was taken out again.

The final tree: ``clk_core`` 5,907 sinks, 1,089 buffers and inverters, 90 clock gates, 7 to 10
cells from the port to a sink, insertion 1.773 ns, registers' spread 0.259 ns, largest transition
at a sink 0.176 ns; ``clk_ring`` 163 sinks, 29 buffers and inverters, spread 0.035 ns.

Paths by stage, slow corner, flow's figures:

============  ======  ========  =======  ======  ========
stage         cells   area um2  setup    hold    overflow
============  ======  ========  =======  ======  ========
placed        47,923  762,057   +0.590   -0.725  -
tree          49,457  793,029   +0.666   +0.080  -
global route  50,275  798,606   +0.551   +0.082  0
routed        50,275  798,606   +0.576   +0.055  0, 0 DRC
============  ======  ========  =======  ======  ========

No ECO stage was needed.

Cases (run 80)
--------------

``model/make_cases.py --lanes 2`` writes the twelve scenarios as ``lanes2_*``; with one lane it
writes the locked cases byte for byte (compared file by file with ``--out``). In the four-state
simulator on E's RTL all twelve ended BENCH PASS, with ``FIGURE frame_latency_cycles 4840`` and
``FIGURE frame_interval_cycles 36``; so did ``backpressure_hold`` and the locked ``backpressure``
on B1's RTL, and the same runs in the simulator's Verilator interface. The two-lane cases fail on
B1's one-lane RTL (the ``ID`` read expects lane count 2), and the one-lane workload fails on E's.

A probe beside the bench (not committed) counted the frame port in the held stretch: in
``lanes2_backpressure`` 231 busy cycles with 225 reads and 6 unwrap writes (channels 125 to 127 of
the new ramp, 0 to 2 of the next), and in each hold of ``backpressure_hold`` 229 cycles with 225
reads and 4 writes. Every one of these writes waited exactly 3 cycles, the forced limit, and none
longer. The seventh write that the review expected (channel 3) lands after the reads end. A scratch
copy of the RTL without the forced write failed these runs and also ``lanes2_workload``, so the
bench sees a starved write, though not only through this pattern. The tightest read-after-write
margin of every ramp is elsewhere: the last write at about ``B + 4,693`` against the first read at
``B + D - 16 = B + 4,696``.

Sign-off (runs 81 to 83)
------------------------

Run 81 (``--only lock,design,bench,coverage,mutants,gatesim``) failed its lock check: the case
notes ``tests/cases/README.rst``, a locked file, had been extended for the new cases. They were
restored as locked, and the notes of the new cases moved to ``tests/README.rst``. Its other checks
passed: bench 12 of 12, coverage, gate-level runs 24 of 24 and mutants.

Run 82, the whole sign-off, passed 29 checks and failed only ``record``, since ``runs/signoff.csv``
had no row of E. Run 83 is the same with ``--record`` (599 s)::

    SIGNOFF PASS frdemod_e: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  ===================  ===================
figure                          B1 (run 42)          E (run 83)
==============================  ===================  ===================
setup slack, ``func``           +0.655               +0.556
hold slack, worst               +0.042               +0.049
worst transition                0.762 ns             0.648 ns
power, streaming window         71.0 mW (est.)       75.0 mW (est.)
static drop                     0.089%               0.127%
placed cells                    38,784               50,275
synthesized cells               30,904               40,703
die area                        2,410,611.8 um2      2,594,332.5 um2
utilization                     57%                  59.1%
coverage, lines and branches    99.9%, 99.0%         99.9%, 99.3%
mutants                         29/30, 19/20         29/30, 19/20
last frame after the boundary   9,428 cycles         4,840 cycles
cycles a frame                  72                   36
==============================  ===================  ===================

Own checks (runs 84 to 87, 90)
------------------------------

Run 84, ``make workload-power-e`` over the two-lane workload's streaming window (26,692 core
cycles from 787,530.456 ns): standard cells 34.88 mW, registers 15.30, clock network 8.68 and
combinational cells 10.89 mW, macros 33.14 mW (est.). The two lanes draw 1.34 and 1.33 mW of it,
7.7%. Run 90 is the same estimate on B1's routed layout over its one-lane workload (49,712 cycles
of 9,216-cycle ramps): 31.20 mW, registers 14.73, clock network 7.09, combinational 9.38 mW, as
run 34 gave for A and B, with its one lane at 1.44 mW, 4.6%. The unit tables give each lane's gated
registers a clock in 69.1% of the window's cycles in E and 74.2% in B1.

Run 85, ``make shift-power-e``: 17.51 mW (est.) at 25 MHz, registers 8.79, clock network 3.12,
combinational 4.98, SRAM 0.62 mW (est.), 0.00 SRAM accesses a shift cycle, drop 0.355 mV.

Run 86, the kit's extra DRC rules on E's GDS (sha256 1c0c29db..., from the DEF 3cd7f96e...), from
a local copy of the configuration with ``extra_rules`` set (``--only drc``), found nothing in
4,685 s while the other runs of this record shared the machine::

    PASS  drc          3 of 3 items passed, 4685 s

The macros are black boxes there, as in every DRC run, and density was not checked.

Run 87, ``make signoff-e`` on commit b5b22e1: E's whole sign-off again, ``SIGNOFF PASS
frdemod_e: 30 passed`` with its record check against run 83, and all 17 lines of its summary
PASS:

* scan shift with its self-test; hold share 2.33% (1,395 hold cells, 18,619 um2, limit 8%) with
  its test; the reset check with its test;
* the clock-gating report, worst setup +1.093 ns (``u_frame.u_port_gate``) and hold +0.298 ns at
  the fast corner, with its test;
* the floorplan of the routed layout (core of 4,677 sites by 297 rows, die at most 2,594,333 um2)
  and the floorplan's negative test;
* spares: 988 spare cells in 76 clusters (1.52% of the standard-cell area) and 304 spare ties
  (0.28%), the farthest logic cell 212.6 um from a spare of each kind, with the test;
* the tree (``e-clock-tree`` with the 0.272 ns spread limit);
* the enable pins, the worst hold from ``scan_en`` to an SRAM enable +0.745 ns
  (``frame_buffer``'s ``A_MEN`` at the fast corner), and the SRAM enables held low in shift and
  followed at capture on E's routed netlist, with both self-tests.
