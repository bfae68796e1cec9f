Sign-off of both steppings and release 1.0
==========================================

Run 16 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit ac8cb4d, with
the locked limits beside the checkout and a build folder of its own. It synthesized the RTL, laid
out A, ran the ECO for B, wrote the views of both and ran each stepping's whole sign-off and own
checks, in 46 min 24 s. The ``--record`` flag wrote ``runs/signoff.csv`` for both
configurations, which is committed. B's final DEF is byte for byte the one of run 15 (sha256
38f9f48b...). The summary::

    PASS  a-signoff-run            1173 s
    PASS  a-scan-shift                4 s
    PASS  a-scan-shift-test           8 s
    PASS  a-hold-share                2 s
    PASS  a-hold-share-test           7 s
    PASS  a-reset-xcheck              3 s
    PASS  a-reset-xcheck-test         0 s
    PASS  a-floorplan                 3 s
    PASS  b-signoff-run            1263 s
    PASS  b-scan-shift                3 s
    PASS  b-scan-shift-test           6 s
    PASS  b-hold-share                2 s
    PASS  b-hold-share-test           6 s
    PASS  b-reset-xcheck              2 s
    PASS  b-reset-xcheck-test         0 s
    PASS  b-floorplan                 3 s

and the sign-off command's verdicts::

    SIGNOFF PASS frdemod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS frdemod_b: 30 passed; not applicable: rebuilt, levels, faults, record

``record`` is not applicable in a run that renews the record. ``frozen`` applies to B alone.
The CI run (``.ci/run``) on a clean checkout of the same commit with an empty HOME passed in
8 min 33 s, while run 16 ran beside it.

Before and after
----------------

===================================  ==================  ==================  ==================
figure                               run 10, A           run 16, A           run 16, B
===================================  ==================  ==================  ==================
verdict                              OPEN (goals)        PASS                PASS
checks passed                        28                  29                  30
setup slack, ``func``, slow          +0.697              +0.697              +0.697
setup slack, ``shift``, slow         +20.663             +20.663             +20.669
hold slack, fast, both modes         +0.057              +0.057              +0.035
hold uncertainty                     40 ps               40 ps               60 ps
worst transition, slow               0.907 (1.2 limit)   0.907 (1.2 limit)   0.769 (0.8 limit)
placed cells                         42,223              42,223              42,225
cell area, um2                       663,468             663,468             663,488
hold buffers, share of area          2.26%               2.26%               2.26%
static IR drop                       0.062%              0.062%              0.062%
power, workload                      40.3 mW (est.)      40.3 mW (est.)      40.3 mW (est.)
mutants caught                       28/30, 18/20        29/30, 19/20        29/30, 19/20
frame goals                          open                pass                pass
===================================  ==================  ==================  ==================

The goals pass because the locked limits now carry the one-lane bounds. The two mutants that
the ports can reach are now caught by the bench. Nothing in the layout of A changed between run
10 and run 16.

Release run
-----------

Run 17 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit 4034fef, the
release commit, with the locked limits beside it. It took 36 min 50 s. Every own check passed on
both steppings, as in run 16, and the sign-off command judged both configurations by the release
bars::

    PASS  a-signoff-run             943 s
    PASS  b-signoff-run             957 s
    SIGNOFF PASS frdemod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS frdemod_b: 31 passed; not applicable: rebuilt, levels, faults

``record`` passed in both against the figures of run 16, and B's final DEF is again byte for byte
run 15's. Slack, cells and the ECO's counts equal run 16's. A release of over 10,000 cells leaves
the kit's extra DRC rules out, as the run notes, and the ``rtl`` check rests 306 of 17,485
compare points of each stepping on 20,000 random cycles where its proof is incomplete. The CI
run on a clean checkout of the release commit passed in 4 min 33 s.
