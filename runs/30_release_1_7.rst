Release 1.7
===========

Run 94 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit 8c672a6 with the
locked limits beside it, E's limits among them with its die as a goal. It built A, B, B1, C, D and
E and their views, and ran every stepping's whole sign-off and own checks in 6,307 s, while CI's
run 93 shared the machine for its first 9 minutes. Before it, ``signoff lock`` on the clean
checkout printed ``LOCK PASS`` (0 of 69 locked files missing or changed), and the lock check passed
in each of the six sign-offs. The summary holds 102 lines, all PASS: the six sign-off runs and 96
own checks::

    SIGNOFF PASS frdemod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS frdemod_b: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS frdemod_b1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS frdemod_c: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS frdemod_d: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS frdemod_e: 30 passed; not applicable: frozen, rebuilt, levels, faults

* The six whole sign-offs took 610 s (A), 626 s (B), 616 s (B1), 464 s (C), 577 s (D) and 581 s
  (E), each under the release bars.
* Own checks: 11 of A, 11 of B, 22 of B1 (with B's open SRAM enables in shift, the RTL check of
  the SRAM enables and the release digests), 17 of C (with the SRAM gate's function test), 19 of D
  and 16 of E, each negative test counted as one. All passed.
* E's goal lines (``goals``, 4 of 4 items)::

      bench_frame_latency_cycles    4840 (at most 5120)
      bench_frame_interval_cycles   36 (at most 36)
      die_area_um2/min              2.5943e+06 (at least 2.5943e+06)
      die_area_um2/max              2.5943e+06 (at most 2.5943e+06)

  The die measured 2,594,332.5408 um2.
* Every record check passed against ``runs/signoff.csv`` (17 items each, 19 for B): no main figure
  moved by 2%, so nothing was recorded again. E's figures equal run 83's: setup +0.556 ns, hold
  +0.049 ns, 75.0 mW (est.), drop 0.127%, coverage 99.907% of lines and 99.263% of branches,
  mutants 29 of 30 and 19 of 20, bench 12 of 12 and gate-level simulation 24 of 24. E's own checks
  give run 87's figures: hold cells 2.33% of cell area, 1,089 + 29 tree buffers and inverters,
  spread 0.259 ns, clock-gating +1.093 / +0.298 ns, 988 spares and 304 ties, the farthest cell
  212.6 um from a spare.
* DEFs (sha256 of the final DEF), all equal to the reference byte for byte::

      A   build/flow/final/frdemod.def      ecf0c0cc...   release 1.6
      B   build/eco/final/frdemod.def       5325fbd8...   release 1.6
      B1  build/b1/final/frdemod.def        2cc900fa...   release 1.6
      C   build/c/flow/10_final.def         bcc1c6fc...   release 1.6
      D   build/d/flow/10_final.def         a86b3dda...   release 1.6
      E   build/e/flow/10_final.def         3cd7f96e...   run 83

  E's GDS is not equal to run 83's file byte for byte (366e069e... against 1c0c29db...), but the
  project's layer comparison (``scripts/layout_digest.py compare``) found all 34 layers equal; the
  files differ only outside the shapes.
* ``signoff/pending`` is unchanged, with no new row, and no row starts with 'tool:'.
* The timing views are written one corner per run (``views.mk``), as the sign-off command's
  corrected closing notes ask of a partition's views.
* CI: run 93, on a clean checkout of commit b5c4f31 (the release commit but for the
  specification's E section) with an empty HOME, 532 s beside the release run, and run 96, on a
  clean checkout of commit 4cba3f5 (the release commit with its records), 454 s, each printing
  only the tally, ending ``69 passed, 0 failed``.

CI's output and its count
-------------------------

Up to commit 947df14 CI printed the whole output of ``make ci``, about a thousand lines, before
its closing ``ci: 69 passed, 0 failed`` (run 91). Many of the checks print counts of their own,
so the closing count was one count among many. The whole CI log of a clean run, run 93's
``build/ci/ci.log`` (1,057 lines, commit b5c4f31), was read for any line that reads as a count of
tests and that counts none or counts something else. Lines 1 to 540 were read in full;
lines 541 to 1,057 were read with the per-item lines of the floorplan and spare checks (``PASS
macro``, ``PASS die``, ``PASS kinds`` and the like, which hold coordinates and areas) left out,
and the whole file was searched for a zero before a word and for "no test", "skipped", "empty" and
"nothing". Up to run 91 every one of these lines was printed by ``.ci/run`` itself. Found:

* the simulator's own tallies, in the form of a test summary, each counting runs that did run::

      bench_sim: 12 runs, 12 passed, 0 failed
      bench_sim: 1 runs, 1 passed, 0 failed

* sign-off's closing lines of the partial runs, which name checks that were not run::

      SIGNOFF PARTIAL frdemod (not signed off): 5 passed; not run: gatesim, size, equiv, ...
      SIGNOFF PARTIAL frdemod_e (not signed off): 4 passed; not applicable: placement; not run: design, bench, coverage, mutants, ...
      N/A   placement    an early run judges only taps, and this kit needs none

* zero counts in the checks' own lines::

      idle core reset: 0 gated edges, 0 gated registers reset so far, 0 wrong
      idle reset: 75 clock gates, 0 gated registers with a reset checked, none expected
      0 differences in 12 s
      chain 2: 616 flops expected, 218 behind clock gates, head seen after -1, 717 unknown, 0 wrong of 717 bits

* counts of failures and errors from the negative tests, which are meant to fail::

      2 failures
      1 failures
      ERROR: tests/scan/scan_shift_tb.sv:163: SCAN FAIL 1 of 9 chains
      SRAM FAIL sums_i1.u_macro A_MEN: not low at 361 of 480 edges with scan_en high, first at core edge 114022

No line reads "no tests", "0 tests", "0 examples" or "collected 0". The change below removes all
of these lines from what CI prints, so that the tally's last line is the only count of tests.

``.ci/run`` now writes the whole output of ``make ci`` (and of any package install) to
``build/ci/ci.log`` and prints only the tally, which ``make ci`` also writes to
``build/ci/tally.txt``. The tally's last line is the bare count ``N passed, M failed``, with no
word before it, and no other line of the tally holds a count of passed tests. Where ``make ci``
stops at a failed step, ``.ci/run`` prints the log's last 200 lines, then the tally of
``make ci-tally-stopped`` (the results that exist, each missing one as a failure, and the stop
itself as one failure), and exits 1.

* ``ci-summary-test`` checks the bare last line on a failed bench run (``6 passed, 1 failed``), on
  a stopped make run (``7 passed, 1 failed``, and the tally file equal to the printed tally) and on
  an empty tally (``0 passed, 0 failed``), and that only the last line of a tally counts passed
  tests. It was seen to fail on bad input: with the tally script of commit 947df14
  (``ci: 6 passed, 1 failed`` as last line) it stopped with "the failed run's tally does not end on
  the bare count", and with the bench line worded "6 passed of 7 runs" with "a line other than the
  last holds a count of passed tests".
* Run 95: ``.ci/run`` on a clean checkout with ``make ci`` made to stop (``CI_STEPS`` set to a
  step that does not exist) printed the log's last lines, a tally of nine missing results and the
  stop, ended ``0 passed, 10 failed`` and exited 1. In a first try the override also broke
  ``ci-tally-stopped``; ``.ci/run`` then printed "ci: no tally was written" and
  ``0 passed, 1 failed`` and exited 1.
* Run 93: ``.ci/run`` on a clean checkout of commit b5c4f31 with an empty HOME passed in 532 s,
  while the release run shared the machine, and printed only the tally, ending
  ``69 passed, 0 failed``.

Run 92
------

Run 92, ``make signoff`` on a clean checkout of commit 947df14 with E included, was stopped before
it finished. Nothing is taken from it, and the release run below is the first whole ``make
signoff`` with E on a clean checkout.
