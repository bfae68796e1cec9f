The held-request reset probe at every core period
=================================================

Runs 61 to 75 change the bench's probe "request held across a one-cycle core reset" so that it
finds a placement at any ``clk_core`` period from 5.0 to 8.0 ns, and measure D's function checks
with it. Runs 66, 67, 69 and 70 used a first version of the change that misplaced the reset in
sign-off's simulator (Verilator), and runs 71 to 75 repeat them with the corrected bench. No RTL, constraint, flow, limit or layout changed. D is still not signed off: that needs
its release run.

The cause
---------

At D's period the bench runs ``clk_core`` at 5.788 ns (the bench rounds each half period to the
picosecond) against ``clk_ring``'s 50 ns. The release 1.5 bench, on D's RTL, printed::

    error: reset probe 'request held across a one-cycle core reset': no core edge gives a ring edge in the refusal window
    error: reset probe 'request held across a one-cycle core reset': the core reset would start before the request
    error: reset probe 'request held across a one-cycle core reset': ID read expected not accepted, seen status 02 register 00 data 46524401

The probe put its reset only on core edges 2 to 4 after the request rises. The refusal comes at
core edge 35 after the reset, and a ring edge must fall between core edges 34 and 35, where a
refusal one core edge early would show. Counted from the request's rise, that window lies
(j + 34) to (j + 35) core periods on for a reset at core edge j. At 5.788 ns, j = 2 to 4 puts it
202.6 to 225.7 ns on, less up to one core period for the phase, and the ring edges fall 200 and
250 ns on: no phase of the two clocks works. With no reset placed, the core answered the request
as accepted, and the two later errors followed. At 6.944 ns the same rule happens to fit.

The change
----------

Commits 2df9d43, 8e301d9 and a0ee89e, in ``tb/frdemod_tb.sv`` alone (79 lines added, 15
removed against release 1.5):

* A function ``held_placement`` tests one placement: the reset is sampled at exactly one core edge
  inside the ring cycle in which the request rises. It is low for half a core period on each side
  of that edge, cut back to 0.5 ns before the next ring edge or after the rise where needed, and
  never nearer than 0.5 ns to its own core edge. So no ring edge samples the reset. The ring node
  also sees no acknowledge that the core may have raised before the reset, since the reset clears
  it before the next ring edge. The refusal window test is the old one, unchanged.
* The probe chooses its placement before it starts. Core edges 2 to 4 come first, as before, then
  the later core edges in the ring cycle, then core edge 1. Where none fits, the probe starts one
  ring cycle later, up to 200 ring cycles (``PROBE_DELAY_LIMIT``).
* A counter of falling ring edges, at which the bench drives the ring, predicts the request's rise
  before the start. After the start, the bench checks that the request rose where it was placed,
  and reports an error otherwise. With no placement within the limit, it reports the old error
  with the limit named. That is a bench error, never a skip.
* The probe prints its placement: the core period, the late start, the core edge, the reset's
  fall and rise, and the start of the refusal window, all counted from the request's rise.
* It reports an error where the reset that it drives is not released one core edge after the
  core edge that it placed (commit a0ee89e, see run 71).

No check, error or assertion was removed or loosened, and no case or plusargs entry was dropped.
The five reset probes stay. No watchdog or wait limit changed. The new start limit of 200 ring
cycles (10 us) covers the worst case of 162 that a model of the placement rule found over every
even-picosecond period from 5.0 to 8.0 ns and every phase of the two clocks. The script that
model came from was a scratch script and was not kept.

Run 63: core_reset at seven core periods
----------------------------------------

``BENCH_SIM_RUNS=core_reset BENCH_SIM_PERIODS="5.0 5.5 5.787 6.25 6.944 7.5 8.0"
BENCH_SIM_RTL=build/d/rtl tools/bench_sim.sh``, on D's RTL in the four-state simulator. Times
are in ps after the request's rise:

==========  ===========  ==========  =========  ===============  ==============  ============
period      bench's      late        core       reset low        refusal window  verdict
            period       start       edge
==========  ===========  ==========  =========  ===============  ==============  ============
5.0 ns      5000 ps      0           6          25283 to 30283   197783          BENCH PASS
5.5 ns      5500 ps      0           3          9033 to 14533    198783          BENCH PASS
5.787 ns    5788 ps      1           9          44737 to 49500   244423          BENCH PASS
6.25 ns     6250 ps      0           6          32158 to 38408   247783          BENCH PASS
6.944 ns    6944 ps      0           2          8759 to 15703    248327          BENCH PASS
7.5 ns      7500 ps      0           6          34033 to 41533   292783          BENCH PASS
8.0 ns      8000 ps      0           3          17783 to 25783   293783          BENCH PASS
==========  ===========  ==========  =========  ===============  ==============  ============

At 5.787 ns the reset's rise is the one cut back, 0.5 ns before the ring edge. At 5.0 and
6.25 ns the two clocks keep one phase for ever (50 ns is 10 and 8 core periods), so only the
later core edges fit there. The same probe at every period from 5.00 to 8.00 ns in steps of
0.01 ns (301 runs, a scratch loop that was not kept) passed 301 of 301. It started late in 16
of them, by 1 to 7 ring cycles, and used core edges 1 to 9. ``make ci`` now runs the seven
periods on A's RTL, whose register file and ring node equal D's. The corrected bench of commit
a0ee89e gave the same seven placements and verdicts.

Run 71: the first version in sign-off's simulator
-------------------------------------------------

In the first version (2df9d43) the try of core edge 1 was written as ``if (held_j == 0 &&
held_placement(...)) held_j = 1;``. Verilator 5.046, as sign-off builds the bench, skipped the
call but still copied its output arguments back, so every reset used core edge 1's timing while
the log named the edge that had been found. Sign-off's own logs of runs 66 and 67 show it. At
6.944 ns the probe printed ``reset at core edge 2 after the request rises, low from 1815 to 8759
ps after it`` and saw the refusal from ring edge 17, where the four-state simulator placed 8759
to 15703 ps and saw ring edge 18. At 5.787 ns it printed core edge 9 with 500 to 4221 ps. At
6.944 ns that placement has no ring edge in the refusal window, so there the probe could not
catch a refusal one core edge early. The release 1.5 bench in Verilator did catch it.

Commit 8e301d9 nests the call under its own test, and commit a0ee89e adds the consistency error.
A scratch bench with the old ``&&`` and the new error fails in Verilator at 6.944 and 5.787 ns
with ``the reset placed for core edge 2 is released at 12231 ps after the request`` (and ``for
core edge 9 ... at 7115 ps``). With the corrected bench, built as sign-off builds it:

* core_reset on D's RTL at the seven periods of run 63 gives the same placements as the
  four-state simulator, and passes at each.
* The scratch RTL of run 65 fails at each of the seven periods on the held probe (at 8.0 ns also
  on the probe "request raised between core edges 3 and 4").
* The twelve runs on ``rtl/`` at 6.944 ns with the release 1.5 bench and with the corrected one
  all pass. Their logs differ only in Verilator's own closing lines (run time, file line of
  ``$finish``) and in the one placement line of ``core_reset``.
* Scratch copies of both benches that print the 22 ports at every change gave 318,611 identical
  lines in ``core_reset`` at 6.944 ns.

Run 64: the twelve bench runs at 6.944 ns, before and after
-----------------------------------------------------------

All twelve runs on ``rtl/`` at 6.944 ns in the four-state simulator, with the bench of release
1.5 (commit 1db6aff) and with the changed one, both seed 1. All 24 ended BENCH PASS. Eleven logs
are identical line by line. The log of ``core_reset`` differs by one added line, the placement
that the new bench prints::

    reset probe 'request held across a one-cycle core reset': core period 6944 ps, started 0 ring cycles late; reset at core edge 2 after the request rises, low from 8759 to 15703 ps after it; refusal window from 248327 ps

That is the placement the old bench chose (core edge 2, half a core period on each side), and the
refusal came from ring edge 18 after the first request byte in both logs. Only ``core_reset``
runs the reset probes (no other log has a probe line). The simulator also dumped ``core_reset``
with each bench (``-vcd``), and a scratch script compared the value changes of the 22 signals
that the bench connects to the design's ports. All 22 were identical in every time and value:
the 15 inputs, among them 15 changes of ``rst_core_n`` and 2,084 of ``ring_in_data``, and the
7 outputs. The twelve logs of the corrected bench equal those of the first version.

Run 65: the case can fail
-------------------------

A scratch copy of D's RTL, with the register file's ``quiet`` at ``settle == 5'd30`` in place of
31, acknowledges the refusal one core edge early. ``core_reset`` failed on it at both periods
with the same line::

    error: reset probe 'request held across a one-cycle core reset': refusal expected from ring edge 18, seen from 17

The copy was made under ``/tmp`` and not committed. The corrected bench fails it in the same way,
in both simulators (run 71).

Runs 66 and 72: D's function checks
------------------------------------

``signoff run signoff/frdemod_d.toml --only design,bench,coverage,mutants,gatesim --out
build/fn_d`` on D's committed build with the first version. Every run passed. ``bench``,
``coverage``, ``gatesim`` and ``mutants`` still failed on one item each: the pending rows of
release 1.5 for ``core_reset``, coverage and mutants, which sign-off rejects once nothing fails
under them. With those five rows removed (the pending list of commit 77411c1), the same command
(``--out build/fn_d2``, run 66) passed every check, with the misplaced reset of run 71. Run 72 is
the same command with the corrected bench of commit a0ee89e (``--out build/fn_d3``). Its
``core_reset`` log shows core edge 9, 44737 to 49500 ps, refusal from ring edge 18:

==========================  =========================================  ==========================
check                       release 1.5 (runs 55, 58, 60)              run 72
==========================  =========================================  ==========================
design                      pass                                       pass, 14 of 14
bench                       11 of 12 runs; core_reset open             pass, 12 of 12 runs
gatesim                     core_reset open, synthesized and routed    pass, 24 of 24
coverage, lines             not measured                               99.72% (1,078 of 1,081)
coverage, branches          not measured                               98.77% (402 of 407)
mutants, all                not judged                                 29 of 30 (96.7%)
mutants, control            not judged                                 19 of 20 (95%)
RTL simulation, 12 runs     13.4 s                                     9.2 s (limit 40 s)
==========================  =========================================  ==========================

The survivors are mutants 2 and 97, the two that survive on A, B, B1 and C
(``signoff/pending``). D's coverage misses one point that B1's reaches:
``frd_ring_node.sv`` line 206, the ring node seeing the core in reset while it waits to issue a
request. At D's clock ratio no locked case puts a core reset there. Both figures are over the
90% bar. The run ended ``SIGNOFF PARTIAL frdemod_d (not signed off): 5 passed``. Run 66 gave
the same figures.

Runs 67 and 73: B1's function checks with the changed bench
------------------------------------------------------------

The same command on ``signoff/frdemod_b1.toml`` with the first version (``--out build/fn_b1``)
passed design, bench, coverage and mutants. ``gatesim`` ended ERROR, because B1's synthesized
reference netlist was not in the build folder. After ``make b1-synth`` the gate-level runs
passed 24 of 24 (``build/fn_b1_gatesim``), and the whole command again (``build/fn_b1b``, run 67)
passed every check. Run 73 repeats it with the corrected bench (``build/fn_b1c``). Its
``core_reset`` log shows the placement of release 1.5, core edge 2, 8759 to 15703 ps, refusal
from ring edge 18. In both runs the coverage and mutant figures equal run 42's: lines 99.91%
(1,080 of 1,081), branches 99.02% (403 of 407), mutants 29 of 30 and 19 of 20, with the same
survivors 2 and 97.

Run 68: the five layouts rebuild unchanged
------------------------------------------

``make final-db eco b1 c-final-db d-final-db`` on a clean clone of commit 75d77a0 with a build
folder of its own took 276 s. The DEFs equal release 1.5's byte for byte: A ecf0c0cc..., B
5325fbd8..., B1 2cc900fa..., C bcc1c6fc..., D a86b3dda....

Run 62: D's shift power
-----------------------

``make shift-power-d``: B's estimate (run 19's method, as in run 39 for B and B1) on D's routed
layout, with D's shift constraints, its typical-corner parasitics and the same random scan
pattern (seed 1). It used D's database, 928 clock buffers and inverters, 75 clock gates and
5,156 flip-flops:

====================  ===============  =================
group                 mW, Liberty      mW, pessimistic
====================  ===============  =================
registers             7.41             7.41
clock network         2.43             2.43
combinational logic   3.65             3.65
SRAM macros           0.61 (est.)      22.61 (est.)
total                 14.11 (est.)     36.11 (est.)
====================  ===============  =================

No SRAM port was accessed in any shift cycle (0.00 a cycle, against B's 3.54), as in B1. The
supply current is 11.8 mA (est.), and the worst static drop is 0.437 mV (0.036%) on ``VDD`` at a
clock buffer. The total equals B1's run 39 figure to the 0.01 mW. Run 39 recorded B1's total
only, so the groups cannot be compared.

Run 61: the extra DRC rules on A
--------------------------------

A's GDS (sha256 3c28df40..., streamed by ``make gds`` from the DEF ecf0c0cc...) under the kit's
extra DRC rules, from a local copy of the configuration with ``extra_rules`` set (``--only drc
--out build/signoff_extra_a``). They found nothing, in 5,251 s while the other runs of this record
shared the machine::

    PASS  drc          3 of 3 items passed, 5251 s

The macros are black boxes there, as in every DRC run, and density was not checked.

Runs 69 and 74: CI
------------------

CI's output on commit 1db6aff shows the bench runs (``BENCH PASS``), the layout flow through
stitching and the early sign-off runs. It ends on the early run of D, whose summary line lists
the bench among the checks that it did not run, and then ``ci: every step passed``, so its last
lines count no test. ``make ci`` now ends with a tally read from the run's own results
(``scripts/ci_summary.py``, commit 91ba6d8), whose closing line counts the tests that ran, and
``ci-summary-test`` shows it failing on a failed bench run, on a missing report and where no test
ran.

``.ci/run`` on a clean clone of commit 77411c1 (run 69), with a copy of the locked limits beside
it, an empty HOME, ``CI=true`` and nothing else in the environment but ``PATH`` and ``TMPDIR``,
passed in 417 s while run 61 shared the machine. Run 74 repeated it on commit a0ee89e, the
corrected bench, in 401 s, again beside run 61, and closed with the same lines::

    ci summary
      function: 5 of 5 checks passed (lock, design, bench, coverage, mutants), 38 items; bench 12 of 12 runs passed
      early: 4 of 4 checks passed (lock, sdc, constrained, exceptions), 48 items; not applicable by sign-off's verdict: placement
      early_c: 4 of 4 checks passed (lock, sdc, constrained, exceptions), 48 items; not applicable by sign-off's verdict: placement
      early_d: 4 of 4 checks passed (lock, sdc, constrained, exceptions), 48 items; not applicable by sign-off's verdict: placement
      four_state: 12 of 12 runs BENCH PASS
      core_reset_periods: 7 of 7 runs BENCH PASS
      make steps: 13 of 13 passed (ci-function, ci-bench-sim, ci-bench-periods, ci-flow, ci-spares, ci-equiv, ci-early, ci-scan, ci-xcheck, ci-sram, ci-c, ci-d, ci-summary-test)
    ci: 49 tests run, 49 passed, 0 failed

Runs 70 and 75: D's whole sign-off in the working tree
------------------------------------------------------

``signoff run signoff/frdemod_d.toml`` (no ``--release``, no ``--record``) on D's committed
build in the working tree at commit 4f485bf, with the first version of the bench, 554 s (run 70)::

    PASS  bench        16 of 16 items passed, 19 s
    PASS  coverage     3 of 3 items passed, 143 s
    PASS  gatesim      24 of 24 items passed, 192 s
    PASS  mutants      2 of 2 items passed, 211 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS frdemod_d: 31 passed; not applicable: rebuilt, levels, faults

Its figures equal run 55's (setup +0.109, hold +0.047, 85.43 mW). Run 75 repeated it on commit
a0ee89e with the corrected bench, in 582 s, and ended the same way (``SIGNOFF PASS frdemod_d: 31
passed``), with the same figures and ``core_reset`` placed at core edge 9, 44737 to 49500 ps.
Neither run was made on a clean checkout, and the bench was out of the lock. D's sign-off is its
release run, which has not been made.

What was not done
-----------------

* D is not signed off. Its release run, with the bench back in the lock, follows in another
  release.
* The placement rule was modelled at every phase, but simulated only at the 7 + 301 periods above
  in the four-state simulator and at the seven of run 63 in Verilator.
* At D's period, and at about half of all periods, the reset now falls after the core has executed
  the held read and raised its acknowledge. The ring node sees neither, and the probe checks that
  the refusal rewrites the response. A reset while the request is still in the core's
  synchronizer, the case of core edges 2 to 4, is not exercised at D's period.
* The new placements bring the reset's edges to 0.5 ns from the ring edges, against 8.7 ns at
  6.944 ns. The bench and the gate-level runs are zero-delay, so this decides nothing there.
* Weaknesses of the probe older than this change, found in the same runs. The refusal window has
  no margin (in the 0.01 ns sweep a ring edge fell 17 ps after core edge 34 at 5.80 and 7.80 ns).
  A scratch RTL that refuses one core edge late (at edge 36) passes the whole bench at 108 of 122
  periods in the four-state simulator, and at 6.944 ns with both the release 1.5 bench and the
  changed one, because no ring edge can fall between core edges 35 and 36 as well as between 34
  and 35. The interface names edge 35 exactly. Catching that would take a second held probe, which
  this change, confined to the placement, does not add.
