Release 1.3
===========

Release 1.3 adds B1, the metal-only revision of B that holds the SRAM enables low in scan shift
(``runs/20_b1_stepping.rst``). A and B are release 1.2's layouts, rebuilt byte for byte, and B1
is the stepping for tape-out.

Release run
-----------

Run 43 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit 281bdc1, the
release commit, with the locked limits beside it, in 86 minutes. It
built A, B and B1 with their views, held the rebuilt B to release 1.2's digests before building
B1, and signed off the three steppings under the release bars::

    SIGNOFF PASS frdemod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS frdemod_b: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS frdemod_b1: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed (45 of 45 in the summary): the scan shift flush and its self-test, the hold share,
the four-state reset check, the clock-gating report, the floorplan and spare checks, each with
its negative test, and for B1 the release digests of B and their test, the mask comparison, the
enable-pin report, the SRAM enable check on B1's netlist and its self-test, its negative run on
B's netlist, and the RTL check of the enables with its negative run on the frozen RTL.

==============================  ============  ============  ============
figure (run 43)                 A             B             B1
==============================  ============  ============  ============
setup slack, ``func``, slow     +0.655        +0.655        +0.655
hold slack, fast                +0.062        +0.042        +0.042
power, streaming window (est.)  71.0 mW       71.0 mW       71.0 mW
synthesized cells               30,940        30,940        30,904
cells added, moved (ECO)        -             1, 2          0, 0 against B
==============================  ============  ============  ============

B1's synthesized netlist is the patched RTL's, which equivalence and the RTL check compare with
``scan_en`` and ``scan_mode`` held at 0. The kit's extra DRC rules ran clean on B1's GDS in run 38
and are outside the release run, as for every release of over 10,000 cells.
