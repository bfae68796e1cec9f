Release 1.5
===========

Run 58 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit 54e3b18 with the
locked limits beside it. It built A, B, B1, C and D, their views, and ran every stepping's whole
sign-off and own checks in 5,070 s, while the extra DRC rules of run 56 shared the machine. The
summary holds 85 lines:

* ``frdemod`` (566 s), ``frdemod_b`` (592 s), ``frdemod_b1`` (549 s) and ``frdemod_c`` (483 s)
  ended SIGNOFF PASS under the release bars;
* ``frdemod_d`` (523 s) ended ``SIGNOFF FAIL frdemod_d (not signed off): 27 passed; failed:
  bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults``. The release bars
  admit no open row, and the four checks fail on the locked case ``core_reset`` alone, as in run
  55, where they stood open: its probe finds no core edge for its reset at D's clock ratio
  (``runs/25_d_speed_grade.rst``). Every check of D's layout passed, and its record check passed
  17 of 17 against run 55;
* all 80 own checks passed, among them B's digests of release 1.2 and B1's of release 1.3, and for
  D the generated constraints and their test, the floorplan with B1's macro places as reference
  and its negative test, the tree with every early SRAM pin in its window and its test, the enable
  pins, the SRAM enables in shift with both self-tests, scan shift, hold share, the reset check
  and the clock-gating report, each with its test.

The clean builds gave the same DEFs as the working tree: A ecf0c0cc..., B 5325fbd8...,
B1 2cc900fa..., C bcc1c6fc... (release 1.4's) and D a86b3dda... (run 54's).

CI (``.ci/run``, run 59) passed on a clean checkout of 54e3b18 with an empty HOME in 419.6 s,
while run 58 and run 56 shared the machine.

Run 60 is D's whole sign-off with ``--record`` in the clean checkout of run 58, after it (503 s):
``SIGNOFF OPEN frdemod_d (not signed off): 26 passed; open: bench, coverage, mutants, gatesim``.
The 15 figures that it wrote to ``runs/signoff.csv`` equal those of run 55 that the release commit
holds, so D's record is also a clean checkout's.
