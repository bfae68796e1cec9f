Second review: frame withdrawal and bridge fields
=================================================

A second review of the plan gave six cases (DR9 to DR14 in the design review). Their directed
tests went into five of the twelve bench runs, and three assertions went into the RTL with no
change of logic (commit e90c520): ``command_steady`` in the register file, ``response_steady`` in
the ring node and ``write_first`` in the frame output. On that RTL, in Verilator and in the
four-state simulator:

::

    backpressure      error: frame 273 of ramp B=37464: expected chan 0 flux 000089be at edge
                      47256, seen chan 17 flux 00007231 at edge 47256
    ring_reset        %Error: frd_regfile.sv:270: Assertion failed in
                      frdemod_tb.dut.u_regs.command_steady
    short_core_reset  %Error: frd_ring_node.sv:204: Assertion failed in
                      frdemod_tb.dut.u_ring.response_steady
    other nine runs   BENCH PASS

``backpressure`` failed on the new rule for a frame that waits at ``B' + D``. The two assertions
showed a ring reset clearing the command while the core took it, and a core reset clearing the
response while the ring node took it. The tests for DR9 (frames read every cycle while the last
writes wait), DR11 (early strobes during the lanes' reads), DR13 (a channel never sampled) and
DR14 (packets directly behind a request) passed, and ``write_first`` never fired.

Fixes (commit 6afbe32): the frame output withdraws a waiting frame at ``B' + D`` and loads frame
0 in its place, and the bridge fields have no reset. With only that, ``response_steady`` still
fired six times in ``short_core_reset``. A one-cycle core reset that falls between two ring edges
is not seen by the ring node, which may then take the response of the request finished before the
reset in the same ring cycle in which the core, finding the request high, rewrote the fields for
its refusal. The core now refuses such a request only from its 32nd cycle after the reset, more
than three ring cycles. All twelve runs then passed in both simulators, coverage passed, and the
same four mutants survived.

The first layout of the changed netlist stopped at global routing: one Metal2 edge at the
south-east corner of ``sums_q1`` had 19 wires for 18 tracks, where the north channel's wires turn
south around the sum stack. The Metal2 reserve went from 0.55 to 0.5 (commit 3353f84), and the
route then had no overflow and 0 router violations.

``make signoff`` on a fresh clone of commit 3353f84 took 19 minutes and ended SIGNOFF OPEN, with
28 checks passed, ``goals`` open (``signoff/pending``) and every own check passed.

=======================  =======================  ======================
figure                   before (commit 52c7401)  after (commit 3353f84)
=======================  =======================  ======================
setup, ``func``, slow    +0.774 ns                +0.697 ns
hold, fast (both modes)  +0.077 ns                +0.057 ns
setup, ``shift``, slow   +20.639 ns               +20.663 ns
placed cells             41,991                   42,223
cell area                664,284 um2              663,468 um2
utilization              57.97%                   57.93%
hold buffers             2.23%                    2.26%
static IR drop           0.088%                   0.062%
power (workload)         40.2 mW                  40.3 mW
=======================  =======================  ======================

The worst setup path is now inside the ``sums_q2`` slice (``forward2_s9`` to ``sat_inc``), and
the worst hold path runs from ``smp_chan[3]`` to the input register. TNS is zero in every mode and
corner, and DRC (main rules), LVS and antennas are clean. The kit's extra DRC rules were not run.
