Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the
plan. They worked concrete cases through it and reported the faults below, each with its failing
case. Every fix is part of the specification.

The last two columns name the bench run, assertion or sign-off item that covers each case, and
its state. A bench state rests on the twelve bench runs of release 1.1 (commit f4a94e6), which
all end with BENCH PASS in Verilator in run 23's sign-off of both steppings and in the four-state
simulator (``tools/bench_sim.sh``) in the CI run of that commit. The four-state simulator fails a
run on a failed assertion, so the assertions named below held in every run there. The four-state
reset check passed in run 23 on each stepping's routed netlist. A state of run 16 rests on that
``make signoff`` of release 1.0, in which both steppings ended SIGNOFF PASS and every own check
passed, and run 23 passed the same checks again on release 1.1's layout.

======  ========  =====================================  ==========================================  ========================================  ================
id      severity  failing case                           fix                                         covered by                                state
======  ========  =====================================  ==========================================  ========================================  ================
DR1     serious   a set switch at boundary B: the lanes  ramp tag {parity, set} from the boundary;   bench run ``calibration`` (switches in    passes, bench
                  refine the ramp closed at B with the   old set locked for D cycles; writes to it   traffic and while disabled, writes and a
                  new set, or read a set-0 word that     and a second switch not accepted            second switch refused while locked)
                  the ring rewrote at B+200
DR2     serious   ``rst_core_n`` low for one core cycle  a request found high after a core reset is  bench runs ``short_core_reset``,          passes, bench
                  while the ring holds a write request:  answered as not accepted; a taken request   ``ring_reset`` and ``core_reset``
                  the core ignores it and the ring       completes across a ring reset
                  waits for the acknowledge forever
DR3     serious   ``unwrap_state`` word 0 after          state-valid bit for each channel, cleared   bench runs ``core_reset`` and             passes, bench
                  power-up reaches the frames; a         by the core reset; seen bit for each        ``missing``; four-state reset check (own  and reset check
                  channel without samples reads stale    channel and bank; first ramp after reset    check ``reset-xcheck``)
                  sums                                   or enable not reported
DR4     moderate  channel 5 at t and at t+3: port A      three-stage loop stated; forwarding of      bench run ``order`` (repeats one to four  passes, bench
                  reads the address port B writes, and   {bank, channel} repeats one to three        samples apart)
                  a two-stage forward loses a product    samples apart
DR5     moderate  ``frm_ready`` low for 5,000 cycles:    unsent frames discarded and counted at the  bench runs ``backpressure``               passes, bench
                  ramp n+2 overwrites ramp n's page      next ramp's start; D between the last       (``frm_ready`` low for 9,688 cycles) and
                  before its frames are sent             result of its ramp and the first of the     ``switch_edge``
                                                         ramp after next
DR6     moderate  a quarter-scale tone over 32 samples   products shifted right by 9 bits, so full   bench runs ``long_ramp`` and              passes, bench
                  saturates full-width 32-bit sums       scale over 65,535 positions fits in 31      ``saturation``
                                                         bits; saturation counted
DR7     moderate  plan's SRAM figures differ from the    Liberty figures quoted; two delay cells of  sign-off timing at the slow and fast      passes, run 16
                  kit's slow Liberty (5.31 to 5.38 ns    hold padding budgeted on each data and      corners; own check ``hold-share``; hold
                  clock to output, positive MEN/WEN      address pin                                 repair at the SRAM inputs
                  setup, up to 1.08 ns hold)                                                         (specification, Size by unit)
DR8     moderate  north macro row needs 2,124 um of a    ``unwrap_state`` on the east edge, turned   own check ``floorplan`` on the routed     passes, run 16
                  2,185 um core with ``unwrap_state``    with its pins west; frame pins between it   layout: macros inside the core without
                  in it                                  and ``frame_buffer``                        overlap, each facing its side
                                                                                                     (``unwrap_state`` west), ``frm_*`` on
                                                                                                     the east edge
======  ========  =====================================  ==========================================  ========================================  ================

A second review of the plan worked six more cases through it. Each directed test in the table
was first run on the design as it stood. There, ``backpressure`` failed on DR12, ``ring_reset``
and ``short_core_reset`` tripped the bridge assertions of DR10, and the tests of DR9, DR11, DR13
and DR14 passed, so those cases needed no change of the design. The first fix of DR10 still
tripped ``response_steady`` in ``short_core_reset``. A one-cycle core reset can fall between two
ring edges, so the ring node never sees it and may still take the response of the request
finished before it, while the core, finding the request high, rewrote the response fields for its
refusal. The refusal now waits.

======  ========  =====================================  ==========================================  ========================================  ================
id      severity  failing case                           fix                                         covered by                                state
======  ========  =====================================  ==========================================  ========================================  ================
DR9     serious   ``frm_ready`` released shortly before  held by the design: a waiting unwrap write  bench run ``backpressure`` (release at    passes, bench
                  ``B' + D``: the old ramp's frames are  takes the port after 3 cycles, so every     ``B' + D - 60``, -45 and -30, then
                  read every cycle, the new ramp's last  write of a ramp lands 16 cycles before its  high); assertion ``write_first``
                  writes wait, and its reads overtake    page is read
                  them and send the older page's flux
DR10    serious   a ring reset while the core takes a    command and response fields have no reset;  bench runs ``ring_reset`` (ring resets    passes, bench
                  request clears the held command, and   the ring writes the command only with its   at every core edge across the core's
                  a core reset clears the response       request low, the core writes the response   take) and ``short_core_reset`` (a
                  while the ring takes it: zeros or a    only with its acknowledge low, and a        one-cycle core reset at each core edge
                  mixture are executed or returned       request found high after a core reset is    from the rise of the request to past the
                                                         refused only from the core's 32nd cycle,    ring's take of the response, on reads
                                                         after the ring has taken any response it    and on writes); assertions
                                                         saw before the reset                        ``command_steady`` and
                                                                                                     ``response_steady``
DR11    serious   an early strobe during the lanes'      held by the specification: an early strobe  bench run ``blanking`` (early strobes at  passes, bench
                  reads reuses the bank that they still  is ignored, the ramp goes on in its bank,   4,608, 6,608 and 9,214 positions,
                  read                                   and the lanes finish the earlier ramp       boundary at 9,216)
DR12    moderate  a frame waits on the port at           the waiting frame is withdrawn and counted  bench runs ``backpressure`` and           passes, bench
                  ``B' + D``: held, it leaves after      as dropped, and frame 0 of the new ramp is  ``switch_edge`` (withdrawals at
                  ``B' + D`` and is stamped with the     presented in cycle ``B' + D``; the only     ``B' + D``, one of a frame shown for a
                  new ramp's count; withdrawn, it        exception to a steady waiting frame         single cycle); frame contents checked in
                  breaks valid/ready                                                                 every cycle of ``frm_valid``, and every
                                                                                                     withdrawal against the model
DR13    moderate  a channel without samples since reset  held by the specification and the design:   bench run ``missing`` (channel 5 never    passes, bench
                  repeats power-up SRAM contents as its  such a frame is zero, counted as missing,   sampled, channel 9 from the third ramp),
                  flux                                   and leaves the state not valid              in the four-state simulator and in
                                                                                                     Verilator from random initial values
DR14    moderate  a packet directly behind a request     the master keeps at most one request        bench run ``ring_reset`` (packets         passes, bench
                  meets a busy node with no flow         outstanding on the whole ring; a packet     directly behind a request and after its
                  control: it may be forwarded into the  that arrives while the node holds a         response)
                  response, held, or lost                request is discarded
======  ========  =====================================  ==========================================  ========================================  ================

DR10 and DR12 stayed open at release 1.0 because their tests left a gap. The one-cycle core
resets of ``short_core_reset`` started at every second core edge on reads and every fourth on
writes, and the bench checked the contents of a frame only at its transfer, so a wrong frame
that was shown before ``B' + D`` and withdrawn exactly there would not have been seen. The bench
now times each core reset of ``short_core_reset`` from the rise of the node's request, at each of
core edges 1 to 31 on 31 reads and on 31 writes, which spans the core's take, its acknowledge and
the node's take of the response whatever the phase of the ring clock. It compares ``frm_chan``
and ``frm_flux`` with the frame due in every cycle in which ``frm_valid`` is high, and it accepts
a withdrawal only at ``B' + D`` and only of the frame that the model withdraws there.
``switch_edge`` adds three withdrawals to those of ``backpressure``. These two states rest on the
twelve runs of the changed bench, which all ended with BENCH PASS in Verilator (the sign-off
bench check) and in the four-state simulator (``tools/bench_sim.sh``).

The review also recomputed, and found to close, the macro area and utilization, the west stack
(948 um with two 200 um channels), the pin counts on each edge, the lane cycle budget
(64 x 72 = 4,608 cycles with no spare cycle), the idle-cycle bandwidth (2 of 8 idle cycles in
72), the SRAM read path and the static drop on the Metal1 rails.

The plan of release 1.2, which recovers clock power by clock gates in the RTL and a planned clock
tree, had the same review. It found five faults, each fixed in that plan. Their states rest on
run 32, ``make signoff`` of release 1.2 from a clean checkout, in which the locked bench passed
on the gated RTL, the netlists passed the bench from random starts, 29 of 30 and 19 of 20
mutants were caught and both steppings passed the electrical and clock checks, and on the
power estimates of runs 25 and 34.

======  ========  =====================================  ==========================================  ========================================  ================
id      severity  failing case                           fix                                         covered by                                state
======  ========  =====================================  ==========================================  ========================================  ================
PR1     serious   the read-ahead queue cut to 16         the queue keeps 24 entries, the live        bench runs ``backpressure`` and           passes, bench
                  entries: ``frm_ready`` low across a    ramp's 16 and up to 8 of the next ramp's    ``switch_edge`` (``frm_ready`` low
                  switch holds the live ramp's 16, the   (specification, Frame output)               across ``B' + D``, frame 0 of the new
                  next ramp's read never starts and                                                  ramp presented at ``B' + D``)
                  nothing is loaded at ``B' + D``
PR2     moderate  power judged over the whole workload:  the target is set on the stimulus phase     run record of the measurement before the  done, runs 25
                  114,211 of its 163,923 cycles carry    alone (49,712 cycles, a sample in 8 of 9),  change and of release 1.2, from the same  and 34
                  no sample, so gating idle registers    from the same activity, by unit and group   activity (``make workload-power``)
                  in reset, setup and tail shows
                  savings that a streaming chip never
                  sees
PR3     serious   leaf clusters above 8 sinks or long    leaves of at most 8 sinks, trunk spacing    sign-off checks ``electrical`` (fan-out   passes, run 32
                  clock wires: the kit's fan-out limit   derived for 0.7 ns at the flow's            8 on clocks) and ``clocks`` (clock-pin
                  of 8 holds on clock nets, clock-pin    extraction, since B freezes A's tree and    slew at typical at most 150 ps) on both
                  slew at typical is held to 150 ps,     sign-off reads about 12% more wire          steppings
                  and B's 0.8 ns transition limit        capacitance
                  applies to A's frozen tree
PR4     serious   a gate in front of registers that      a gate replaces its registers' load         the locked bench on the gated RTL and on  passes, run 32
                  keep their hold multiplexer: a gate    enable, so no hold multiplexer stays        both netlists; mutants on the gated RTL
                  that opens wrongly changes nothing,    behind it
                  so no test sees a wrong enable
PR5     moderate  the new layout left unchecked by the   run once on release 1.2's B, the stepping   the extra rules on B's GDS of release     clean, run 33
                  kit's extra DRC rules, which the       for tape-out, and A marked not run          1.2
                  sign-off run leaves out above 10,000
                  cells
======  ========  =====================================  ==========================================  ========================================  ================

The plan of release 1.3, which builds B1 as a metal-only revision of B that holds the SRAM
enables low in scan shift, had the same review. It found five faults, each fixed in that plan.
Their states rest on run 37, a whole sign-off of B1 that passed every check but the record,
on run 38, the kit's extra DRC rules on B1's GDS, and on run 42, B1's sign-off with ``--record``
and its own checks in the working tree.

======  ========  =====================================  ==========================================  ========================================  ================
id      severity  failing case                           fix                                         covered by                                state
======  ========  =====================================  ==========================================  ========================================  ================
MR1     serious   a cluster that taps ``scan_en`` on an  one ``scan_en`` load a cluster, on its      sign-off check ``electrical`` on B1, and  passes, run 37
                  inverter and a NOR2 takes the nearest  first inverter, which drives every gate     the ECO's tap report (``make b1``,
                  net to 9 or 10 loads, over the         there; the tap is the nearest net of true   ``taps_before.txt``, ``taps_after.txt``)
                  library's fan-out of 8, and no buffer  polarity with a load free, wires below
                  may be added                           Via3 and at most 0.6 ns of transition
MR2     serious   B1 compared only with a rebuilt B      digests of release 1.2's B (DEF, GDS by     ``make b1-base-check`` ahead of the B1    passes, run 42
                  cannot show that it fits the           layer) in ``eco/``; the B1 build stops on   build, and ``b1-base-check-test`` (a
                  released B's base masks                any difference                              changed DEF and a GDS with a square on
                                                                                                     Metal4 fail)
MR3     moderate  each capture cycle still accesses      shift power and supply current are          the SRAM part of the scan shift check on  passes, run 42
                  the macros, so memory contents are     claimed, memory contents are not kept       B1 (every enable low in every shift
                  not kept through scan test             (specification, Clocks, resets and          cycle, each following its enable in 16
                                                         modes)                                      captures) and its negative run on B
MR4     moderate  the extra DRC rules judge layers that  none before the change, since the rules     the kit's extra rules on B1's GDS         clean, run 38
                  B1 freezes, so a marker there has no   ran clean on release 1.2's B (run 33);
                  metal fix                              they run again on B1
MR5     moderate  the locked bench holds ``scan_en``     the project's RTL check raises ``scan_en``  ``make check-men-rtl`` and                passes, run 42
                  low, so the mutant ``men = enable``    in mid-traffic on the patched RTL and       ``check-men-rtl-test`` (every pin caught
                  survives and no bench run sees the     asserts every enable low; the mutants of    high on the frozen RTL), in CI and in
                  ``~scan_en`` term                      the term are listed in ``signoff/pending``  ``make signoff``
======  ========  =====================================  ==========================================  ========================================  ================

The plan of release 1.4, which lays out C as a compact derivative in an outline of its own, had
the same review. It found four faults, each fixed in that plan. Their states rest on run 47, C's
whole sign-off with ``--record``, on run 49, C's own checks in the working tree, and on run 50,
the release run on a clean clone.

======  ========  =====================================  ==========================================  ========================================  ================
id      severity  failing case                           fix                                         covered by                                state
======  ========  =====================================  ==========================================  ========================================  ================
CR1     serious   an outline sized exactly at the die    C's core is a setting in whole sites and    ``die_area_um2`` in C's sign-off, and     passes, runs 47
                  area goal misses it once the core is   rows, 4,221 x 258 (die 2,046.24 x 997.92    the floorplan check on C with its         and 50
                  snapped to sites and rows              um, 2,041,984 um2), with the west column    negative test (a die one row taller
                                                         redone for 427.36 um                        fails at 2,049,719 um2)
CR2     serious   balancing on the earliest registers    C keeps the balance rule of A's tree and    ``make clock-tree`` on C (864 buffers,    passes, runs 49
                  breaks the 950-buffer budget and, in   is judged against A's 0.272 ns; the         1.546 ns, spread 0.247 ns), and B's       and 50
                  the shared balance step, A's and B's   earliest-register rule was not tried, so    digest and B1's byte comparison in the
                  builds                                 no setting of A changed                     release run
CR3     moderate  the south ports need two vertical      the vertical pin layers are a list          the floorplan check on C (21 ports on     passes, runs 49
                  layers, which the pin settings and     setting of the level, Metal2 and Metal4     each layer) and its negative test (a      and 50
                  the floorplan check allow only one of  for C, and the check tests membership       south port on Metal3 fails)
CR4     moderate  the SRAM-enable checks recognise only  each enable's gate is found by its logic    the SRAM-enable check on C's routed       passes, runs 49
                  B1's spare gates, so on C's            function from the kit's cell functions      netlist (12 pins on ``sg13g2_nor2b``      and 50
                  synthesized gate they pass or stop                                                 gates) with the tie-low and ungated
                  vacuously                                                                          self-tests, and a 21-case test of the
                                                                                                     finder
======  ========  =====================================  ==========================================  ========================================  ================

The plan of release 1.5, which lays out D as a 172.8 MHz speed grade of B1 in B1's socket, had the
same review. It found four faults, each fixed in that plan. Their states rest on run 51, B1's
routed layout timed at D's clock, on run 54, D's routed layout with its tree report, on run 55,
D's whole sign-off, on run 57, D's own checks, and on run 58, the release run on a clean clone.

======  ========  =====================================  ==========================================  ========================================  ================
id      severity  failing case                           fix                                         covered by                                state
======  ========  =====================================  ==========================================  ========================================  ================
SR1     serious   an SRAM clock offset of about 0.5 ns   each macro's need is the offset against     the tree report of D (``make d-tree``):   passes, runs 54,
                  within 0.1 ns passes at 0.4 ns, where  the earliest of its own capture registers   each of the 12 pins inside its window,    55 and 57
                  the slowest reads miss setup           at which its slowest read meets setup at    transitions of 36 to 47 ps at the
                                                         the slow corner, with the derates and the   typical corner, with its self-test (a
                                                         slew at its pin; each pin stands at least   pin behind a slower delay gate fails);
                                                         50 ps over it and at most 0.15 ns more,     sign-off setup of D at the slow corner
                                                         from a driver of its own beside the macro
SR2     serious   a register stage inside the sum loop   D's RTL is B1's with no change of its own,  D's RTL copied from B1's patched copy by  passes, runs 55
                  moves the write past the forwarding,   since every logic path closed at 5.787 ns   ``make d-rtl``; sign-off's equivalence    and 58
                  and a channel repeated at the new      in the flow; the sum loop keeps its         of D's netlist with it; no stage was
                  distance loses a sample                distance and forwarding                     added, so no directed runs were needed
SR3     moderate  the top is told that only the timing   the integration notes give D's supply       sign-off's power and drop on D over the   passes, runs 55
                  views change, while D draws about a    current and static drop beside B1's         streaming window, and the integration     and 57
                  quarter more current                                                               notes' D section
SR4     serious   "held to B's limits" takes B's frozen  D has its own locked limits: C's with       D's sign-off with ``frdemod_d.limits``    layout passes,
                  table and ECO goals, and its 6.944 ns  ``clk_core`` at 5.787 ns, A's die area and  (period 5.787 ns, frozen ports, pins,     runs 55 and 58;
                  period lets D pass at any period up    a frozen table of ports, pins, pin order    pin order and outline against B1's        function passes,
                  to 6.944 ns                            and outline against B1's routed layout      routed layout)                            run 72; no
                                                                                                                                               release run yet
======  ========  =====================================  ==========================================  ========================================  ================

At release 1.5 the case ``core_reset`` failed at D's clock ratio in its own set-up. Its probe
'request held across a one-cycle core reset' searched only core edges 2 to 4 after the request
for one whose refusal window holds a ring edge, and at 5.788 ns against 50 ns none does. The
bench now also tries the later core edges in the request's ring cycle and a later start. It
finds a placement at any core period from 5.0 to 8.0 ns and drives the same stimulus at 6.944 ns
(``runs/27_reset_probe.rst``). D's bench, gate-level runs, coverage and mutants pass with
it (run 72), and D's release run signed it off (run 76).

The plan of E, the two-lane derivative, had the two findings below. Their states rest on run 80,
the two-lane cases in the four-state simulator, and run 83, E's whole sign-off.

======  ========  =====================================  ==========================================  ========================================  ================
id      severity  failing case                           fix                                         covered by                                state
======  ========  =====================================  ==========================================  ========================================  ================
ER1     serious   frame reads with priority starve the   the specification's bounded wait: a         ``lanes2_backpressure`` holds             passes, runs 80
                  unwrap writes after a long             waiting write takes the port after 3        ``frm_ready`` low from a ramp's first     and 83; CI
                  backpressure, so the next ramp's last  cycles, so the last write of a ramp is      frame to 112 cycles before the next
                  frames leave with an old ramp's flux   done before its reads start; the plan       ramp's, with a check that every write in
                                                         states the wait and the margin              that stretch replaces another flux; the
                                                                                                     same on B1's RTL (``backpressure_hold``)
ER2     moderate  the die-area goal locked after the     E's outline fixed from its first            the floorplan check on E (sites, rows,    passes, runs 78
                  first full pass that it should judge   synthesis by the 52% rule, in whole sites   die of at most 2,594,333 um2) with its    and 83; goal not
                                                         and rows, before any floorplan; a later     negative test; E's sign-off under the     locked yet
                                                         RTL change must fit inside it               locked goal once it is locked
======  ========  =====================================  ==========================================  ========================================  ================

In the held stretch 225 frames were read in 231 cycles while 6 unwrap writes waited exactly the 3
cycles of the bound (run 80). The seventh write that the review counted lands after the reads end.
