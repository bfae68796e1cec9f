Release 1.6
===========

Run 76 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit 4c1fbbf with the
locked limits beside it, the bench of commit 287a0df back in the lock as ``tb/frdemod_tb.sv``. It
built A, B, B1, C and D and their views, and ran every stepping's whole sign-off and own checks in
4,374 s, while E's first layouts shared the machine. The summary holds 85 lines, all PASS::

    SIGNOFF PASS frdemod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS frdemod_b: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS frdemod_b1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS frdemod_c: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS frdemod_d: 31 passed; not applicable: rebuilt, levels, faults

* The five whole sign-offs took 443 s (A), 522 s (B), 571 s (B1), 387 s (C) and 441 s (D), each
  under the release bars, each with its lock check passing.
* The 80 own checks of the five steppings passed, among them D's generated constraints, its
  floorplan against B1's macro places, its tree with every early SRAM pin in its window, the enable
  pins, the SRAM enables in shift with both self-tests, scan shift, hold share, the reset check and
  the clock-gating report, each with its negative test.
* D is signed off for the first time. Its bench passed 12 of 12 runs, gate-level simulation 24 of
  24, coverage 99.72% of lines and 98.77% of branches, and mutants 29 of 30 and 19 of 20, as in
  run 72. ``signoff/pending`` holds no row of D.
* Every record check passed against ``runs/signoff.csv``: no main figure moved by 2% (a slack by 2%
  of the period), so no stepping was recorded again. D's figures equal run 55's: setup +0.109 ns,
  hold +0.047 ns, power 85.4 mW (est.), drop 0.121%.
* The clean builds gave the DEFs of release 1.5: A ecf0c0cc..., B 5325fbd8..., B1 2cc900fa...,
  C bcc1c6fc... and D a86b3dda... (run 54's).

D's early SRAM pins at the fast corner
--------------------------------------

The windows of D's 12 early SRAM clock pins were set at the slow corner. The release run's timing
at the fast corner (``timing/func/fast_1p32V_m40C`` of ``frdemod_d``, with the 60 ps hold
uncertainty) gives for each pin the worst hold slack of the macro's own inputs and of the read
data into its capture registers, the endpoints whose worst hold path starts at the macro::

    cal_carrier   A_CLK  inputs 75 worst +0.104 (A_DIN[61])  read data 64 worst +1.498 (A_DOUT[57])
    cal_curve     A_CLK  inputs 75 worst +0.175 (A_DIN[54])  read data 64 worst +1.592 (A_DOUT[48])
    frame_buffer  A_CLK  inputs 43 worst +0.114 (A_DIN[2])   read data 32 worst +1.615 (A_DOUT[1])
    sums_i1       A_CLK  inputs 10 worst +0.154 (A_MEN)      read data 32 worst +1.539 (A_DOUT[25])
    sums_i1       B_CLK  inputs 42 worst +0.152 (B_ADDR[2])
    sums_i2       A_CLK  inputs 10 worst +0.145 (A_ADDR[3])  read data 32 worst +1.578 (A_DOUT[16])
    sums_i2       B_CLK  inputs 42 worst +0.158 (B_DIN[20])
    sums_q1       A_CLK  inputs 10 worst +0.214 (A_REN)      read data 32 worst +1.466 (A_DOUT[5])
    sums_q1       B_CLK  inputs 42 worst +0.162 (B_DIN[0])
    sums_q2       A_CLK  inputs 10 worst +0.157 (A_ADDR[5])  read data 32 worst +1.600 (A_DOUT[14])
    sums_q2       B_CLK  inputs 42 worst +0.150 (B_ADDR[1])
    unwrap_state  A_CLK  inputs 59 worst +0.138 (A_ADDR[1])  read data 48 worst +1.592 (A_DOUT[29])

The lines were read from the report's table of endpoint slacks (``sta.tsv``), which lists each
endpoint's worst path. A capture register whose worst hold path starts elsewhere is not counted
under its macro, and its read path then has more slack than the figure of that endpoint.

D's coverage gap
----------------

D's RTL coverage misses one branch of the ring node that B1's reaches: ``frd_ring_node.sv`` line
206, the refusal in state ``ISSUE`` of a request that was decoded while the core was up
(``core_up`` falls between the decode and the issue). Run 88 found the one event that reaches it,
in four-state simulations of a scratch copy of the RTL that prints each pass through that branch
(not committed).

* On B1 at 6.944 ns it is ring operation 275 of ``core_reset``, a write of 1 to register 01, whose
  expected status is FF (any response). The case's core reset (core edges 30,248 to 30,263) falls
  at 517,075.5 ns, 27.7 ns before the ring edge that samples the request's last byte. The ring
  node's two-flop synchronizer still shows the core up at the decode (ring edge 10,344) and down
  one ring edge later, in ``ISSUE``, so line 206 is taken and the request is answered with status
  81.
* On D at 5.787 ns the same reset falls 46.5 core periods after the operation's start, 269.1 ns
  against 322.9 ns at 6.944 ns. It falls two ring edges before that byte and is over before it, so
  the node refuses the request directly at the decode (line 201) and never enters ``ISSUE`` with
  the core up. The branch needs the reset's fall between 275 and 325 ns after the bench loads the
  request, which at D's period no phase gives. In the sweep of ``core_reset`` from 5.00 to 8.00 ns
  (63 runs, all BENCH PASS) the lowest period that reaches it is 6.20 ns.
* No locked case reaches it at D: the bench has no random choice, only ``core_reset`` and
  ``short_core_reset`` hold core resets in their stimulus, and the reset probes are placed so that
  no ring edge samples them in that pattern. Only a new case or a change of the locked bench could
  reach it, with a core reset of at least 9 lines that falls in the ring cycle that ends with the
  sampling of a request's last byte. It stays a gap of D's tests.
* The event is covered but not checked on B1 either: its expected status FF accepts any response.

C's shift power
---------------

Run 77 is ``make shift-power-c``, the method of runs 39 and 62, on C's routed layout (release 1.4's
DEF): 13.96 mW (est.) at 25 MHz, registers 7.43 mW (5,146 flip-flops), clock network 2.31 mW (893
buffers and inverters, 75 clock gates), combinational cells 3.60 mW and SRAM macros 0.62 mW
(est.), with 0.00 SRAM accesses a shift cycle. The static drop is 0.438 mV (0.036%) on ``VDD``
and 0.259 mV on ``VSS``.

CI
--

The tally of ``make ci`` now ends on ``ci: N passed, M failed`` alone on its last line, so that
the count of tests stands on a line of its own (commit 4c1fbbf). Its negative test checks that last line for a
failed bench run and for an empty tally. Run 89 is ``.ci/run`` on a clean checkout of commit
b5b22e1 with an empty HOME: it passed in 469 s, while E's sign-off and the extra DRC rules shared
the machine, and closed with::

    make steps: 15 of 15 passed (ci-function, ci-bench-sim, ci-bench-periods, ci-bench-directed, ...)
    ci: 56 passed, 0 failed

It now also runs ``backpressure_hold`` on B1's RTL and E through global placement with its
floorplan checks and its early sign-off run. Run 91 repeated it on commit 2d04a6c, which adds
E's twelve two-lane runs in the four-state simulator: it passed in 442 s and closed with
``ci: 69 passed, 0 failed``, the machine otherwise idle.
