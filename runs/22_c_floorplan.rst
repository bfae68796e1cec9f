C's floorplan trials
====================

C is laid out by the whole flow from B1's RTL, in the outline that the specification derives
(section C, the compact derivative): a core of 4,221 sites by 258 rows, a die of 2,046.24 x
997.92 um. The flow reads C's settings from ``flow/level_c.tcl`` over the block's, and each trial
ran ``make c-final`` to a routed database in about two minutes on 8 threads, so every trial was
taken to sign-off's timing and electrical checks rather than judged at placement alone. All
three routed with no global-route overflow and no router violations.

Run 44, the first outline
-------------------------

The first layout met timing at the first try, and a whole sign-off passed every check but the
record, which had no row for C yet::

    SIGNOFF FAIL frdemod_c (not signed off): 29 passed; failed: record

The floorplan check, however, failed three macros as outside the core and read 67.6%
utilization against C's range of 55% to 65%. The power grid had removed 178 row slivers that no
TopMetal1 strap reached, among them every row in the 62 um gap between ``cal_carrier`` and
``frame_buffer``, so the bounding box of the rows in the DEF began 98.28 um up. That gap is
where the 42 south ports need their buffers. The straps were 100 um apart from an offset of
25 um, and none fell inside the gap. C's offset is 50 um, which puts a strap at x = 1,560 um.

Run 45, a strap across the port gap
-----------------------------------

With the gap's rows kept, the floorplan check passed (die 2,041,984 um2, aspect 2.051:1,
utilization 61.6%), but sign-off's electrical check failed on nine pins::

    fail slew/func/slow_1p08V_125C: 9 pins over; worst u_rst_core.stage1$_DFF_PN0_/D 2.07 ns (at most 0.8)

The nine pins hang on one constant net. Synthesis ties 2,069 pins high through one
``sg13g2_tiehi`` (``RESET_B`` of the registers without reset, the reset synchronizer's data and
macro pins), and timing-driven placement buffers that net into a tree whose last
``sg13g2_buf_1`` drove 8 pins spread over 1,350 um. The flow's timer treats the net as a constant
and never repairs it, while sign-off times its transitions. In run 44 the same tree happened to
stay under 0.8 ns. C therefore gives each load a tie of its own before the first placement
(``tie_separation`` of 2 um), which adds 2,069 ``sg13g2_tiehi`` and 55 ``sg13g2_tielo`` cells.

Run 46, a tie for each load
---------------------------

The new placement stopped the tree step, because one SRAM clock pin came late::

    sums_i1       A_CLK clock 1.571 ns,   32 capture registers at 1.451 ns, skew +0.119
    FLOW-ERROR: the clock at sums_i1.u_macro/A_CLK is +0.119 ns off its capture registers

The tree step already delays an early SRAM pin. A late one now gets a larger leaf buffer while
that helps, and the flow still stops on one that stays more than 0.1 ns off::

    leaf buffer clkbuf_clk_core_1_635 resized to sg13g2_buf_8, skew +0.062

Sign-off's slack, electrical and clock checks then passed (``--only slack,electrical,clocks``).
Neither change alters A, whose ties stay shared and whose SRAM pins are never late by more than
the limit: A, B and B1 rebuilt to the same DEFs after each change.

=====================================  ===========  ===========  ===========
figure                                 run 44       run 45       run 46
=====================================  ===========  ===========  ===========
placed cells                           38,795       39,000       40,620
standard-cell area, um2                641,302      642,508      654,536
setup slack, sign-off, ns              +0.615       +0.528       +0.576
hold slack, sign-off, ns               +0.040       +0.026       +0.063
transition over 0.8 ns, pins           0            9            0
floorplan check                        3 fails      passes       passes
=====================================  ===========  ===========  ===========

Run 46's layout is C's, and run 47 signs it off in full (``23_c_closure.rst``). The
earliest-register balance that the plan allowed as a setting of C was not tried, since the tree
met its targets without it.
