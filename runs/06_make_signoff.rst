make signoff from a clean checkout
==================================

``make signoff`` ran as one target on a fresh clone of commit 52c7401 (the frozen RTL and
outline), with an empty build folder. It synthesized the RTL, ran every layout stage to the
routed database and the GDS, wrote the hand-off views, ran the whole sign-off and then the
project's own checks. It took 18 minutes on 8 layout threads: 1 minute for synthesis, 1 for the
layout, 1 for the views, 14 for the sign-off run and 20 seconds for the own checks.

The sign-off run ended SIGNOFF OPEN. Every check passed except ``goals``, whose two items stand
in ``signoff/pending``. ``lock`` was not applicable in the clone, which has no locked folder
beside it. The layout was the same as in run 2, and so were its figures.

::

    PASS  signoff-run             848 s   build/checks/signoff/signoff-run.log
    PASS  scan-shift                3 s   build/checks/signoff/scan-shift.log
    PASS  scan-shift-test           5 s   build/checks/signoff/scan-shift-test.log
    PASS  hold-share                2 s   build/checks/signoff/hold-share.log
    PASS  hold-share-test           5 s   build/checks/signoff/hold-share-test.log
    PASS  reset-xcheck              0 s   build/checks/signoff/reset-xcheck.log
    PASS  reset-xcheck-test         0 s   build/checks/signoff/reset-xcheck-test.log
    PASS  floorplan                 2 s   build/checks/signoff/floorplan.log

====================  ===================  ===================
slack in ns           ``func`` setup/hold  ``shift`` setup/hold
====================  ===================  ===================
slow corner           +0.774 / +0.285      +20.639 / +0.285
typical corner        +1.717 / +0.157      +23.411 / +0.157
fast corner           +2.258 / +0.077      +24.928 / +0.077
====================  ===================  ===================

TNS is zero in every mode and corner. Global routing had no overflow, the router left 0
violations, and DRC (main rules), LVS and antennas were clean. The design had 41,991 placed cells
with 664,284 um2 of cell area, 57.97% utilization, and hold buffers took 2.23% of the cell area.
All 9 scan chains flushed.

The kit's extra DRC rules were not run (``extra_rules = false``, as in run 2).
