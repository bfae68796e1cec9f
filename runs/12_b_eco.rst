B stepping: the ECO
===================

The ECO (``eco/eco.tcl``, ``make eco``) starts from A's routed database as ``make final`` rebuilds
it, and times it on the router's extraction under B's ``func`` constraints with ``scan_en`` free,
so the stitching paths into the scan inputs are timed too. It aims the transition at 0.70 ns, the
B limit of 0.8 ns less the 12% that sign-off's maximum RC adds at the slow corner, and the hold at
0.02 ns. Eight threads are pinned, so the stage repeats exactly.

Round 1
-------

Run 15 ran the stage on commit a18d86b's script and then the whole sign-off of B. The stage took
10 s, most of it in reading and extraction, and its report reads::

    before transition other                5 nets _0693_ _0824_ gen_lane[0].u_lane._06264_ gen_lane[0].u_lane._06274_ net5539
    before hold under 0.020 ns       0 ends
    before worst setup 0.747 ns, worst hold 0.029 ns
    resized u_accum_i1.lane_sum\[5\]$_DFF_PP0_ from sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
    resized u_accum_q1.lane_sum\[8\]$_DFF_PP0_ from sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
    resized input5539 from sg13g2_buf_1 to sg13g2_buf_2
    after transition other                0 nets
    after hold under 0.020 ns       0 ends
    after worst hold at SRAM inputs 0.113 ns, at scan inputs 0.061 ns
    start cells 42231, added 2 (0.00%), resized 3 (0.01%), moved 1 (0.00%), removed 0
    hold cells 0, hold ends left 0, antenna violations 0, wiring faults 0

The two lane nets are driven by and-or-invert gates (``sg13g2_a22oi_1``) that have no larger
drive in the kit, so the repair buffered them after their drivers. The three other drivers took
the next size. The hold step found no end under its target before or after the resizing, so it
placed no delay cell. The incremental route left no violation, and no antenna.

Sign-off of B on that layout (``signoff run signoff/frdemod_b.toml``) passed 30 checks and failed
only ``record``, because ``runs/signoff.csv`` had no row for ``frdemod_b`` yet::

    PASS  electrical   19 of 19 items passed, 218 s
    PASS  slack        42 of 42 items passed, 275 s
    PASS  frozen       6 of 6 items passed, 498 s
    PASS  drc          3 of 3 items passed, 1195 s
    PASS  lvs          13 of 13 items passed, 1216 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF FAIL frdemod_b (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Before and after
----------------

=====================================  ===============  ===============
figure                                 A under B        B (run 15)
                                       (run 14)
=====================================  ===============  ===============
pins over 0.8 ns, slow corner          4                0
worst transition, slow corner          0.907 ns         0.769 ns
setup slack, ``func``, slow            +0.697           +0.697
setup slack, ``shift``, slow           +20.663          +20.669
hold slack, fast, both modes           +0.037           +0.035
hold slack, slow / typical             +0.150 / +0.085  +0.150 / +0.085
cells added, resized, moved, removed   -                2, 3, 1, 0
nets routed again                      -                16
=====================================  ===============  ===============

The resized flip-flops drive their scan successors a little faster, which cost 2 ps of hold at
the fast corner. One round was enough, so the ECO has no second round. The extracted parasitics
hold no fill (``runs/10_fill_density.rst``).
