Release 1.7
===========

CI's output and its count
-------------------------

The landing of commit 947df14 was taken as a CI run that executed no test, although its output
closed on ``ci: 69 passed, 0 failed`` (run 91). The cause is not known. The whole CI log of a clean
run, run 93's ``build/ci/ci.log`` (1,057 lines, commit b5c4f31), was read for any line that a test
runner's summary could be taken from and that counts no test. Lines 1 to 540 were read in full;
lines 541 to 1,057 were read with the per-item lines of the floorplan and spare checks (``PASS
macro``, ``PASS die``, ``PASS kinds`` and the like, which hold coordinates and areas) left out,
and the whole file was searched for a zero before a word and for "no test", "skipped", "empty" and
"nothing". Up to run 91 every one of these lines was printed by ``.ci/run`` itself. Found:

* the simulator's own tallies, in the form of a runner's summary, each counting runs that did run::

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

No line reads "no tests", "0 tests", "0 examples" or "collected 0". Which of these lines, if any, a
reader took as the count is not known; the change below removes all of them from what CI prints.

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
it finished when the working session that started it ended. Nothing is taken from it; the release
run below is the first whole ``make signoff`` with E on a clean checkout.
