frdemod releases
================

Each release is one commit, signed off by a release run: ``make signoff SIGNOFF_FLAGS=--release``
on a clean checkout of that commit with the locked limits beside it, which judges every stepping
by the release bars. Each release builds from its own commit. The record of each release run is
in ``runs/``.

==========  ==========  =======  ==========  ===================================================
release     commit      run      time        steppings signed off
==========  ==========  =======  ==========  ===================================================
1.8         e3273f6     110      5,338 s     A, B, B1, C, D, E
1.7         8c672a6     94       6,307 s     A, B, B1, C, D, E
1.6         4c1fbbf     76       4,374 s     A, B, B1, C, D
1.5         54e3b18     58       5,070 s     A, B, B1, C (D failed one locked case)
1.4         5e8701b     50       7,523 s     A, B, B1, C
1.3         281bdc1     43       86 min      A, B, B1
1.2         1c74f64     36       56 min      A, B
1.1         f4a94e6     23       48 min      A, B
1.0         4034fef     17       37 min      A, B
==========  ==========  =======  ==========  ===================================================

Release 1.8
-----------

Release 1.8 mends the ring node's answer to a request whose last byte is followed by a core reset
that only the next ring edge samples. The node passed such a request to the core and then withdrew
it as not accepted, although the core, already out of reset, could execute it. Now the node leaves
it to the core, which takes it and accepts it, or refuses it, and the answer agrees with what the
core did. B1 takes the change as a second metal-only change on B with four more spare cells, and C,
D and E keep their layouts of release 1.7 and take it in the same way, as stage ``11_ring``. A and
B, built from the frozen RTL, do not carry it. The interface reference gives the outcome for each
ring edge that samples a core reset, and the counters' edges after their causes. The ring window
bench and its placement sweep run in CI. Run 110 ended SIGNOFF PASS for all six steppings with all
96 own checks passed (``runs/32_ring_node.rst``).

Release 1.7
-----------

Release 1.7 signs off E, the two-lane derivative: B1's design with ``LANES`` = 2 for ramps down
to 4,608 cycles, laid out by the whole flow in the outline fixed from its first synthesis,
2,265.12 x 1,145.34 um. E's limits hold that die, 2,594,332 to 2,594,333 um2, as a locked goal.
The release changes no RTL, constraint, flow, layout or limit of A, B, B1, C or D, and CI prints
only its tally, whose last line is the bare count ``N passed, M failed``. Run 94 ended SIGNOFF
PASS for all six steppings, and all 96 own checks passed. E's goals passed: frame latency 4,840
cycles (at most 5,120), interval 36 cycles (at most 36) and die 2,594,332.5 um2. Every record
check matched, so no figure was recorded again, and ``signoff/pending`` gained no row. The DEFs
of A to D equal release 1.6's byte for byte and E's equals run 83's
(``runs/30_release_1_7.rst``). The commits after 8c672a6 change only documents and records.

Release 1.6
-----------

Release 1.6 signs off D, the 172.8 MHz speed grade of release 1.5, with the bench whose probe
"request held across a one-cycle core reset" finds its placement at every core period from 5.0
to 8.0 ns back in the lock (``runs/27_reset_probe.rst``, ``runs/28_release_1_6.rst``). The DEFs
of A to D equal release 1.5's byte for byte.

Release 1.5
-----------

Release 1.5 adds D, B1's design at 172.8 MHz in B1's socket. Its release run signed off A, B, B1
and C, and D failed only on the locked case ``core_reset``, whose probe found no core edge for
its reset at D's clock ratio (``runs/26_release_1_5.rst``).

Release 1.4
-----------

Release 1.4 adds C, a compact derivative of the block: B1's design with one lane, laid out by the
whole flow in a die of 2,046.24 x 997.92 um (2,041,984 um2), 15.3% under A's, held to B's limits
without an ECO (``runs/24_release_1_4.rst``).

Release 1.3
-----------

Release 1.3 adds B1, the metal-only revision of B that holds every SRAM enable low in scan shift
and is the stepping for tape-out. A and B are release 1.2's layouts, rebuilt byte for byte
(``runs/21_release_1_3.rst``).

Release 1.2
-----------

Release 1.2 gates the clocks of 3,636 of the 5,091 registers with 75 clock gates and builds a
planned clock tree. The standard cells' power over the workload's sample window fell by 29.1%
against release 1.1, beyond the 15% of its target (``runs/19_release_1_2.rst``).

Release 1.1
-----------

Release 1.1 adds the spare-cell clusters, the design review's DR10 and DR12 and the
standalone constraints (``runs/16_release_1_1.rst``, which also holds its figures).

Release 1.0
-----------

Release 1.0 is the first sign-off of A and of the B stepping's ECO (``runs/13_release.rst``).
