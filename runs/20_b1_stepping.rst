B1, the metal-only revision of B
================================

B1 holds the 12 SRAM enables low while ``scan_en`` is high. It is built by ``make b1`` on the
routed B database of release 1.2 and uses only spare cells that B already holds (specification,
B1 stepping). The whole change takes about 30 s.

The change
----------

``eco/b1_connect.tcl`` finds the pins, clusters and taps by query, checks that every spare it
takes is still tied and unloaded, and rewires them. ``eco/b1_splice.py`` then cuts each enable at
its pin. In a scratch session (``eco/b1_route.tcl``) every other net is turned into fixed special
wiring, so the router can neither move nor rip it up, and only the 60 changed nets are routed on
Metal1 to Metal3. The new wires are spliced into B's DEF, and every line outside the changed nets
stays as B has it. The splice fails on any new shape above Metal3, on any change to a wire or via
from Via3 up, and on any net that changed without being on the plan.

Three routing attempts decided the method:

* With every changed net left to the router, it took each cut enable that had reached Metal4 for
  a dangling wire and drew the whole net again on Metal2 and Metal3, dropping its Metal4.
* With Metal4 and Metal5 open to the router, it kept the wires but joined one new branch through
  a new Via3 onto an old Metal4 segment.
* The kept wires of each cut enable are therefore held fixed, and the router starts from a port at
  the cut end, with the driver taken off the net for the session. The tapped ``scan_en`` nets keep
  their wires as routed nets, and the router adds only the branch, so a tap is taken only on a net
  that stays below Via3.

Two pins were hemmed in by the via that ended the cut run 0.5 um and 0.9 um from the pin
(``unwrap_state`` and ``frame_buffer``). The cut now takes that via too and ends on the Metal3
above it wherever the via lies within 2 um of the pin. That applied to 3 of the 12 enables. 35
routing elements were removed, and 971 were added on 24 new and 36 changed nets. The router's 12
remaining markers are the Via1 cuts on the drivers taken off their nets for the session. Sign-off's
routing, DRC and LVS checks judge the spliced result (run 37).

The taps, at the slow corner with the router's extraction:

==============  ==========  ============  ========  =================  ================
cluster         net         loads before  wire, um  transition before  after (loads)
==============  ==========  ============  ========  =================  ================
cal_carrier     net1113     6             38.4      0.252              0.328 (7)
cal_curve       net1229     6             14.3      0.268              0.312 (7)
frame_buffer    net1682     7             23.6      0.240              0.294 (8)
sums_i1         net4117     6             20.4      0.264              0.311 (7)
sums_i2         net989      7             21.1      0.267              0.323 (8)
sums_q1         net1626     7             5.0       0.277              0.316 (8)
sums_q2         net1003     2             49.5      0.115              0.214 (3)
unwrap_state    net1273     7             7.6       0.279              0.312 (8)
==============  ==========  ============  ========  =================  ================

Rebuilding B and B1 gave byte-identical DEFs. The GDS layers of the rebuilt B equal the committed
digests of release 1.2's B.

B against B1
------------

=========================================  ============================  ============================
figure                                     B (release 1.2)               B1
=========================================  ============================  ============================
masks that differ from B                   -                             Metal1, Via1, Metal2, Via2,
                                                                         Metal3 (drawing)
masks equal to B                           -                             28 of 33 GDS layers
cells added, removed, moved, resized       -                             0, 0, 0, 0 (run 37)
worst ``func`` setup at an enable, slow    +3.969 (``sums_q1`` B_MEN)    +3.810
worst ``func`` hold at an enable, fast     +0.153 (``frame_buffer``)     +0.198
``scan_en`` to enable, ``shift``, slow     no path                       setup +20.531 or more
``scan_en`` to enable hold, fast           no path                       +0.113 (``frame_buffer``)
``shift`` power, 25 MHz, Liberty           17.51 mW (est.)               14.11 mW (est.)
SRAM port accesses a shift cycle           3.54                          0.00
supply current in ``shift``                14.6 mA (est.)                11.8 mA (est.)
extra DRC rules                            clean (run 33)                clean (run 38)
=========================================  ============================  ============================

The slacks come from ``make enable-pins`` (``scripts/enable_pins.tcl``) on both layouts with the
router's extraction, one corner a session. In ``shift``, B1's enables are constant under the
mode's ``scan_en`` constant. The report therefore times the path from ``scan_en`` with the port
free on the tester's 30% budget, against the enables' hold need of 0.26 to 0.41 ns, which the
slack includes.

The ``shift`` power comes from ``make shift-power`` (run 39) on both layouts with the same random
pattern (seed 1, 717 cycles), the typical corner and each layout's own parasitics. The 3.40 mW
drop (19%) is the macros' access power, 4.00 against 0.62 mW. The pessimistic column of the
estimate adds a fixed write-through power to every macro in every cycle whether it is accessed or
not, so it gives 39.51 and 36.11 mW and does not measure the change. The worst static drop in
``shift`` is 0.354 mV on ``VDD`` in both, at a standard cell on the east edge, away from the
macros.

Run 37
------

``signoff run signoff/frdemod_b1.toml`` on the working tree's B1 build at commit e7d6bc2, whose
routing rules are the final ones (its DEF was not kept for a byte comparison with later builds),
passed 30 checks, among them ``frozen`` (14 items), ``equiv``,
``rtl`` (compared with ``scan_en`` and ``scan_mode`` at 0), ``gatesim``, ``slack``,
``electrical``, ``drc`` and ``lvs``. Only ``record`` failed, because ``runs/signoff.csv`` had no
row for ``frdemod_b1`` yet. Its worst setup slack was +0.655 ns and its worst hold +0.042 ns,
both B's. The mutants of the new term were drawn as 8 (``~scan_en`` stuck at 1), 17, 18 and 19.
18 (the term inverted) was caught by the bench. 8 and 19 (the wrapper without the term) were set
aside by rule as scan-mode-only changes and are listed in ``signoff/pending``, because the locked
bench never raises ``scan_en``. The project's RTL check of the SRAM enables fails on that form,
which is the frozen RTL.

Run 38
------

The kit's extra DRC rules on B1's GDS ran from a local copy of the configuration with
``extra_rules`` set (``signoff run ... --only drc``), as run 33 did for B. They found nothing, in
10,538 s while other runs shared the machine::

    PASS  drc          3 of 3 items passed, 10538 s

The macros are black boxes there, as in every DRC run, and density was not checked.

Run 40, sign-off's power over the streaming window
--------------------------------------------------

Each configuration's ``[power]`` window is now the workload's stimulus phase, from 787,530.456 to
1,132,730.584 ns (49,712 core cycles), the window of ``make workload-power``. The bench prints no
figure for these times, so they are given as numbers. On release 1.2's layouts
(``--only power,ir``, 7 and 8 minutes) sign-off then reads 71.00 mW (est.) for A and B, with
37.67 mW in the standard cells and a static drop of 0.089% (1.07 mV on ``VDD``). Over the whole
workload it read 24.22 mW (est.) and 0.086%.

The register-power gap was traced to the power tool that sign-off runs. A flip-flop's clock pin
has several internal-power tables, each for one state, and one with no condition. In Liberty the
unconditioned table is the fallback for states that no other table covers. The own estimate reads
it that way, but the power tool adds it to the matching table in every state. One idle flip-flop
reads 3.12 uW in the own estimate and 6.29 uW in the power tool, and by hand the tables give
3.12 for the matching entry and 6.29 for both. With the unconditioned tables taken out of a copy
of the Liberty, the two tools agree on the registers (5.416 and 5.414 mW). A transistor-level
simulation of an idle ``sg13g2_sdfrbpq_1`` (no wiring parasitics) gives 19.9 fJ a cycle, against
21.5 fJ for one table and 43 fJ for two. The own estimate therefore stands, and ``make
workload-power`` now first checks that an idle flip-flop's clock-pin power equals the table whose
condition holds (``make workload-power-clock-test``, which fails on a Liberty copy that counts
both).

The streaming-window saving of release 1.2 against 1.1 in the standard cells:

=========================  ============  ============  =========================
estimate                   release 1.1   release 1.2   saving
=========================  ============  ============  =========================
own (``workload-power``)   44.02 mW      31.20 mW      -12.82 mW, -29.1%
sign-off, windowed         55.63 mW      37.67 mW      -17.97 mW, -32.3%
=========================  ============  ============  =========================

Release 1.1's layouts were rebuilt from commit f4a94e6 (43,031 and 43,035 cells, as released)
for the sign-off figure. Sign-off's registers read 11.54 mW (1.1) and 6.39 mW (1.2) above the own
estimate from the double count, so its percentage overstates the saving. The own estimate of 1.1
is run 25's and was not run again.

Runs 41 and 42, the record
--------------------------

Run 41 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 9cb64e9. It built
A, B and B1 and their views, and was stopped during A's DRC, about 35 minutes in, because three
steppings in a row would not have left time for the release run. Nothing failed before it
stopped.

Run 42 took the record in the working tree at commit 176c0da instead, whose A, B and B1 DEFs
equal the clean builds byte for byte. B1 had a whole sign-off with ``--record`` (about 17
minutes), A and B ``--only power,ir`` with ``--record``, which renewed only their power figure
(71.00 and 71.00 mW (est.) over the streaming window). ``runs/signoff.csv`` was written by these
runs::

    SIGNOFF PASS frdemod_b1: 30 passed; not applicable: rebuilt, levels, faults, record

B1's figures equal B's except the ``shift`` setup slack, +23.792 ns against +22.448 ns, since the
path that bound B in ``shift`` ended at an SRAM enable, which B1 holds constant there. The
``frozen`` check found 0 changes in the base layers, clock tree, ports, pins, pin order, outline
and every layer from Via3 up, with 0 cells added, removed, moved or resized and 60 nets rerouted.

B1's own checks ran in the working tree beside it and passed: the scan shift flush and its
self-test, the hold share and its self-test, the four-state reset check and its self-test, the
clock-gating report on run 37's parasitics, the floorplan check against B, the spare check with
the plan's 24 cells in use and its self-test, ``b1-base-check`` and its test, ``b1-masks`` and
``enable-pins``. The SRAM enable checks (``--sram-held`` and its self-test on B1's netlist,
``--sram-open`` on B's, ``check-men-rtl`` and its test) passed on the same B1 netlist during
their development.
