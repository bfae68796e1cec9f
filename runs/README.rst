Runs
====

Each row is a run of synthesis, layout or sign-off that decided something. Figures are at the
slow corner in ``func`` unless the row says otherwise, and from run 14 on they are B's where a
row holds both steppings. WNS and TNS are setup slack in ns, hold the worst hold
slack in ns, overflow the global-route overflow and DRC the router's violations. Area is the
standard-cell area in um2, without the macros.

====  ========================  =====================  =======  ========  ======  ========  =====  =======  ==========================
run   commit                    stage reached          WNS      TNS       hold    overflow  DRC    area     record
====  ========================  =====================  =======  ========  ======  ========  =====  =======  ==========================
01    e43163b (two lanes)       synthesis, placement   +0.529   0         -       -         -      777,991  ``01_lane_count.rst``
02    6f6561b (one lane)        synthesis              -0.781   -         -       -         -      521,310  ``01_lane_count.rst``
03    255136c (one lane)        route, timing          +0.720   0         +0.060  0         0      663,287  ``02_first_route.rst``
04    255136c (one lane)        whole sign-off         +0.748   0         +0.063  0         0      663,287  ``04_signoff_run1.rst``
05    11b62ff (frozen outline)  route, timing          +0.769   0         +0.067  0         0      663,913  ``03_outline_freeze.rst``
06    1cfe770 (frozen outline)  whole sign-off, OPEN   +0.774   0         +0.077  0         0      663,913  ``05_signoff_run2.rst``
07    52c7401 (frozen outline)  make signoff, OPEN     +0.774   0         +0.077  0         0      664,284  ``06_make_signoff.rst``
08    uncommitted (fixes)       global route, stopped  -        -         -       1         -      -        ``07_second_review.rst``
09    3353f84 (review fixes)    route, timing          +0.747   0         +0.049  0         0      663,468  ``07_second_review.rst``
10    3353f84 (review fixes)    make signoff, OPEN     +0.697   0         +0.057  0         0      663,468  ``07_second_review.rst``
11    3353f84 (review fixes)    DRC, extra rules, 0    -        -         -       -         -      663,468  ``08_extra_rules.rst``
12    3353f84 (review fixes)    power, IR, SRAM est.   -        -         -       -         -      663,468  ``09_power_estimate.rst``
13    3353f84 (review fixes)    DRC, density rules     -        -         -       -         -      663,468  ``10_fill_density.rst``
14    47d0e62 (A under B)       timing, B limits       +0.697   0         +0.037  -         -      663,468  ``11_b_before.rst``
15    a18d86b (B ECO)           sign-off of B, FAIL    +0.697   0         +0.035  0         0      663,488  ``12_b_eco.rst``
16    ac8cb4d (A and B)         make signoff, PASS     +0.697   0         +0.035  0         0      663,488  ``13_release.rst``
17    4034fef (release 1.0)     release run, PASS      +0.697   0         +0.035  0         0      663,488  ``13_release.rst``
18    a18d86b (B ECO)           DRC, extra rules, 0    -        -         -       -         -      663,488  ``08_extra_rules.rst``
19    uncommitted (spares)      sign-off subset, A     +0.755   0         +0.062  0         0      669,913  ``14_spares.rst``
20    c850fd4 (spares)          sign-off subset, B     +0.643   0         +0.032  0         0      675,761  ``14_spares.rst``
21    9ae1cc5 (A and B)         make signoff, PASS     +0.643   0         +0.032  0         0      675,761  ``16_release_1_1.rst``
22    9ae1cc5 (B, shift)        shift power estimate   -        -         -       -         -      675,761  ``15_shift_power.rst``
23    f4a94e6 (release 1.1)     release run, PASS      +0.643   0         +0.032  0         0      675,761  ``16_release_1_1.rst``
24    9ae1cc5 (B of run 21)     DRC, extra rules, 0    -        -         -       -         -      675,761  ``08_extra_rules.rst``
25    f4a94e6 (A of run 23)     power, sample window   -        -         -       -         -      675,726  ``17_power_before.rst``
26    uncommitted (gated RTL)   route, timing, A       +0.678   0         +0.064  0         0      -        ``18_clock_tree.rst``
27    b1f5383 (gated RTL)       route, timing, A       +0.587   0         +0.063  0         0      -        ``18_clock_tree.rst``
28    uncommitted (tree rules)  tree, stopped          -        -         -       -         -      -        ``18_clock_tree.rst``
29    uncommitted (tree rules)  route, tree figures    -        -         -       -         -      -        ``18_clock_tree.rst``
30    uncommitted (tree rules)  route, tree figures    -        -         -       -         -      -        ``18_clock_tree.rst``
31    555c2d5 (tree rules)      route, timing, A       +0.655   0         +0.062  0         0      641,142  ``18_clock_tree.rst``
32    077c6d5 (A and B)         make signoff, PASS     +0.655   0         +0.042  0         0      641,156  ``19_release_1_2.rst``
33    077c6d5 (B of run 32)     DRC, extra rules, 0    -        -         -       -         -      641,156  ``08_extra_rules.rst``
34    077c6d5 (1.1 B, 1.2 A B)  power, sample window   -        -         -       -         -      641,142  ``19_release_1_2.rst``
35    077c6d5 (B, shift)        shift power estimate   -        -         -       -         -      641,156  ``19_release_1_2.rst``
36    1c74f64 (release 1.2)     release run, PASS      +0.655   0         +0.042  0         0      641,156  ``19_release_1_2.rst``
37    e7d6bc2 (B1, tree)        sign-off of B1, PASS   +0.655   0         +0.042  0         0      641,156  ``20_b1_stepping.rst``
                                but record
38    e7d6bc2 (B1 of run 37)    DRC, extra rules       -        -         -       -         -      641,156  ``20_b1_stepping.rst``
39    b1cc8f7 (B and B1)        enable pins, shift     -        -         -       -         -      641,156  ``20_b1_stepping.rst``
                                power
40    1c74f64, f4a94e6          power, window, A B     -        -         -       -         -      641,156  ``20_b1_stepping.rst``
41    9cb64e9 (A, B, B1)        make signoff, stopped  -        -         -       -         -      -        ``20_b1_stepping.rst``
42    176c0da (B1; A, B power)  record, B1 PASS        +0.655   0         +0.042  0         0      641,156  ``20_b1_stepping.rst``
43    281bdc1 (release 1.3)     release run, PASS      +0.655   0         +0.042  0         0      641,156  ``21_release_1_3.rst``
44    uncommitted (C, first)    sign-off of C, PASS    +0.615   0         +0.040  0         0      641,302  ``22_c_floorplan.rst``
                                but record
45    dec1676 (C, port strap)   record, electrical     +0.528   0         +0.026  0         0      642,508  ``22_c_floorplan.rst``
                                fails
46    uncommitted (C, ties)     slack, electrical,     +0.576   0         +0.063  0         0      654,536  ``22_c_floorplan.rst``
                                clocks, PASS
47    4935208 (C)               record, C PASS         +0.576   0         +0.063  0         0      654,536  ``23_c_closure.rst``
48    4935208 (C of run 47)     DRC, extra rules       -        -         -       -         -      654,536  ``23_c_closure.rst``
49    4935208 (C of run 47)     own checks, power      -        -         -       -         -      654,536  ``23_c_closure.rst``
50    5e8701b (release 1.4)     release run, PASS      +0.576   0         +0.063  0         0      654,536  ``24_release_1_4.rst``
51    0a7adf9 (B1, D's clock)   timing by class, B1    -0.468   -         -       -         -      641,156  ``25_d_speed_grade.rst``
52    uncommitted (D, first)    global route, D        -0.479   -112.95   +0.076  0         -      653,425  ``25_d_speed_grade.rst``
53    bf0826a (D, early pins)   sign-off of D, FAIL    +0.085   0         +0.066  0         0      646,413  ``25_d_speed_grade.rst``
                                (fan-out, pins)
54    8e1a70a (D)               route, tree, D         +0.101   0         +0.062  0         0      647,460  ``25_d_speed_grade.rst``
55    e3fefe3 (D of run 54)     record, D OPEN         +0.109   0         +0.047  0         0      647,460  ``25_d_speed_grade.rst``
                                (core_reset)
56    e3fefe3 (D of run 54)     DRC, extra rules       -        -         -       -         -      647,460  ``25_d_speed_grade.rst``
57    e3fefe3 (D of run 54)     own checks, power      -        -         -       -         -      647,460  ``25_d_speed_grade.rst``
58    54e3b18 (release 1.5)     release run, D open    +0.109   0         +0.047  0         0      647,460  ``26_release_1_5.rst``
                                (A to C PASS)
59    54e3b18 (release 1.5)     CI, clean checkout     -        -         -       -         -      -        ``26_release_1_5.rst``
60    54e3b18 (clean, D)        record, D OPEN         +0.109   0         +0.047  0         0      647,460  ``26_release_1_5.rst``
61    1db6aff (A of 1.5)        DRC, extra rules, A    -        -         -       -         -      641,142  ``27_reset_probe.rst``
62    75d77a0 (D of run 54)     power, shift, D        -        -         -       -         -      647,460  ``27_reset_probe.rst``
63    76d1d6f (bench)           core_reset, 7 periods  -        -         -       -         -      -        ``27_reset_probe.rst``
64    2df9d43 (bench)           bench, old and new     -        -         -       -         -      -        ``27_reset_probe.rst``
65    2df9d43 (scratch RTL)     core_reset fails       -        -         -       -         -      -        ``27_reset_probe.rst``
66    77411c1 (D, 1st bench)    D function, PASS       -        -         -       -         -      647,460  ``27_reset_probe.rst``
67    77411c1 (B1, 1st bench)   B1 function, PASS      -        -         -       -         -      641,156  ``27_reset_probe.rst``
68    75d77a0 (clean)           rebuild, 5 DEFs equal  -        -         -       -         -      -        ``27_reset_probe.rst``
69    77411c1 (clean, 1st)      CI, clean checkout     -        -         -       -         -      -        ``27_reset_probe.rst``
70    4f485bf (D, 1st bench)    sign-off of D, PASS    +0.109   0         +0.047  0         0      647,460  ``27_reset_probe.rst``
                                (working tree)
71    a0ee89e (bench)           bench in Verilator     -        -         -       -         -      -        ``27_reset_probe.rst``
72    a0ee89e (D of run 54)     D function, PASS       -        -         -       -         -      647,460  ``27_reset_probe.rst``
73    a0ee89e (B1 of 1.5)       B1 function, PASS      -        -         -       -         -      641,156  ``27_reset_probe.rst``
74    a0ee89e (clean)           CI, clean checkout     -        -         -       -         -      -        ``27_reset_probe.rst``
75    a0ee89e (D of run 54)     sign-off of D, PASS    +0.109   0         +0.047  0         0      647,460  ``27_reset_probe.rst``
                                (working tree)
76    4c1fbbf (release 1.6)     release run, PASS      +0.109   0         +0.047  0         0      647,460  ``28_release_1_6.rst``
                                (D; A to C as 1.5)
77    7f007b6 (C of 1.4)        power, shift, C        -        -         -       -         -      654,540  ``28_release_1_6.rst``
78    fa5bf55 (E)               first synthesis        +0.07    -         -       -         -      618,847  ``29_e_two_lanes.rst``
79    fa5bf55 to 7fc8afa (E)    route, tree trials     +0.576   0         +0.055  0         0      798,606  ``29_e_two_lanes.rst``
80    ebbad38 (cases)           bench, two lanes       -        -         -       -         -      -        ``29_e_two_lanes.rst``
81    fa5bf55 (E)               E function, lock FAIL  -        -         -       -         -      -        ``29_e_two_lanes.rst``
82    bbb2dad (E)               sign-off of E, record  +0.556   0         +0.049  0         0      798,606  ``29_e_two_lanes.rst``
                                FAIL (no row)
83    bbb2dad (E)               sign-off of E,         +0.556   0         +0.049  0         0      798,606  ``29_e_two_lanes.rst``
                                --record, PASS
84    54b4cd8 (E)               power, E workload      -        -         -       -         -      798,606  ``29_e_two_lanes.rst``
85    54b4cd8 (E)               power, shift, E        -        -         -       -         -      798,606  ``29_e_two_lanes.rst``
86    bbb2dad (E)               DRC, extra rules, E    -        -         -       -         -      798,606  ``29_e_two_lanes.rst``
87    b5b22e1 (E)               make signoff-e, PASS   +0.556   0         +0.049  0         0      798,606  ``29_e_two_lanes.rst``
88    4c1fbbf (D, scratch RTL)  core_reset, coverage   -        -         -       -         -      -        ``28_release_1_6.rst``
89    b5b22e1 (clean)           CI, clean checkout     -        -         -       -         -      -        ``28_release_1_6.rst``
90    3cca54e (B1 of 1.5)       power, B1 by lane      -        -         -       -         -      641,156  ``29_e_two_lanes.rst``
91    2d04a6c (clean)           CI, clean checkout     -        -         -       -         -      -        ``28_release_1_6.rst``
92    947df14 (clean)           make signoff, stopped  -        -         -       -         -      -        ``30_release_1_7.rst``
93    b5c4f31 (clean)           CI, clean checkout     -        -         -       -         -      -        ``30_release_1_7.rst``
94    8c672a6 (release 1.7)     release run, PASS      +0.556   0         +0.049  0         0      798,606  ``30_release_1_7.rst``
                                (E; A to D as 1.6)
95    b5c4f31 (clean, stopped)  CI, failure path       -        -         -       -         -      -        ``30_release_1_7.rst``
96    4cba3f5 (clean)           CI, clean checkout     -        -         -       -         -      -        ``30_release_1_7.rst``
97    599f8d1 (clean)           CI, clean checkout     -        -         -       -         -      -        ``31_front_page.rst``
98    3b1eaaa (B1, D, E RTL)    ring window bench      -        -         -       -         -      -        ``32_ring_node.rst``
99    3b1eaaa (B1)              sign-off of B1, PASS   +0.655   0         +0.042  0         0      641,156  ``32_ring_node.rst``
100   71f802c (clean)           make signoff, stopped  -        -         -       -         -      -        ``32_ring_node.rst``
101   71f802c (clean)           CI, clean checkout     -        -         -       -         -      -        ``32_ring_node.rst``
102   3b1eaaa (B1)              DRC, extra rules, 0    -        -         -       -         -      -        ``32_ring_node.rst``
103   8c672a6 (B1 of 1.7)       slack only             +0.655   0         +0.042  -         -      641,156  ``32_ring_node.rst``
104   989256a (B1 RTL)          ring window sweep      -        -         -       -         -      -        ``32_ring_node.rst``
105   3b1eaaa (B1 RTL)          core_reset, 7 periods  -        -         -       -         -      -        ``32_ring_node.rst``
106   scratch RTL               counter edges          -        -         -       -         -      -        ``32_ring_node.rst``
107   3b1eaaa (C, D, E)         route, E tree FAIL     +0.672   0         +0.064  0         0      -        ``32_ring_node.rst``
108   1b1db3c (clean)           release run, C FAIL    -        -         -       -         -      -        ``32_ring_node.rst``
109   af51d70 (B1 to E)         tests, sign-off part   -        -         -       -         -      -        ``32_ring_node.rst``
110   e3273f6 (release 1.8)     release run, PASS      +0.655   0         +0.042  0         0      641,156  ``32_ring_node.rst``
111   e3273f6 (clean)           CI, clean checkout     -        -         -       -         -      -        ``32_ring_node.rst``
112   af51d70 (B1)              DRC, extra rules, 0    -        -         -       -         -      641,156  ``32_ring_node.rst``
====  ========================  =====================  =======  ========  ======  ========  =====  =======  ==========================
