frdemod integration notes
=========================

``frdemod`` is delivered as a hard block of 2,184.00 x 1,103.76 um in IHP SG13G2, with its eight
SRAM macros inside, as C, a compact derivative of 2,046.24 x 997.92 um, and as D, a 172.8 MHz
speed grade in B1's socket. The top places it as one instance, joins its supply straps from TopMetal2,
clocks it from the channelizer and the register ring, and connects its frame port to the
packetizer. Ports and registers are given in the interface reference, and the schedule and the
physical plan in the specification.

Steppings
---------

Three steppings share the outline, the pins and the clock tree. A is the layout that the flow builds
from the RTL. B is a timing ECO on A's routed database for a hold uncertainty of 60 ps and a maximum
transition of 0.8 ns. It resizes four cells, adds one and moves two, and keeps every spare cell
where A put it. B1 is a metal-only revision of B under B's limits. It holds the 12 SRAM enables low
while ``scan_en`` is high, with 24 spare cells of the eight clusters at the macros' pin edges, and
it lets the ring node leave a request to the core where only the ring edge before the raise saw a
core reset (interface reference, First cycles after a reset), with three spare cells of the cluster
nearest the ring node. It changes only Metal1, Via1, Metal2, Via2 and Metal3 (masks compared layer
by layer with ``make b1-masks``). B1 is the stepping for tape-out, and release 1.8 delivers it with
the ring node's change. A and B are release 1.2's, rebuilt byte for byte, and do not carry that
change. The figures below come from runs 32 (A and B) and 42 (B1), and the run records in ``runs/``
name every other source. C, D and E, described in the next sections, are laid out from B1's RTL
before the ring node's change and take it on their routed layouts in the same way.

C, the compact derivative
-------------------------

C is a separate block of 2,046.24 x 997.92 um (2,041,984 um2), 15.3% smaller than A's die. It is
B1's design with one lane, laid out anew by the whole flow and then given the ring node's change,
and it keeps B's limits, B1's ports, logic and modes, and the SRAM enables held low in shift. The
top that takes C in place of B1 changes the following:

* the outline, and with it the instance's site, the channel around it and the top's grid over it;
* the pin positions on every edge, and the south ports, which now alternate between Metal2 and
  Metal4, with the north port ``ramp_strobe`` on Metal4;
* the supply straps, which keep their width and pitch but start at other x positions;
* the views, which are C's own under ``build/views_c/`` (``make views-c``), with the constraint
  files ``frdemod_c_func.sdc`` and ``frdemod_c_shift.sdc`` beside A's and B's that they source;
* the clock latencies and port-register arrivals, which the top takes from C's timing models and
  ``make port-clocks-c`` instead of B1's.

Signal pins lie on the die edge, at least 2 um apart on each layer. Positions are the pins'
centres in um from the die's south-west corner.

=======  =========  ===================  =====  ==============================================
edge     layer      span                 ports  names
=======  =========  ===================  =====  ==============================================
west     Metal3     y 472.08 to 526.68   26     ``clk_core``, ``rst_core_n``, ``smp_*``
north    Metal4     x 921.12             1      ``ramp_strobe``
east     Metal3     y 224.28 to 379.68   41     ``frm_*``
south    Metal2     x 1,547.52 to        21     ``clk_ring``, ring and scan ports, alternating
                    1,607.52                    with Metal4
south    Metal4     x 1,547.52 to        21     ring and scan ports
                    1,607.52
=======  =========  ===================  =====  ==============================================

The supply pins are C's TopMetal1 straps, 4 um wide and 100 um apart for each net, running north
to south from y = 11.12 to 986.80 um: ``VSS`` from x = 58.08 um and ``VDD`` from x = 108.08 um
(left edges), with short TopMetal1 pieces of both nets in the west band. The abstract blocks
Metal1 to TopMetal1 over the whole block, as for the other steppings. The figures of C come from
run 47, and C's run record compares it with B1.

D, the 172.8 MHz speed grade
----------------------------

D is B1's design with ``clk_core`` at 5.787 ns (172.8 MHz), laid out anew by the whole flow in
A's outline with B1's pins and then given the ring node's change. It keeps B1's 110 ports with their names, layers, pin shapes and
places, the pin order, the outline, the supply straps' places, the nine scan chains, the modes,
and the cycle behaviour at every port; sign-off holds its ports, pins, pin order and outline to
B1's routed layout. ``clk_ring`` stays at 20 MHz and scan shift at 25 MHz, and the port budgets
keep their nanoseconds: samples 2.5 ns, strobe 3.8 ns and the frame port 3.5 ns in and out, now
against a 5.787 ns period. A top that takes D in place of B1 changes the following:

* the timing views, which are D's own under ``build/views_d/`` (``make views-d``), with the
  constraint files ``frdemod_d_func.sdc`` (generated from B1's, flat, with the period changed) and
  ``frdemod_d_shift.sdc`` (B1's);
* the clock latencies and port-register arrivals, which the top takes from D's timing models and
  ``make port-clocks-d``; the port registers keep their balance, and only the 12 SRAM clock pins
  inside the block come early;
* the supply current and the static drop, which rise with the clock:

=========================================  ===================  ===================
figure, streaming window, typical corner   B1 (run 42)          D (run 55)
=========================================  ===================  ===================
``clk_core``                               6.944 ns             5.787 ns
power, sign-off                            71.0 mW (est.)       85.4 mW (est.)
of which the SRAM macros                   33.3 mW (est.)       40.0 mW (est.)
supply current at 1.2 V                    59.2 mA (est.)       71.2 mA (est.)
static drop, worst point                   1.07 mV, 0.089%      1.45 mV, 0.121%
standard cells, own estimate               31.20 mW (run 34)    37.68 mW (run 57)
=========================================  ===================  ===================

D draws about a fifth more current than B1 and drops about a third more. A top that shares its
own drop budget among several demodulators sized for B1 must allow for D's current in each.

The kit's SRAM datasheet gives a one-cycle access of 5.32 ns at the slow corner and a minimum
pulse width of 0.4 ns, but no cycle time, so the macros' cycle at 5.787 ns rests on those figures;
the block meets setup at 5.787 ns with each SRAM clock pin launched 0.39 to 0.54 ns before its
capture registers (specification, D, the 172.8 MHz speed grade). D's figures come from runs 55
and 57 (``runs/25_d_speed_grade.rst``).

E, the two-lane derivative
--------------------------

E is B1's design with two refinement lanes, a new block for a chip whose ramps run down to 4,608
cycles (31.25 kHz), laid out anew and then given the ring node's change. Its outline is a locked
goal of its limits. Its ports, their names, the nine scan chains, the modes and the pin sides are
B1's: samples, ``clk_core`` and ``rst_core_n`` on the west edge on Metal3, the strobe on the north
edge, the frame port on the east edge on Metal3, and the ring, ``clk_ring``, ``rst_ring_n`` and scan
ports on the south edge on Metal2. The pins' places along their edges follow E's own macro places,
so its LEF (``make views-e``, under ``build/views_e/``) and its pin list are new for the top. The
frame offset is 4,712 cycles instead of 9,300, and the last frame of a ramp leaves 4,840 cycles
after the boundary; the ``ID`` register reads lane count 2.

==========================================  ===================  ===================
figure                                      B1 (run 42)          E (run 83)
==========================================  ===================  ===================
die                                         2,184.00 x           2,265.12 x
                                            1,103.76 um          1,145.34 um
core                                        2,163.84 x           2,244.96 x
                                            1,081.08 um          1,122.66 um
power, sign-off, streaming window           71.0 mW (est.)       75.0 mW (est.)
of which the SRAM macros                    33.3 mW (est.)       33.1 mW (est.)
supply current at 1.2 V                     59.2 mA (est.)       62.5 mA (est.)
static drop, worst point                    1.07 mV, 0.089%      1.52 mV, 0.127%
standard cells, own estimate                31.20 mW (run 34)    34.88 mW (run 84)
``shift`` power at 25 MHz                   14.1 mW (est.)       17.5 mW (est.)
==========================================  ===================  ===================

E's streaming window is that of its two-lane workload, 26,692 core cycles of 4,608-cycle ramps,
against B1's 49,712 of 9,216-cycle ramps. The supply straps follow the block's rule on E's wider
die, TopMetal1 straps 4 um wide and 100 um apart for each net.

Views
-----

``make views`` builds A's views from its routed database and reads each one back, and ``make
views-b`` and ``make views-b1`` do the same for B and B1 under ``build/views_b/`` and
``build/views_b1/``. ``make signoff`` builds all three as part of the whole run. Each view also
has a target of its own.

===========  ==================  =========================================  ===============================
view         target              file under ``build/views/``                content
===========  ==================  =========================================  ===============================
layout       ``views-gds``       ``gds/frdemod.gds``                        the block with the kit's cells
                                                                            and SRAM layouts merged
abstract     ``views-lef``       ``lef/frdemod.lef``                        pins, supply pins, antenna
                                                                            data, obstructions
timing       ``views-liberty``   ``lib/frdemod_{slow,typ,fast}.lib``        one model a corner, each
                                                                            written in a session of its own
parasitics   ``views-spef``      ``spef/frdemod_{slow,typ,fast}.spef``      extracted at each corner as
                                                                            sign-off extracts
netlist      ``views-netlist``   ``verilog/frdemod.v``                      the routed netlist, scan
                                                                            chains included
constraints  ``views-sdc``       ``sdc/frdemod_func.sdc``,                  the block's modes as signed
                                 ``sdc/frdemod_shift.sdc``                  off
standalone   ``views-``          ``sdc/frdemod_*_*.standalone.sdc``         each mode and corner, for the
constraints  ``standalone``                                                 top, sourcing nothing
===========  ==================  =========================================  ===============================

B's constraints, ``frdemod_b_func.sdc`` and ``frdemod_b_shift.sdc``, source A's files from their
own folder and then set the hold uncertainty and the transition limit, so B's ``sdc/`` folder
holds all four files. A's files source the sign-off command's ``sdc.tcl`` for the budgets that
count from the mean clock arrival, so the top reads the standalone files below instead.

The timing models come from the ``func`` constraints without their ``set_driving_cell`` lines,
so each arc starts at the pin and the top applies its own drivers. The models carry the block's
clock insertion delay in their arcs. In run 32 the sessions that write them read a hold miss at
the input ports of up to 0.000 ns (A) and 0.020 ns (B), at the fast corner, with an ideal edge
and no input delay, so the top must drive the inputs through a cell like ``sg13g2_buf_4``, as the
specification's budgets assume, or give them that much minimum input delay.

Constraints for the top
-----------------------

The top reads the standalone constraint files, not the committed ones. ``make views`` writes
one for each mode and corner under ``sdc/``, named ``frdemod_MODE_CORNER.standalone.sdc`` for A
and ``frdemod_b_MODE_CORNER.standalone.sdc`` for B, with MODE ``func`` or ``shift`` and CORNER
``slow``, ``typ`` or ``fast``. Each holds the clocks, propagated once the tree is built, their
uncertainty, the case analysis, the derates, the transition limit, the port drivers and loads and
every exception of the committed files. It sources nothing and names its units (ns, pF).

The committed files count each port budget from the register nearest the mean clock arrival of
its clock, which the sign-off helper finds in the session that reads them. A standalone file has
that choice resolved: every input and output delay keeps its value and names the register's
clock pin as ``-reference_pin``, and the file lists these registers in its first lines. The
register differs from corner to corner, because the tree's spread does, so one file serves one
corner. The files are written by OpenROAD from the final DEF and the view's SPEF, one corner a
session, as sign-off times. The view's SPEF is extracted the way sign-off extracts, so the
registers are the ones that sign-off's timing used.

``make check-standalone``, which ``make check-views`` runs, times the view's netlist with the
SPEF of each corner in two sessions for each mode and corner: one reads the committed files with
the tree marked as built, as sign-off does, and one reads the standalone file alone. It compares
the worst setup and hold slack, the worst slack of each path group and of each port group, the
worst transition slack with its limit, and the reference pins, and fails on a slack more than
1 ps apart, on a figure that only one session gives or on another reference pin.
``make check-standalone-test`` requires two faulty files to fail, one with the ``frm_ready``
budget 10 ps later and one without the hold cut from the reset ports. The figures of the release
are in the results page (``results.rst``) and the derivatives page (``derivatives.rst``).

Physical
--------

Signal pins lie on the die edge, at least 2 um apart, on Metal3 on the west and east edges and on
Metal2 on the north and south edges. The edges follow the data flow: samples, ``clk_core`` and
``rst_core_n`` on the west, ``ramp_strobe`` on the north, frames on the east, and the ring, its
clock and reset and the scan ports on the south. B keeps every pin, its shape and its order.

The abstract blocks Metal1 to TopMetal1 over the whole block, so the top routes over it only on
TopMetal2. The supply pins are the block's TopMetal1 straps, 4 um wide and 100 um apart for each
net, running north to south (``VDD`` from x = 22.44 um, ``VSS`` from x = 33.08 um). The top joins
them with TopMetal2 straps and vias. The block's own static drop, measured from these straps with
the workload's power, is 0.086% of the supply in both steppings (run 32), so nearly all of the
3% budget is left to the top, whose drop adds to it.

The abstract carries antenna data for every signal pin. The kit's main DRC rules, LVS and the
antenna check are clean on both steppings (run 32), and the kit's extra rules on B (run 33). The
SRAMs are black boxes to the block's DRC and LVS.

Spare cells
-----------

The block carries clusters of spare cells for a metal-only fix (specification, Spare cells).
Their instance names begin with ``spare_``, and their inputs hang on tie cells named
``spare_*_tie_*``. The logic spares and the ties are marked so that repair leaves them alone, and
the top's optimization must leave them alone too. The spare flip-flops are sinks of the block's
clock trees with their data input tied, so they start and end no timed path.
A fix that takes spares is an ECO of the block: it rewires metal in the block's database, and
the block's views are written again.

Fill and density
----------------

The block is delivered without fill, and the top fills the whole chip, the block included, on
every layer from Activ to TopMetal2, and judges density over the chip. The kit's density rules are
global over the chip or over windows of 800 x 800 um that cross the block's edge, and neither fill
tried on the block closes them there (run 13, ``runs/10_fill_density.rst``). The router's fill
(``flow/fill.tcl``, not part of ``make``) left Metal1 to Metal4 under the global minimum of 35%, and
the kit's filler script, which fills only inside a seal ring and alone draws Activ and GatPoly
fill, left Activ at 32% and Metal1 to Metal5 at 24 to 28%. The top's fill must therefore be denser
than either, and must keep out of the SRAMs or be checked against their layout. TopMetal2 is the
top's layer as well.

The block's extracted parasitics and views hold no fill, and the sign-off command's extraction
ignores fill even where the DEF has it, so the top must extract the block with its fill. On
release 1.0's A the trial fills cost 12 to 31 ps of setup and 6 to 12 ps of hold, because the
clock to the input registers slows more than the mean arrival that the input budgets count from.
Release 1.2's setup slack of +0.655 ns covers the first, and its hold slack of +0.062 ns (A) and
+0.042 ns (B) covers the second with about 30 ps to spare for B. Neither release 1.2 stepping
was measured with fill.

Power
-----

In ``func`` the sign-off workload draws 24.2 mW (est.) at the typical corner, 20.2 mA (est.)
from the 1.2 V supply (run 32, both steppings). The workload streams samples in only 30% of its
cycles and spends the rest on reset and the register setup, in which the clock gates keep most
registers still, so this is an average and not the streaming power. While samples stream, the
project's own estimate gives 31.2 mW in the standard cells of either stepping and 64.5 mW (est.)
with the macros (run 34, ``runs/19_release_1_2.rst``). Figures marked (est.) rest on the kit's
SRAM Liberty or its datasheets. The power tool counts a macro's accesses only in part, because it
treats the macro's enables as independent signals. For the supply, a pessimistic figure adds to
each macro the largest access energy that the kit states for it (the write-through at the fast
corner) on every port in every cycle at 144 MHz, plus 25% (run 12, on release 1.0's layout, and
not taken again).

========================  ====================  ====================  =====================
part                      workload, run 32      sample window, run    pessimistic, run 12
                                                34 (own estimate)     (release 1.0)
========================  ====================  ====================  =====================
registers                 12.4 mW               14.7 mW               23.9 mW
clock network             5.5 mW                7.1 mW                10.2 mW
combinational logic       3.0 mW                9.4 mW                2.9 mW
SRAM macros               3.3 mW (est.)         33.3 mW (est.)        125.3 mW (est.)
total                     24.2 mW (est.)        64.5 mW (est.)        162.3 mW (est.)
supply current            20.2 mA (est.)        53.8 mA (est.)        135.3 mA (est.)
========================  ====================  ====================  =====================

The pessimistic figure gives each of the four sum SRAMs 17 mW (est.), ``cal_carrier`` and
``cal_curve`` 16.5 mW (est.) each, ``unwrap_state`` 12.5 mW (est.) and ``frame_buffer``
8.5 mW (est.), on top of their share in the workload. Leakage is 0.01 mW.

The static drop from the block's TopMetal1 straps is 1.03 mV on ``VDD`` and 0.59 mV on ``VSS``
with the workload (run 32), 0.086% of the supply or about a thirtieth of the 3% budget. The worst
point on ``VDD`` is at the root of the ``clk_core`` tree. Under the pessimistic figure the drop
was 0.74 mV on release 1.0's layout, the same as with that layout's workload, and the macros'
supply pins saw at most 0.50 mV (est.). The drop inside the macros is not modeled, and the top's
own drop adds to the block's.

In ``shift`` both clocks run at 25 MHz, every flip-flop shifts, every clock gate is open, and
every SRAM enable comes from a scan flip-flop, so the SRAMs are read and written as the chains
shift. With random scan data on every chain, B draws 17.5 mW (est.), 14.6 mA (est.): registers
7.6 mW, clock network 2.4 mW, combinational logic 3.6 mW and SRAM macros 4.0 mW (est.), with 3.5
port accesses a cycle over the twelve ports (run 35, ``make shift-power``). The pessimistic
macro figure at 25 MHz adds 22.0 mW (est.), for 39.5 mW (est.). The router's solver gives
0.35 mV on ``VDD`` for this current, about 0.20 mV (0.017%) in sign-off's terms, under a quarter
of the ``func`` drop (``runs/19_release_1_2.rst``). This is the project's own estimate, because
the sign-off power check runs bench workloads only.

Clocks at the port registers
----------------------------

The clock reaches the registers of each port group after the insertion delay below, measured
from the clock pin by ``make port-clocks`` (A) and ``make port-clocks-b`` (B) on the routed
database of release 1.2, one corner a session, without the port driver that the constraints
assume. Each register's arrival is the midpoint of its early and late arrival, and skew is the
spread over the group. B's figures equal A's. The groups of all registers include the spare
flip-flops. The input group also holds the clock pin of the frame port's clock gate
(``u_frame.u_port_gate``), whose enable ``frm_ready`` reaches, and that pin sets the group's
minimum and most of its skew.

==========  =====================================  ========  ==============  ==============  ==============
clock       registers                              count     slow, mean      typical, mean   fast, mean
                                                             (skew)          (skew)          (skew)
==========  =====================================  ========  ==============  ==============  ==============
clk_core    capturing ``smp_*``, ``ramp_strobe``,  68        1.403 (0.673)   0.913 (0.424)   0.633 (0.277)
            ``frm_ready``
clk_core    launching ``frm_*``                    40        1.338 (0.107)   0.875 (0.067)   0.609 (0.045)
clk_core    all                                    5,007     1.406 (0.259)   0.912 (0.157)   0.628 (0.098)
clk_ring    capturing ``ring_in_*``                10        0.823 (0.004)   0.518 (0.002)   0.348 (0.002)
clk_ring    launching ``ring_out_*``               10        0.823 (0.003)   0.518 (0.002)   0.348 (0.001)
clk_ring    all                                    161       0.822 (0.046)   0.518 (0.027)   0.348 (0.017)
==========  =====================================  ========  ==============  ==============  ==============

In release 1.1 the same means were 2.056, 2.043 and 2.066 ns for ``clk_core`` and 0.405 ns for
``clk_ring`` at the slow corner. The planned tree brings the ``clk_core`` registers about
0.65 ns nearer to the clock pin, and ``clk_ring``, now built in the same way, 0.42 ns later.

Times are in ns. The port budgets of the specification's Timing section count from the mean
arrival and are met with these delays.

Timing margins
--------------

Both steppings are timed in both modes at the slow, typical and fast corners, on parasitics that
the sign-off command extracts from the routed layout (run 32). A is held to a hold uncertainty of
40 ps and a transition limit of 1.2 ns, B to 60 ps and 0.8 ns. Slack and the worst transition
are in ns. The enables of the 75 clock gates are timed like any other path, and the project's
clock-gating report gives their worst setup slack at +1.193 ns (slow) and hold slack at
+0.325 ns (A) and +0.305 ns (B) at the fast corner.

========  =====  =======  =======  =======  ======  ======  ======  ==========
stepping  mode   setup    setup    setup    hold    hold    hold    transition
                 slow     typ      fast     slow    typ     fast    slow
========  =====  =======  =======  =======  ======  ======  ======  ==========
A         func   +0.655   +1.858   +2.359   +0.240  +0.127  +0.062  0.928
A         shift  +22.449  +24.498  +25.674  +0.240  +0.127  +0.062  -
B         func   +0.655   +1.858   +2.359   +0.220  +0.107  +0.042  0.762
B         shift  +22.448  +24.498  +25.674  +0.220  +0.107  +0.042  -
========  =====  =======  =======  =======  ======  ======  ======  ==========

Clocks, modes and resets
------------------------

``clk_core`` (144 MHz) and ``clk_ring`` (20 MHz) are asynchronous. In ``func`` the top holds
``scan_mode`` and ``scan_en`` low. In ``shift`` both are high and both clocks run at 25 MHz.
Each domain's reset is asserted asynchronously and released through a two-flop synchronizer
in the block, so the top needs no reset synchronizer of its own. After a core reset the
registers hold their reset values, demodulation is disabled, and software must program the
block again. The SRAM contents survive it.

Scan
----

Every flip-flop is a scan flip-flop. There are nine chains, each starting at ``scan_in[k]`` and
ending at ``scan_out[k]``. Chains 0 to 7 run on ``clk_core``, chains 3, 5 and 7 with 617 flops
and the others with 616, and chain 8 runs on ``clk_ring`` with 160, in A, B, B1, C and D. E's
chains 0 to 7 hold 727 or 728 flops. A chain holds flops of one clock only, so it needs no
lock-up latch. The block's scan-shift simulation flushes every
chain on each stepping's routed netlist. No test patterns are generated. In A and B every SRAM
enable comes from a scan flip-flop without gating, so shifting can read and write the SRAMs. In
B1 every enable stays low in every shift cycle (checked with random data on every chain), but
each capture cycle passes the scan-loaded enable to the macro, so a macro can still be written
once a pattern. In every stepping the calibration sets, the unwrap state and the sums must be
written again after a scan test. In B1 the path from ``scan_en`` to the enables is timed apart
from the sign-off modes, which hold ``scan_en`` constant: with ``scan_en`` on the tester's 30%
budget its worst hold slack at an enable is +0.113 ns at the fast corner and its setup slack at
least +20.5 ns (run 39, ``make enable-pins``).

Agreements with the neighbours
------------------------------

The packetizer stamps each frame with the timing system's ramp count by its offset from the
boundary. Frame 0 of a ramp closed at boundary ``B`` is presented in cycle ``B + 9,300`` in every
case. At that cycle a frame of the previous ramp that still waits for ``frm_ready`` is withdrawn
and counted as dropped, so the packetizer must take a frame only at an edge at which
``frm_valid`` and ``frm_ready`` are both high, and must not assume that a presented frame stays.

The register-ring master keeps at most one request outstanding on the whole ring and sends its
next packet only after the response has returned. The block's node address is ``0x3C``.

The timing block's strobe counts only on its rise. A rise less than 9,216 cycles after the open
ramp's boundary is ignored and counted in ``EARLY_COUNT``, so the flux ramp must be at least
9,216 core cycles long with one lane.

Open items
----------

* The SRAM figures in the power section rest on the kit's SRAM Liberty and datasheets and are
  estimates. The ``shift`` figure is the project's own estimate, and its drop is scaled from the
  router's solver.
* The drop inside the macros and the current density of the block's grid are not checked.
* The block holds no fill, and the kit's density rules fail on it alone (run 13). B's hold
  margin with the top's fill rests on release 1.0's trial on A.
* Scan test can change the SRAM contents in every stepping, as the Scan section says.
* The block's timing models, like its sign-off, rest on parasitics without fill.

The open items of the design and its checks, with their reasons, are in ``open_items.rst``.
