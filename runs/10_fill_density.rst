Metal fill and the kit's density rules
======================================

Run 10's layout (commit 3353f84) has no metal fill, and the kit's density rules had not been run on
it. To decide whether the block or the top fills the block's area, the router's fill and the kit's
filler script were tried on copies of run 10's routed database and GDS, and sign-off's ``drc``
check ran with the density rules on three GDS files: unfilled, with the router's fill and with the
kit's filler script (run 13). Each run read a local copy of the sign-off configuration with
``[decks] density = true`` and ``extra_rules = false``, whose files point at the GDS under test. The
copies and all results lie in a build folder, and the committed configuration is unchanged.

The router's fill
-----------------

``flow/fill.tcl`` reads a routed stage, adds fill with ``density_fill`` by the platform's
``fill.json`` (read in place) over the core, takes the TopMetal2 fill out again, runs the router's
check as the final stage does, and writes the filled stage, DEF and netlist. A later stage, such as
an ECO, can call it on its own routed database.

================  =============================================================
variable          meaning
================  =============================================================
``FLOW_RESULTS``  folder of the stages, from which the other paths count
``FILL_INPUT``    routed stage to fill, read as ``NAME.odb``
``FILL_OUTPUT``   filled stage, written as ``NAME.odb`` and ``NAME.def``
``FILL_FINAL``    folder for ``frdemod.def`` and the netlist ``frdemod.v``
``FILL_THREADS``  threads of the router
================  =============================================================

The fill by layer goes to ``reports/fill.rpt`` and the router's check to
``reports/fill_drc.rpt``. The script ran in the router like a flow stage, on a copy of
``10_final.odb`` with ``FLOW_RESULTS=build/fill_h FILL_INPUT=10_final FILL_OUTPUT=11_fill
FILL_FINAL=final FILL_THREADS=4``, and took 5 s (1 s for the fill, 2 s for the check).

::

    fill removed from TopMetal2: 22410 shapes
    router check: 0 markers

``fill.json`` covers Metal1 to TopMetal2 and no Activ or GatPoly. Its shapes are 5 x 2 um along
the layer's direction (5 x 10 um on TopMetal1), 1.2 um apart (3.0 um on TopMetal1) and at least
1.0 um from other metal (4.9 um on TopMetal1). Metal1 to Metal4 get no fill over the SRAMs, and
Metal1 fill does not fit between the cell rails, so it lies outside the cell rows.

==========  ============  ==============
layer       fill shapes   fill area, um2
==========  ============  ==============
Metal1      3,623         36,230
Metal2      21,439        214,390
Metal3      25,376        253,760
Metal4      33,630        336,300
Metal5      53,425        534,250
TopMetal1   14,380        719,000
TopMetal2   0             0
==========  ============  ==============

The router's check sees fill against wires, pins and obstructions, but not fill against fill. In a
probe on a copy, a fill placed 0.1 um from a VSS strap gave a Metal Spacing marker and one over an
SRAM a short, while two fills 0.1 um apart gave none. The spacing between fills was therefore
judged only by the kit's main rules below. ``scripts/def_to_gds.py``, run with the ``gds``
target's arguments, streamed the filled DEF in 16 s. The fill lies on datatype 22 of layers 8, 10,
30, 50, 67 and 126, with the same counts as above, none on layer 134, and no fill shape is within
1.0 um of drawn metal. The netlist is the same as the unfilled one.

The kit's filler script
-----------------------

The kit's ``filler.py``, run in place on a copy of run 10's GDS with ``-rd no_activ``, took 116 s
and 1.7 GB and added no shape, because it fills only inside a seal ring. On a further copy with a
1 um frame on the seal ring layer around the die, taken out again after the fill, every step ran
(Activ and GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2) in 21 minutes on one core with a
peak of 8.5 GB. It drew 2,972 shapes each on Activ and GatPoly, squares of 1 um and of 3.5 or 4 um on
Metal1 to Metal5 (11,796 to 59,197 a layer), and 5 x 10 um shapes on TopMetal1 and TopMetal2
(14,380 and 22,410). Unlike the router's fill, it also fills inside the SRAM outlines, with 4,344
Metal4 shapes and some 300 on Metal1 to Metal3.

Parasitics
----------

The router's extractor counts fill. Both fills were extracted with the flow's rules and timed as
``make timing`` does, the kit's metal fill after it was imported into a copy of the database as
fill shapes. Sign-off's extraction ignores fill. Its ``slack`` check on the unfilled DEF and on the
router-filled one, which holds 151,873 fill shapes, gave equal parasitics on every net at the slow
and fast corners, and ``setup_slack_ns=0.69676 hold_slack_ns=0.056628`` both times.

==================================  ===========  ================  ============
router's extraction and timing      unfilled     router's fill     kit's filler
==================================  ===========  ================  ============
total net capacitance               279.07 pF    289.41 pF         284.15 pF
nets whose capacitance changed      -            39,291            39,625
largest rise on one net             -            +26% (clk_ring)   +19%
setup slack, ``func``, slow         +0.747 ns    +0.716 ns         +0.735 ns
setup slack, ``shift``, slow        +20.880 ns   +20.811 ns        +20.828 ns
hold slack, fast, both modes        +0.049 ns    +0.037 ns         +0.043 ns
==================================  ===========  ================  ============

The worst hold path is the same in all three, from ``smp_data[9]`` into the input register at the
fast corner. Fill delays the clock at that register a little more than the mean clock arrival
from which the input budget counts, so hold slack falls with fill.

Density
-------

The deck took the die's placement boundary (2,410,612 um2) as the chip area. Global figures are in percent, and a window figure gives the
failing windows of 800 x 800 um and the lowest one.

=========  ================  ============  =============  ============
rule       limit             unfilled      router's fill  kit's filler
=========  ================  ============  =============  ============
AFil.g     Activ >= 35       30.85 fail    30.85 fail     32.27 fail
GFil.g     GatPoly >= 15     18.34         18.34          19.20
M1.j       >= 35             26.71 fail    28.22 fail     28.47 fail
M2.j       >= 35             15.74 fail    24.63 fail     24.71 fail
M3.j       >= 35             18.32 fail    28.85 fail     25.13 fail
M4.j       >= 35             16.93 fail    30.88 fail     26.39 fail
M5.j       >= 35             13.59 fail    35.75          24.11 fail
TM1.c      >= 25             7.84 fail     37.67          37.67
TM2.c      >= 25             0.00 fail     0.00 fail      46.48
M1Fil.h    >= 25, a window   2, 24.39      1, 24.91       none
M2Fil.h    >= 25, a window   10, 9.62      8, 19.27       8, 18.70
M3Fil.h    >= 25, a window   9, 11.67      3, 23.90       7, 19.33
M4Fil.h    >= 25, a window   10, 10.58     3, 23.98       6, 18.18
M5Fil.h    >= 25, a window   10, 9.13      none           9, 20.75
=========  ================  ============  =============  ============

The Activ windows (AFil.g2, AFil.g3), every upper limit, LBE.i and Slt.i passed in all three. The
main rules found no marker in any of the three GDS files, so neither fill breaks a main rule
outside the SRAMs. The runs took 19 minutes unfilled, 22 with the router's fill and 23 with the
kit's filler, of which the density deck took 14, 17 and 15 minutes on one core.

::

    unfilled       FAIL  drc          3 of 16 items passed, 1119 s
    router's fill  FAIL  drc          3 of 13 items passed, 1323 s
    kit's filler   FAIL  drc          3 of 13 items passed, 1401 s

Neither fill closes the density rules on the block. Activ stays under 35% and gains 1.4 points
from the kit's Activ fill, Metal1 to Metal4 stay under 35% with either fill, and only the top has
TopMetal2. The global rules and the 800 um windows are defined over the chip, so they are judged
at the top.

Not checked
-----------

LVS and sign-off's ``routing`` check, which traces fill for shorts, were not run on a filled
layout. The kit's fill inside the SRAM outlines was not held to the SRAMs' own layout, since the
SRAMs are black boxes to the block's DRC. The kit's extra rules did not run on a filled GDS. The
kit's filler ran only with the distances of its batch mode (1.5 um between fill squares on Metal1
and Metal2, 2.0 um above), and no denser fill was tried. The fill's effect on timing was measured
on A's layout only, with the router's extraction, and how that extraction models fill, whether
grounded or floating, was not read. The hand-off views were not built from a filled database.
