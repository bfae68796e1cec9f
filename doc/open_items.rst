frdemod open items
==================

These items stay open at release 1.8, each with its reason. None of them fails a check of the
sign-off command or an own check. The README lists the main ones one line each.

Mutants
-------

Four mutants of sign-off's draw are not caught, and each stands in ``signoff/pending`` with its
reason.

* Two mutants in the frame output's read-ahead survive the locked bench, as in release 1.1, and
  stand in ``signoff/pending`` with their reasons. By reasoning (no tool has proved it) neither
  can change an output. The clear of the old ramp's ``rd_active`` at the switch is repeated by the
  next read start before anything reads it. The ``total < DEPTH`` guard on a read of the live ramp
  never binds. While the next ramp is read ahead, such a read needs fewer live entries than
  ``to_live``, which starts at 16 and falls by one each cycle, in which at most one entry of the
  next ramp is read, so the queue holds fewer than 16 entries. Outside that window only the live
  ramp has entries, at most 16 of the 24. No own check reaches either mutant, and the sign-off
  command's proof gets 20 s of CPU time whatever its ``patience``. The queue keeps its 24
  entries, the live ramp's 16 and up to 8 of the next ramp's (specification, Frame output). With
  16 the next ramp's reads would never start while ``frm_ready`` holds the live ramp's 16 entries
  across a switch, so the queue is no area-recovery candidate unless a derivation shows that a
  smaller read-ahead limit keeps the port full.

* Mutants 8 and 19 of B1's draw, the wrapper without its scan term, are set aside by the sign-off
  command's rule and not caught by the locked bench, which never raises ``scan_en``. They are
  listed in ``signoff/pending``, and the project's RTL check of the SRAM enables fails on that form.

Ring node and core reset
------------------------

* A calibration write access that the core has completed stays in the SRAM when a core reset
  follows, also where the request is then answered as not accepted (interface reference, Requests
  that meet). The core reset clears the core's record of the access, so neither side can report
  it. The placement sweep finds it only in the ``CAL_CTRL`` case, with the reset falling after the
  core's write of the word: 439 of 5,958 placements at 6.944 ns and 308 of 7,416 at 5.787 ns
  (run 104).

* A and B are built from the frozen RTL and keep the ring node of release 1.7. A request whose
  last byte is followed by a core reset that only ring edge ``e + 1`` samples is answered there as
  not accepted, and the core may execute it after the reset. B1, C, D and E carry the change.

* The sweep tries 434 core phases at 6.944 ns, which are all of them, but 500 of the 5,787 at
  5.787 ns, and a reset edge is kept 0.3 ns from every clock edge, so intervals under 0.6 ns take
  none (run 104). A count of the interval pairs over every phase gives the same number per request
  as the sweep ran.

Test gaps
---------

* D's coverage misses line 215 of D's copy of ``frd_ring_node.sv`` (line 206 before the ring
  node's change), the refusal in ``ISSUE`` of a request decoded
  while the core was up, which B1's reaches (run 88, ``runs/28_release_1_6.rst``). On B1 the core
  reset of ``core_reset`` falls in the ring cycle that samples the last byte of ring operation 275,
  so the synchronized ``core_up`` falls between the decode and the issue. At 5.787 ns the same
  reset falls 269 ns after the operation's start instead of 323 ns, ends before that byte is
  sampled, and the node refuses the request at its decode. No locked case reaches the branch at
  D's period, so it is a gap of D's tests that only a new case or a change of the locked bench
  could close. On B1 the event is covered but not checked, since that operation's expected
  status accepts any response.

* The held-request probe cannot see a refusal one core edge late at most periods, 6.944 ns among
  them, since no ring edge can fall between core edges 35 and 36 as well as between 34 and 35
  (``runs/27_reset_probe.rst``). This predates the bench of release 1.6.

* The held-request probe's placement rule was modelled at every phase of the two clocks, but
  simulated only at the seven periods of CI and 301 periods 0.01 ns apart (run 63).

* In E's held-backpressure run 225 frames are read in 231 cycles while 6 unwrap writes wait the
  3-cycle bound (run 80). Every ramp's tightest read-after-write margin is elsewhere, 3 cycles
  between the last write at about ``B + 4,693`` and the first read at ``B + D - 16``, and a scratch
  RTL without the forced write failed the workload too, so the hold pattern is not the only test
  that sees a starved write.

* In CI the four-state reset check runs on the RTL, where no list of gated registers exists, so
  its gated-register part runs only in ``make signoff`` on both routed netlists.

Layout
------

* Density: the block holds no fill, and the kit's density rules failed on release 1.0's A alone
  (run 13). No later layout of any stepping had its density checked, and sign-off's DRC says so
  ("density was not checked", run 94). The top fills the chip (integration notes, Fill and
  density).

* The kit's extra DRC rules take 78 to 176 minutes here, and a release of over 10,000 cells
  leaves them out. They ran clean on release 1.2's B (run 33), on B1, the stepping for
  tape-out (run 38), on C (run 48), on D (run 56), on A (run 61) and on E (run 86, 4,685 s),
  each from a local copy of the configuration, so every stepping has now passed them.

* The spread of clock arrival over the ``clk_core`` registers grew from 0.226 ns to 0.272 ns at
  the slow corner with the gates and the coarser balance, which the hold repair absorbs. C's tree
  spreads 0.247 ns with the same rule. Balancing on the earliest register of a branch as well as
  on its latest was not tried in any stepping.

* D's early SRAM clock pins are placed by the slow corner's timer at the tree step and again at
  global route, and ``cal_curve`` ends 1 ps inside the top of its window after extraction. D's tree
  uses 928 of the 950 clock cells allowed.

* E's tree meets its three limits with little to spare: 1,118 of 1,120 buffers and inverters and a
  spread of 0.259 ns against 0.272 ns, and a balance step of 0.13 ns instead of 0.125 ns gives a
  spread of 0.344 ns (run 79). Two of E's trial layouts overflowed one gcell edge at global route,
  so E's routing margin is thin, and a change of its netlist or floorplan must be judged there
  again.

* Only the placer's arrangement of E's lanes, one above the other, was laid out. The side by side
  arrangement and a north place of ``unwrap_state`` were not tried, since the stacked one left no
  failing or near endpoint at global route.

* C gives every tied pin a tie cell of its own (3,754 ties against B1's 1,696), because its flow
  does not time a constant net and sign-off does. A, B and B1 keep their shared ties, which
  sign-off passes there.

Scan
----

* In A and B, scan shift reads and writes the SRAMs, because their enables come from scan
  flip-flops. B1 holds the enables low in shift, but a capture cycle can still access a macro, so
  memory contents are not kept through scan test in any stepping. The path from ``scan_en`` to
  the enables is timed by the project's own report (``make enable-pins``), since both sign-off
  modes hold ``scan_en`` constant.

Estimates
---------

Figures marked (est.) rest on the kit's SRAM Liberty or its datasheets.

* Sign-off's power tool adds a flip-flop's unconditioned clock-pin table to the table whose state
  holds, so its register power reads about twice the Liberty's for an idle flip-flop (run 40,
  ``runs/20_b1_stepping.rst``). The own estimate reads the tables as Liberty defines them, and
  ``make workload-power-clock-test`` holds it to that. Sign-off's windowed saving of release 1.2
  (-32.3%) therefore overstates the own estimate's (-29.1%).

* The pessimistic ``shift`` macro figure adds a write-through on every port in every cycle
  whether the port is enabled or not, so it does not show B1's saving (39.5 against 36.1 mW).

* The ``shift`` drop was solved by the router's solver and scaled to sign-off's by a ratio
  measured on release 1.0's layout, and capture cycles were not simulated.

* D's drop inside the macros was not modeled. Its ``shift`` power equals B1's total to the
  0.01 mW (run 62), but run 39 kept no group figures for B1 to compare.

Methods and records
-------------------

* Run 42 recorded A's and B's figures with ``--only power,ir`` in the working tree, and B1's with a
  whole run there, because a clean-checkout record of three steppings (run 41) would not have left
  time for the release run.

* C's figures were recorded by a whole ``--record`` run in the working tree (run 47), and the
  release run on a clean checkout compared them with the record.

* A port budget may count from a spare flip-flop's clock pin, since the sign-off command's
  ``sdc.tcl`` takes the register nearest the mean arrival among all registers (A's ``func`` file
  at the slow corner names ``spare_port_south_flop_0`` for ``clk_ring``). The timing is the same,
  and a fix that takes that flip-flop leaves its clock pin where it is.

* The case generator's new directed run shares the shape of the other scenarios' set-up lines,
  which the repository's duplicate scan lists as one pair.

* The design is flat, so there is no flat-timing script across levels.
