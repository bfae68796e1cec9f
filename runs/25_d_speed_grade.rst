D, the 172.8 MHz speed grade
============================

D is B1's design at 172.8 MHz (``clk_core`` 5.787 ns) in B1's socket: A's outline, B1's pins, the
same cycle behaviour at every port (specification, D, the 172.8 MHz speed grade). Runs 51 to 57
built and measured it in the working tree; the commits name the state of each.

B1 timed at D's clock (run 51)
------------------------------

Before any layout of D, B1's routed layout (DEF sha256 2cc900fa..., release 1.3) was timed
against D's constraints at the slow corner on extracted wires (``make d-classes-b1``, commit
0a7adf9). 477 endpoints fail. By class, with the endpoints that fail, those within 0.3 ns, all of
the class, and the worst slack in ns:

=====================================  =======  ====  ====  ======
class                                  failing  near  all   worst
=====================================  =======  ====  ====  ======
read ``unwrap_state``                  48       0     48    -0.421
read ``sums_q2``                       32       0     32    -0.409
read ``sums_i2``                       32       0     32    -0.389
read ``sums_i1``                       32       0     32    -0.361
read ``frame_buffer``                  32       0     32    -0.344
read ``cal_carrier``                   64       0     64    -0.329
read ``sums_q1``                       32       0     32    -0.277
read ``cal_curve``                     64       0     64    -0.250
lane, CORDIC ``y_value``               7        1     38    -0.468
lane, ``gradient``                     5        3     40    -0.385
lane, ``partial_high``                 7        1     44    -0.369
lane, ``product1`` and ``product0``    26       9     136   -0.312
lane, CORDIC ``x_value``, ``angle``    6        4     70    -0.308
lane, sine table values and bases      10       20    126   -0.144
lane, ``partial_low``                  2        9     32    -0.109
accumulate ``product_s9``              41       21    184   -0.390
accumulate ``sat_inc``                 2        2     8     -0.272
accumulate ``b_din`` (sum loop)        0        77    256   +0.040
reference generator                    32       53    932   -0.343
frame output                           2        13    2075  -0.093
port ``frm_ready`` in                  3        23    42    -0.122
sample broadcast                       0        0     256   +2.868
core reset (recovery)                  0        0     3051  +0.980
crossings, both ways                   0        0     77    +4.417
other ports                            0        0     -     +1.092
=====================================  =======  ====  ====  ======

The lane's steps are one cycle each: the harmonic products (``product0``, ``product1``), the
difference and gradient, the step times gain in two halves (``partial_low``, ``partial_high``),
the phase update, and the CORDIC and sine table that feed them. The run decided two things.
The SRAM reads miss by 0.25 to 0.42 ns at B1's balanced clock pins, so each needs an early clock
of about that much plus the margin, which the plan foresaw. The logic misses by up to 0.47 ns on
a layout synthesized and repaired for 6.944 ns, so before any change of the RTL D is synthesized
and laid out for 5.787 ns and judged again.

D without early SRAM pins (run 52)
----------------------------------

D synthesized for 5.787 ns (31,865 cells; synthesis estimated the clock missed by 0.02 ns on the
``unwrap_state`` read) and laid out by the whole flow with A's settings, pins placed by the flow,
reached global route with 342 failing endpoints: the eight SRAMs' reads (-0.13 to -0.48 ns), one
accumulate product (-0.056) and five of the reference generator (-0.160). Every lane path, the
sum loop and ``frm_ready`` (+0.009) closed. No change of the RTL was made: every logic path that
failed in run 51 closes in the flow, and D's RTL is B1's byte for byte (``make d-rtl``).

Early SRAM clock pins (runs 53 and 54)
--------------------------------------

D's tree step gives each of the 12 SRAM clock pins a driver of its own beside the macro and chooses
where it taps the tree and how large the driver is, so that the pin is early against the earliest
of its macro's capture registers by at least the macro's need plus 50 ps and at most 0.15 ns
more (``sram_early`` in ``flow/level_d.tcl``; ``flow/setup.tcl`` holds the procedures). The need is
measured by the timer at the slow corner: the pin's offset less the worst slack of its reads.
Global route chooses the driver again once the tree is balanced on the routes.

Run 53 took the first tap above each leaf and signed D off (working tree at bf0826a). Three
things failed there:

* ``electrical``: two tree nets drove 12 and 9 loads against the library's fan-out limit of 8,
  because four sum macros tapped one level-5 net. Taps are now nets above the leaves, in the pin's
  own ungated branch, that have room under the limit, the nearest first.
* ``frozen``: 83 pins stood elsewhere than in B1's layout, because the flow placed D's pins by
  its own netlist. D's floorplan now copies each pin from B1's routed DEF (``PIN_DEF``).
* ``bench``: the locked case ``core_reset`` (below).

With the pins at B1's places the first taps within 600 um had no room for ``sums_q1``, and taps
up to 1,000 um away loaded their nets with long stubs: the registers below one of them came
1.959 ns late, over the 1.8 ns insertion, and the spread grew to 0.279 ns. Taps are now taken
nearest stub first, with the delay gates ``sg13g2_dlygate4sd1_1`` and ``sd2_1`` as drivers, so
that no delay buffer is added ahead of a driver. Delay buffers had brought the tree to 957 cells,
over the 950 of the target. Run 54 is that layout (commit 8e1a70a, DEF sha256 a86b3dda...), which
commit fed5a13 rebuilds byte for byte from the generated constraints.

D's layout (run 54)
-------------------

At global route and routed, ``make d-classes`` finds no failing endpoint. The least slack by
class, routed, extracted, slow corner: the reads of ``sums_q2`` +0.101, ``unwrap_state`` +0.107,
``sums_i2`` +0.113, ``cal_carrier`` +0.115, ``sums_i1`` +0.153, ``frame_buffer`` +0.157,
``sums_q1`` +0.175 and ``cal_curve`` +0.199; the lane's ``product1`` +0.177 and ``product0``
+0.214; the accumulate products +0.251; ``frm_ready`` +0.258; the reference generator +0.295.

The tree at the slow corner (``make d-tree``)::

    clock                              clk_core
    register and SRAM clock pins       5007
    late arrival, earliest             0.950
    late arrival, latest               1.719
    registers alone, latest less earliest 0.242
    buffers and inverters              900
    clock                              clk_ring
    buffers and inverters              28

and each SRAM clock pin against its window (ns; the specification's table gives the parts of
each need)::

    macro         pin      slew load_fF clk_out    wire capture    need  offset     low    high
    cal_carrier   A_CLK   0.072     5.8   5.454   0.000   0.427   0.294   0.409   0.344   0.494
    cal_curve     A_CLK   0.073     6.9   5.458   0.000   0.386   0.258   0.457   0.308   0.458
    frame_buffer  A_CLK   0.074     6.5   5.431   0.000   0.387   0.231   0.387   0.281   0.431
    sums_i1       A_CLK   0.070     4.2   5.559   0.000   0.401   0.373   0.526   0.423   0.573
    sums_i1       B_CLK   0.072     4.2   5.559   0.000   0.401   0.373   0.525   0.423   0.573
    sums_i2       A_CLK   0.068     4.5   5.559   0.000   0.391   0.362   0.475   0.412   0.562
    sums_i2       B_CLK   0.068     4.5   5.559   0.000   0.391   0.362   0.475   0.412   0.562
    sums_q1       A_CLK   0.068     4.9   5.560   0.000   0.392   0.365   0.539   0.415   0.565
    sums_q1       B_CLK   0.070     4.9   5.560   0.000   0.392   0.365   0.537   0.415   0.565
    sums_q2       A_CLK   0.074     4.1   5.559   0.000   0.388   0.360   0.461   0.410   0.560
    sums_q2       B_CLK   0.071     4.1   5.559   0.000   0.388   0.360   0.463   0.410   0.560
    unwrap_state  A_CLK   0.056     4.7   5.559   0.000   0.385   0.357   0.464   0.407   0.557

``cal_curve`` stands 1 ps inside the top of its window: the route step chose its driver against
the global route's wires, and the extracted wires moved it 0.03 ns. At the typical corner the 12
pins see transitions of 36 to 47 ps (limit 150). ``make d-tree-test`` fails, as it should, on a
copy whose ``sums_i1`` read pin has a slower delay gate (0.221 ns early, under its window) and on
a spread limit of 0.01 ns.

D's sign-off (run 55)
---------------------

Run 55 is D's whole sign-off with ``--record`` in the working tree (commit e3fefe3, D's DEF
a86b3dda...). Every check of the layout passes; the bench, coverage, mutation and gate-level
runs stay open on the locked case ``core_reset``, whose rows in ``signoff/pending`` give the
cause::

    SIGNOFF OPEN frdemod_d (not signed off): 26 passed; open: bench, coverage, mutants, gatesim;
    not applicable: rebuilt, levels, faults, record

Setup slack is +0.109 ns at the slow corner in ``func`` (+0.945 typical, +1.358 fast) and
+21.204 ns in ``shift``; hold is +0.060 ns (fast, ``func``) and +0.047 ns (fast, ``shift``), with
27,179 timed endpoints. The worst transition is 0.631 ns at the slow corner (limit 0.8), the
clock-pin transition 117 ps at the typical corner, and the skew at the port registers 0.120 ns.
Over the streaming window sign-off reads 85.43 mW (est.), of which 39.99 mW (est.) in the macros,
and a static drop of 1.449 mV, 0.121% of the supply. The frozen check holds D's 110 ports, pin
shapes, pin order and outline to B1's routed layout, and DRC, LVS and antenna are clean. An
earlier whole run of the same layout without the power window (working tree at fed5a13) read the
same slacks.

The locked case core_reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The case fails at D's clock ratio in its own set-up, in all four places that run it (the bench
on the RTL, the coverage run, the mutation run's clean run, and the gate-level runs of the
synthesized and the routed netlist)::

    error: reset probe 'request held across a one-cycle core reset': no core edge gives a ring
    edge in the refusal window

The probe places a one-cycle core reset so that a ring edge falls in the window where a refusal
one core edge early would show. It searches only core edges 2 to 4 after the request, and at
5.788 ns against clk_ring's 50 ns none of the three puts a ring edge within one core period after
its window. The bench reports the error before it judges the design; the same RTL passes the case
at 6.944 ns (B1). The case stays in. Because every locked case must pass on the RTL before
mutants are drawn or coverage is counted, D has no mutation or coverage figure of its own; B1's
sign-off measures both on the same RTL at 6.944 ns.

Own checks (run 57)
-------------------

In the working tree at e3fefe3: the hand-off views (``make views-d``, with the standalone
constraints within 0 ps of the committed ones at every corner and mode), the tree (``make
d-tree`` and its test, above), the SRAM enables in shift and ``scan_en`` to ``MEN``, and the own
power estimate over the streaming window at D's clock (``make workload-power-d``).

The SRAM-enable check passes on D's routed netlist: every one of the 12 pins low in 11,209 shift
cycles of random data, each following its enable in 16 captures, and both self-tests fail as
they must. ``make enable-pins-d`` times ``scan_en`` to each ``MEN`` in ``shift`` with
``scan_en`` free, one corner a session:

======  ======================  =====================  ======================  ========================
corner  worst setup, ``scan``   pin                    worst hold, ``scan``    pin
======  ======================  =====================  ======================  ========================
slow    +20.244                 ``sums_q2`` B_MEN      +2.108                  ``unwrap_state`` A_MEN
typ     +22.969                 ``sums_q2`` B_MEN      +1.303                  ``unwrap_state`` A_MEN
fast    +24.685                 ``sums_q2`` B_MEN      +0.776                  ``unwrap_state`` A_MEN
======  ======================  =====================  ======================  ========================

In ``func`` the enables keep at least +3.796 ns of setup (slow, ``cal_carrier``) and +0.149 ns of
hold (fast), with the macros' clocks early. The clock-gating report (``make check-gating`` on D's
layout and sign-off's parasitics) gives at least +0.456 ns of setup, at the frame port's gate
behind ``frm_ready`` (slow), and +0.312 ns of hold (fast).

The own estimate over the workload's streaming window (49,712 cycles of 5.788 ns in the bench,
from 785,823.290 to 1,073,556.346 ns)::

    registers              5156          17.321
    clock network          1003          8.842
    combinational          33686         11.522
    standard cells                       37.684
    total                                77.676 (est.)

The standard cells draw 37.68 mW against the target of 39.31 mW.

B1 against D
------------

B1's figures are those of the README's targets table and ``doc/results.rst`` (runs 31, 32, 34, 40
and 42) and of ``scripts/hold_share.py``
on its DEF; D's come from runs 54, 55 and 57.

==========================================  ===================  ===================
figure                                      B1                   D
==========================================  ===================  ===================
``clk_core``                                6.944 ns             5.787 ns
placed cells                                38,784               39,847
standard-cell area, um2                     641,156              647,460
repair buffers (``rebuffer``)               3,554                4,260
hold cells, share of cell area              1,259, 2.73%         716, 1.47%
clock buffers and inverters, both clocks    940                  928
``clk_core`` insertion, slow, latest        1.615 ns             1.719 ns
``clk_core`` spread, registers, slow        0.272 ns             0.242 ns
SRAM clock pins against capture registers   within 0.1 ns        0.387 to 0.539 ns early
setup slack, ``func``                       +0.655               +0.109
hold slack, fast                            +0.042               +0.047
worst transition, slow                      0.762 ns             0.631 ns
standard-cell power, window, own estimate   31.20 mW             37.68 mW
power, window, sign-off                     71.0 mW (est.)       85.4 mW (est.)
static drop, window                         0.089%               0.121% (1.45 mV)
==========================================  ===================  ===================

D's repair adds 706 buffers against B1's for the shorter period, and its hold repair needs about
half of B1's cells: the early SRAM clocks ease the macros' input hold, where B1's hold repair
had most of its work. The clock network draws 8.84 mW at 172.8 MHz in the own estimate.

Run 56 is the kit's extra DRC rules on D's GDS (sha256 77fdfd5b..., streamed from the DEF of
run 54), from a local copy of the configuration with ``extra_rules`` set (``--only drc``). They
found nothing, in 4,680 s while the release run shared the machine::

    PASS  drc          3 of 3 items passed, 4680 s

The macros are black boxes there, as in every DRC run, and density was not checked.

What was not done
-----------------

D has no fill, like the other
steppings, and the drop inside the macros and the current density were not checked. The window
of each early pin rests on the slow corner's timer; the fast corner was judged only by sign-off's
hold. D's shift power was not estimated.
