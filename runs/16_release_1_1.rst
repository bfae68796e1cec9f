Sign-off of both steppings and release 1.1
==========================================

Run 21 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 9ae1cc5, with the
locked limits beside the checkout and a build folder of its own. It synthesized the RTL, laid out
A with its spare cells, ran the ECO for B, wrote the views of both and ran each stepping's whole
sign-off and own checks, in 47 min 3 s. The ``--record`` flag wrote ``runs/signoff.csv`` for both
configurations, which is committed (a66562a). Its routed DEFs are byte for byte those of run 20.
The sign-off command passed both configurations::

    SIGNOFF PASS frdemod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS frdemod_b: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check passed but the floorplan check of each stepping::

    FAIL  chain        4: 0 flops, ends at a fork or an open after 0 flops
    FAIL  chain        6: 0 flops, ends at a fork or an open after 0 flops
    FAIL  chain        3857 of 5089 scan flops are in a chain

Hold repair had turned the port buffers of ``scan_in[4]`` and ``scan_in[6]`` into delay cells
(``sg13g2_dlygate4sd1_1``), and the check's chain tracer passed a signal on through buffers and
inverters only. The scan shift check, which simulates the chains, flushed all nine on both
steppings in the same run. The tracer now passes through delay cells too (ac56390), and on run
21's layouts it traced all nine chains and every scan flop of A and of B.

Release run
-----------

Run 23 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit f4a94e6, the
release commit, with the locked limits beside it. It took 47 min 53 s. Every own check passed on
both steppings, and the sign-off command judged both configurations by the release bars::

    PASS  a-signoff-run            1078 s
    PASS  a-floorplan                 3 s
    PASS  a-spares                    9 s
    PASS  a-spares-test              35 s
    PASS  b-signoff-run            1000 s
    PASS  b-floorplan                 3 s
    PASS  b-spares                   12 s
    PASS  b-spares-test              52 s
    SIGNOFF PASS frdemod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS frdemod_b: 31 passed; not applicable: rebuilt, levels, faults

The scan shift, hold share and reset checks and their negative tests passed as well. ``record``
passed in both against run 21's figures, every figure of both reports equals run 21's, and both
routed DEFs are again byte for byte run 21's. The views check compared the standalone constraint
files with the committed ones on all 12 modes and corners of each stepping (56 figures each) with
no difference at the printed resolution of 0.1 ps, and its negative test saw both faulty files
fail. In every mode and corner the standalone file names the same reference registers as
sign-off's own timing of that run. The CI run (``.ci/run``) on a clean checkout of the release
commit with an empty HOME passed in 5 min 14 s.

Before and after
----------------

===================================  ==================  ==================  ==================  ==================
figure                               1.0, A (run 16)     1.1, A (run 21)     1.0, B (run 16)     1.1, B (run 21)
===================================  ==================  ==================  ==================  ==================
verdict, release run                 PASS (run 17)       PASS (run 23)       PASS (run 17)       PASS (run 23)
setup slack, ``func``, slow          +0.697              +0.643              +0.697              +0.643
setup slack, ``shift``, slow         +20.663             +20.732             +20.669             +20.710
hold slack, slow / typ / fast        +0.170 / +0.105 /   +0.214 / +0.113 /   +0.150 / +0.085 /   +0.194 / +0.093 /
                                     +0.057              +0.050              +0.035              +0.032
worst transition, slow               0.907 (1.2 limit)   0.829 (1.2 limit)   0.769 (0.8 limit)   0.758 (0.8 limit)
placed cells                         42,223              43,031              42,225              43,035
spare cells and ties                 -                   1,105               -                   1,105
cell area, um2                       663,468             675,726             663,488             675,761
utilization                          57.9%               58.5%               57.9%               58.5%
hold buffers, share of area          2.26%               2.14%               2.26%               2.14%
clock tree buffers and inverters     1,564               1,292               1,564               1,292
static IR drop, ``VDD``              0.062%              0.067%              0.062%              0.067%
power, workload                      40.3 mW (est.)      41.1 mW (est.)      40.3 mW (est.)      41.1 mW (est.)
power, ``shift``                     -                   -                   17.9 mW (est.)      17.9 mW (est.)
ECO: added, resized, moved, removed  -                   -                   2, 3, 1, 0          4, 3, 3, 0
coverage, lines / branches           99.6% / 98.8%       99.9% / 99.0%       99.6% / 98.8%       99.9% / 99.0%
mutants caught                       29/30, 19/20        29/30, 19/20        29/30, 19/20        29/30, 19/20
own checks                           8                   10                  8                   10
===================================  ==================  ==================  ==================  ==================

The shift power of release 1.0's B was taken with release 1.1's script, on the 1.0 layout
(``runs/15_shift_power.rst``). The new layout of A, with the spare clusters placed after global
placement, lost 54 ps of setup at the slow corner and 7 ps of hold at the fast corner, and
holds every target. Its clock tree came out smaller, and the hold repair slightly smaller.

Not run on release 1.1's layouts in these runs: the kit's extra DRC rules, which the
configuration leaves out (run 24 then ran them clean on B, ``runs/08_extra_rules.rst``; A was not
run), the density rules, and the pessimistic SRAM power, which stays run 12's.
