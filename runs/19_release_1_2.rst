Sign-off of both steppings and release 1.2
==========================================

Release 1.2 gates the clocks of 3,636 of the 5,091 registers with 75 clock gates in the RTL
(frozen at commit 168e2bf) and builds the planned clock tree of runs 26 to 31. The streaming
window's power of release 1.1 (run 25, ``runs/17_power_before.rst``) set the target.

Record run
----------

Run 32 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 077c6d5, with the
locked limits beside the checkout and a build folder of its own, in 56 min 30 s. Its routed DEFs
of A and B are byte for byte those of the layout that runs 33 to 35 read. The ``--record`` flag
wrote ``runs/signoff.csv`` for both configurations, which is committed (079615e). The
sign-off command passed both::

    SIGNOFF PASS frdemod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS frdemod_b: 30 passed; not applicable: rebuilt, levels, faults, record

Two own checks failed on each stepping, both faults of the checks:

* The four-state reset check counted 92 edges of gated clocks during its idle resets. The gates
  of the register file, the ring node and the unwrap open while their domain is in reset, by
  design (specification, Clocks, resets and modes), and the check required every gate closed.
  All 1,792 gated registers with a reset took it. Each gate's watcher now holds its gate closed
  at the latch input of the kit's cell model through the idle resets (a33bca9), and the check
  then passed on both routed netlists and on the RTL, with both self-tests failing their faulty
  copies as before.
* The clock-gating report's negative test did not run (``constraints/frdemod_func.sdc:
  Permission denied``). The func constraints reached it with a leading blank from a continued
  line in ``views.mk``, which the shell took for a command. The same blank had sent the report's
  own func sessions to the shift constraints, where it passed. Both calls now strip the argument
  (7415150), and the report and its test passed on the layout of run 32 with the func
  constraints.

Release run
-----------

Run 36 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit 1c74f64, the
release commit, with the locked limits beside it, in 56 min 11 s. Every own check passed on
both steppings, the fixed reset check and clock-gating test included, and the sign-off command
judged both configurations by the release bars::

    PASS  a-signoff-run             955 s
    PASS  a-reset-xcheck              8 s
    PASS  a-gating                  104 s
    PASS  a-gating-test              58 s
    PASS  b-signoff-run            1058 s
    PASS  b-reset-xcheck              8 s
    PASS  b-gating                  104 s
    PASS  b-gating-test              69 s
    SIGNOFF PASS frdemod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS frdemod_b: 31 passed; not applicable: rebuilt, levels, faults

The scan shift, hold share, floorplan and spare checks and their negative tests passed as well.
``record`` passed in both against run 32's figures, every figure of both reports but the bench's
simulation time equals run 32's, and both routed DEFs are byte for byte run 32's. The two
project rows of ``signoff/pending`` (the surviving mutants) did not stop the release bars. The
views check compared the standalone constraint files with the committed ones on all 12 modes and
corners of each stepping (60 figures each, the worst clock-gating setup and hold slack among
them) with no difference at the printed resolution of 0.1 ps, and its negative test saw all
three faulty files fail. The CI run (``.ci/run``) on a clean checkout of the release commit with
an empty HOME passed in 6 min 20 s, while run 36 shared the machine.

Before and after
----------------

Release 1.1's figures are those of runs 21 and 23, release 1.2's those of run 32, which run 36
repeated. Power in the sample window and by group over the whole run is the project's own
estimate (``make workload-power``, run 25 for release 1.1's A, run 34 for the rest); sign-off's
own figure of the whole workload stands beside it.

===================================  ==================  ==================  ==================  ==================
figure                               1.1, A              1.2, A              1.1, B              1.2, B
===================================  ==================  ==================  ==================  ==================
verdict, release run                 PASS (run 23)       PASS (run 36)       PASS (run 23)       PASS (run 36)
standard cells, sample window, mW    44.02               31.20               44.02               31.20
registers, sample window, mW         21.96               14.73               21.96               14.73
clock network, sample window, mW     12.71               7.09                12.71               7.09
combinational, sample window, mW     9.35                9.38                9.35                9.38
macros, sample window, mW            33.34 (est.)        33.34 (est.)        33.34 (est.)        33.34 (est.)
standard cells, whole run, mW        27.48               16.07               27.48               16.07
registers, whole run, mW             14.07               7.61                14.07               7.61
clock network, whole run, mW         10.50               5.54                10.50               5.54
combinational, whole run, mW         2.91                2.92                2.91                2.92
sign-off workload power, mW          41.13 (est.)        24.22 (est.)        41.13 (est.)        24.22 (est.)
sign-off registers, mW               24.35               12.38               24.35               12.38
sign-off clock network, mW           10.50               5.54                10.50               5.54
sign-off combinational, mW           2.94                2.95                2.94                2.95
``shift`` power, 25 MHz, mW          -                   -                   17.88 (est.)        17.51 (est.)
clock gates                          5                   75                  5                   75
registers behind a gate              1,568               3,636               1,568               3,636
clock buffers and inverters          1,292               940                 1,292               940
cells from ``clk_core`` to a sink    27 to 33            7 to 9              27 to 33            7 to 9
``clk_core`` insertion, slow, ns     2.367               1.615               2.367               1.615
``clk_core`` spread, slow, ns        0.226               0.272               0.226               0.271
placed cells                         43,031              38,783              43,035              38,784
cell area, um2                       675,726             641,142             675,761             641,156
utilization                          58.5%               57.0%               58.5%               57.0%
hold share                           2.14%               2.73%               2.14%               2.73%
setup ``func`` slow / typ / fast     +0.643 / +1.815 /   +0.655 / +1.858 /   +0.643 / +1.815 /   +0.655 / +1.858 /
                                     +2.317              +2.359              +2.317              +2.359
hold ``func`` slow / typ / fast      +0.214 / +0.113 /   +0.240 / +0.127 /   +0.194 / +0.093 /   +0.220 / +0.107 /
                                     +0.050              +0.062              +0.032              +0.042
setup ``shift`` slow / typ / fast    +20.732 / +23.467   +22.449 / +24.498   +20.710 / +23.454   +22.448 / +24.498
                                     / +25.031           / +25.674           / +25.024           / +25.674
hold ``shift``                       as ``func``         as ``func``         as ``func``         as ``func``
clock-gating setup / hold, worst     +4.806 / +0.432     +1.193 / +0.325     +4.806 / +0.412     +1.193 / +0.305
worst transition, ns                 0.829               0.928               0.758               0.762
ECO: added, resized, moved, removed  -                   -                   4, 3, 3, 0          1, 4, 2, 0
static drop                          0.067%              0.086%              0.067%              0.086%
mutants, coverage                    29/30, 19/20,       29/30, 19/20,       as A                as A
                                     99.9%, 99.0%        99.9%, 99.0%
===================================  ==================  ==================  ==================  ==================

Release 1.1's clock-tree figures are from ``make clock-tree`` on run 23's databases, its clock-gating
figures from the clock-gating report on run 23's layouts, and its B power in the sample window
from run 34. The clock-gating slack of release 1.2 is that of the report of run 36, with the func
constraints, at the slow corner for setup and the fast corner for hold.

Power by group
--------------

Standard-cell power in the sample window fell by 12.82 mW, 29.1% of release 1.1's 44.02 mW, against
the target of at least 15%. By group:

* Registers: 21.96 to 14.73 mW. The 3,636 gated flip-flops see their clock only in the cycles in
  which they load. The frame output's registers fell from 3.30 to 0.43 mW, the scheduler's from
  2.13 to 1.07 mW, the register file's from 1.10 to 0.10 mW, the unwrap's from 1.35 to 0.47 mW and
  the lane's from 1.83 to 0.57 mW. The accumulate slices, the reference generator, the input and
  the seen bits load in nearly every cycle or are not gated and kept their figures.
* Clock network: 12.71 to 7.09 mW. The tree has 940 buffers against 1,292, and the subtrees
  below the closed gates do not switch. Each of the 75 gates draws a little for its own clock pin.
* Combinational cells: 9.35 to 9.38 mW. The hold multiplexers that the gates replaced switched
  little, and the function's logic is unchanged.
* Macros: unchanged, since the SRAM accesses are the same.

Over the whole workload the own estimate fell from 27.48 to 16.07 mW, and sign-off's from 41.13
to 24.22 mW (est.). That run spends two thirds of its cycles in reset and setup, where nearly every
gate is closed, so its ratio overstates the saving and is not quoted as one. ``shift`` power fell
from 17.88 to 17.51 mW (est.), since every gate is open in shift and the chains shift as before;
registers 7.56, clock network 2.39, combinational 3.56 and macros 4.00 mW (est.), with 3.54 SRAM
port accesses a cycle (run 35). The router's solver gives 0.35 mV on ``VDD`` for it, about
0.20 mV (0.017%) in sign-off's terms with release 1.0's ratio of 0.74 to 1.28.

Clock gates
-----------

Every gate stands within 10 um of the centroid of its registers but 12, and the farthest, the
gate of the scheduler's sums (137 registers), 97 um from it. A gate drives 16 to 234 registers,
33 at the median. The worst enable check is the frame port's gate, whose enable carries
``frm_ready``, at +1.193 ns of setup at the slow corner, and a counter gate of the register file
at +0.325 ns of hold at the fast corner. The scan shift check found registers behind gates on
every one of the nine chains and flushed all of them with every gate's enable tied low, and its
negative test stopped exactly the three chains through a gate whose test enable was cut.

Not run
-------

The kit's extra DRC rules ran on B only (run 33). The pessimistic SRAM power, the macros' own
drop and the current density were not taken again. The ``shift`` drop is scaled from the router's
solver, and capture cycles were not simulated.
