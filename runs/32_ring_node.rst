The ring node's core reset window, release 1.8
==============================================

A core reset sampled low only by the ring edge after a request's last byte (``e + 1``) reached
the ring node's synchronized view, ``core_up``, one edge after the node had raised the request at
``e + 2``. A reset that ended early enough let the core leave reset, see the request low and then
high, and execute it, while the node withdrew the request at ``e + 3`` and answered it with the
not-accepted status that it had loaded at the last byte. The mend (``eco/b1_ring_reset.patch``)
makes the node ignore ``core_up`` at the first edge after the raise, where ``bridge_free`` is still
high in ``WAIT_ACK``, so that a reset seen only there leaves the request to the core, which takes
it or refuses it. A reset sampled from the raise on still withdraws the request, because the
core was then in reset while the request was high and refuses it after its reset.

``rtl/`` stays frozen, so A and B build as before and do not carry the change. B1 takes it as a
second metal-only change on B, and C, D and E take it on their routed layouts of release 1.7.

Run 107: C, D and E laid out anew from the changed RTL
------------------------------------------------------

The first build gave C, D and E new layouts from the changed RTL, four threads each. C and D
closed in the flow (setup +0.639 and +0.072 ns, hold +0.073 and +0.025 ns, no router violation,
and D's tree check passed), but E's tree missed both of its rules at the slow corner::

    error: clk_core: the registers' arrivals spread over 0.306 ns, over 0.272 ns
    buffers and inverters              1132      (clk_core; 29 on clk_ring, 1,161 against 1,120)

The spread came from six registers of ``u_accum_q2`` and a spare flop on the leaf that also drives
``sums_q2``'s ``A_CLK``, at 1.462 ns against a latest of 1.768 ns. The SRAM pin was early against
its capture registers and got a delay buffer of its own, which leaves the registers of its leaf
early. E's balance step was a narrow choice already (``runs/29_e_two_lanes.rst``), so the three
derivatives keep their layouts of release 1.7 and take the change as B1 does. Their
``10_final`` DEFs, rebuilt from B1's RTL before the change (``make b1-base-rtl``), equal release
1.7's byte for byte (C ``bcc1c6fc``, D ``a86b3dda``, E ``3cd7f96e``).

The change on the routed layouts
--------------------------------

``eco/ring_connect.tcl`` finds ``core_up`` by its register, takes the ``sg13g2_and2_1``,
``sg13g2_a21oi_1`` and first ``sg13g2_inv_2`` of the free cluster nearest the synchronizer, and
builds ``core_ready = core_up | (br_req & ack_low == 3)``: the and2 gives ``bridge_free``, the
a21oi ``!core_ready`` from ``br_req``, ``bridge_free`` and ``core_up``, and the inverter
``core_ready``. Every functional load of ``core_up`` moves to it, and the scan input of
``ack_low[0]`` stays on ``core_up``. The nets that it touches (``core_up``, ``br_req``,
``ack_low[1:0]``, the three new nets and two tie nets) are routed again whole, with every other
wire held as in B1's first change. They lie on Metal1 to Metal3 in B. The derived levels have no
frozen masks, so their session may use every signal layer.

==========  ============  =========  ===========  ============  ===================  ===========
stepping    cluster       distance   loads moved  nets changed  routing elements     router
                                                                added                violations
==========  ============  =========  ===========  ============  ===================  ===========
B1          grid_07_01    101.0 um   6            10 (70 all)   239 (1,210 all)      12 (as before)
C           grid_06_00    95.3 um    4            10            278                  0
D           grid_07_01    108.0 um   6            10            314                  0
E           grid_08_01    81.7 um    4            10            254                  0
==========  ============  =========  ===========  ============  ===================  ===========

B1's 12 remaining markers are the Via1 cuts on the drivers taken off their nets for the session,
as in its first change. ``make b1-masks`` finds B1 differing from B in Metal1, Via1, Metal2, Via2
and Metal3 alone. B1's DEF (``beb248a8...``) is held by ``eco/b1_release_1_8.digest``. On each
stepping sign-off's ``equiv`` check proves the changed layout equal to the level's RTL with the
change, synthesized as the reference (``make b1-synth``, ``make c-synth-ring`` and its kin).

The first form of the change (commits 3b1eaaa to 1b1db3c) decoded ``state == WAIT_ACK`` from
``state[1:0]`` with four spares. Release run 108 on 1b1db3c failed C's ``electrical`` check, the
only failure among its first 63 results (A, B and B1 complete, C's sign-off)::

    FAIL  electrical   13 of 19 items passed, 77 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_ring.state[1]$_DFFE_PP0P_/Q 9 (at most 8)
    SIGNOFF FAIL frdemod_c (not signed off): 29 passed; failed: electrical; ...

``state[1]`` drove 8 pins in C, D and E before the change, and ``state[0]`` 8 in E. Run 99 had
passed B1, where they drove 6. ``br_req`` is high in ``WAIT_ACK`` alone and drives 5 pins in
every stepping, so commit af51d70 takes it instead (the same function of the reachable states)
and makes the change fail where a net that gains a load is already at 8. Run 108 was stopped, and
the runs below 108 that ran on the first form (98, 99, 104, 105) were repeated where the form
matters: the ring window, the sweep and ``core_reset`` at seven periods passed again on
af51d70's RTL with the same results, and sign-off's ``equiv``, ``electrical``, ``structure``,
``crossings`` and ``routing`` passed on B1, C, D and E.

Tests
-----

Run 98 is the ring window bench (``tests/ring_window/``, ``make ci-ring-window``), which places
the reset from the clock phases: asserted 2 ns after ``e``, sampled low by ``e + 1`` alone, and
released so that core edge 4 comes before ``e + 2``. Each entry is the status and the read-back:

==================  ==========  ===================  ==============  ===============
RTL                 period      ``CAL_DATA_LO``      ``CAL_CTRL``    ``COMMAND``
                                write                write access    switch
==================  ==========  ===================  ==============  ===============
B1                  6.944 ns    01, 0x0E7D16D3       01, zero        01, ``STATUS`` 2
B1                  5.787 ns    01, 0x0E7D16D3       01, zero        01, ``STATUS`` 2
E (two lanes)       6.944 ns    01, 0x0E7D16D3       01, zero        01, ``STATUS`` 2
D                   5.787 ns    01, 0x0E7D16D3       01, zero        01, ``STATUS`` 2
B1, three lanes     both        01, 0x0E7D16D3       01, zero        01, ``STATUS`` 2
``rtl/``            6.944 ns    81, 0x0E7D16D3       81, zero        81, ``STATUS`` 2
``rtl/``            5.787 ns    81, 0x0E7D16D3       81, zero        81, ``STATUS`` 2
==================  ==========  ===================  ==============  ===============

The frozen RTL answers each as not accepted and executes it after the reset, so the negative run
fails on all three cases at both periods, as it must. The three-lane row is a scratch copy of
B1's RTL with ``LANES`` = 3, run once by hand and not in CI.

Run 104 is the bench's sweep (``make ring-sweep``): the reset's fall in every interval between
rising edges of both clocks from ``e - 2`` to ``e + 4``, its rise in every interval up to 200 ns
later, and 2 us resets, for each request. On B1's RTL, 5,958 placements at 6.944 ns and 7,416 at
5.787 ns gave no answer that disagrees with the effect and no break of the interface reference's
rules. The only not-accepted answer with a lasting effect is a ``CAL_CTRL`` write that the core
completed before the reset (439 and 308 placements), which the interface reference states. The
sweep found one row of the reference's new table too loose: a request that the core acknowledged
before the reset is answered as accepted even where a ring edge from ``e + 2`` on sampled the
reset while the request was still high (572 and 956 placements), because the node takes the
acknowledge first. The row now names that condition. On the frozen RTL the 240 placements sampled
low at ``e + 1`` alone fail: 111 are answered as not accepted and executed after the reset, and
129 are refused at ``e + 4`` instead of after core edge 35.

Run 105 is the locked case ``core_reset`` at the seven core periods of CI on B1's RTL. All seven
pass, and the six reset probe lines equal those of the frozen RTL at every period, so the locked
probes keep their outcomes. CI now runs both.

Run 106 measured the counters' edges in the four-state simulator with probes added to a scratch
copy of the RTL and bench (not committed), on six locked runs with one lane and the same runs
written for two and three lanes. Each counter counts a fixed number of edges after its cause:
saturation 11 (54,216 increments), early strobe and ramp 2, collision 2, missing 116 plus the
channel's slot after the boundary, and the drops one a cycle from ``B' + D + 2`` (128 in
``switch_edge``). Clears placed by moving ring writes showed that an increment due at the clear's
edge is lost and a later one is counted after it. The interface reference's Registers section
gives the table.

Run 103 timed release 1.7's B1 DEF with today's configuration (``--only slack``): its ``shift``
setup slack is +22.448 ns, the recovery of ``rst_core_n`` at the slow corner, as in A and B. The
+23.792 ns that the README gave for B1 came from run 42 and was not read again in later
releases. Why run 42 found another figure was not looked into, and B1's figure is now read from
run 99, which gives +22.448 ns with the change.

Run 99 is B1's whole sign-off with ``--record`` on the first form, on the working tree's build of
commit 3b1eaaa. It passed 30 checks (``SIGNOFF PASS frdemod_b1``), and ``runs/signoff.csv`` took
its row: setup +0.655 ns, hold +0.042 ns, 71.0 mW (est.), drop 0.089%, and 30,979 cells in the
synthesized reference against 30,904 before the change. The form of af51d70 changes three
spares' wiring in the ring node against four, and run 110's record check judges it against this
row.

Runs 100 and 108 were release runs on earlier commits. Run 100 (71f802c) was stopped while it
built the views, because the commits after it added the sweep to CI and corrected the interface
reference. Run 108 (1b1db3c) failed C's electrical check, as above, and was stopped.

Run 101 is CI on a clean checkout of 71f802c with an empty HOME: 75 passed, 0 failed, in 537 s.
Run 111 is CI on a clean checkout of e3273f6, the release commit, beside the release run: 86
passed, 0 failed, in 682 s. Its tally adds the ring window (5 runs), the sweep (3) and
``core_reset`` at seven periods on B1's RTL (7)::

    core_reset_periods_b1: 7 of 7 runs pass
    ring_window: 5 of 5 runs pass
    ring_sweep: 3 of 3 runs pass
    make steps: all 18 completed (...)
    86 passed, 0 failed

Run 102 ran the kit's extra DRC rules on B1's GDS of the first form from a copy of the
configuration with ``extra_rules`` set (``signoff run ... --only drc``)::

    PASS  drc          3 of 3 items passed, 5020 s

Run 112 repeated it on the GDS of af51d70, the release's B1, and found nothing in 4,208 s::

    PASS  drc          3 of 3 items passed, 4208 s

The macros are black boxes there, and density was not checked in either run.

Run 110: release 1.8
--------------------

Run 110 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit e3273f6 with the
locked limits beside it. It built A, B, B1, C, D and E and their views, and ran every stepping's
whole sign-off and own checks in 5,338 s, while run 112 and CI's run 111 shared the machine. The
summary holds 102 lines, all PASS: the six sign-off runs and 96 own checks::

    SIGNOFF PASS frdemod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS frdemod_b: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS frdemod_b1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS frdemod_c: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS frdemod_d: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS frdemod_e: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every record check passed against ``runs/signoff.csv``, so nothing was recorded again. The main
figures (setup slack at the slow corner, hold at the fast corner, ``func`` power, drop):

=========  ========  ========  ==========  ========  ===========================================
stepping   setup     hold      power       drop      DEF (sha256), against release 1.7
=========  ========  ========  ==========  ========  ===========================================
A          +0.655    +0.062    71.0 mW     0.089%    ``ecf0c0cc``, equal
B          +0.655    +0.042    71.0 mW     0.089%    ``5325fbd8``, equal
B1         +0.655    +0.042    71.0 mW     0.089%    ``beb248a8``, the digest of 1.8
C          +0.576    +0.063    70.5 mW     0.100%    ``2eb8cab9``, ``10_final`` equal
D          +0.109    +0.047    85.4 mW     0.121%    ``e64df029``, ``10_final`` equal
E          +0.556    +0.049    75.0 mW     0.127%    ``1a43250c``, ``10_final`` equal
=========  ========  ========  ==========  ========  ===========================================

C's, D's and E's final DEFs equal those of the working tree's build of af51d70. E's tree check
gave 1,089 and 29 buffers and inverters and a registers' spread of 0.259 ns, as in release 1.7.
D's coverage misses line 215 of its copy of ``frd_ring_node.sv``, ``if (!core_ready)`` in
``ISSUE``, the branch that was line 206 before the change. ``signoff/pending`` gained no row, and
no row starts with 'tool:'. The pictures in ``doc/`` come from the working tree's builds of the
same DEFs (``make b1-picture`` and the levels' final targets).

Not run
-------

The own estimates of C, D and E (standard-cell power over the workload, ``shift`` power and its
SRAM accesses) and the kit's extra DRC rules on C, D and E were not run again, because the change
leaves their cells, trees and other wires as they were. Their figures in ``doc/derivatives.rst``
are those of the layouts before it. Density was not checked on any layout. No sign-off
configuration, limit, constraint or flow setting of A or B changed, and A's and B's DEFs equal
release 1.7's.
