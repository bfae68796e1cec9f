Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the
plan. They worked concrete cases through it and reported the faults below, each with its failing
case. Every fix is part of the specification. The last column gives the state of the covering
test or run at the commit that last changed this table: the bench runs pass in both simulators, and the runs are those of
``runs/``.

======  ========  =====================================  ==========================================  ==================================  ===============
id      severity  failing case                           fix                                         covered by                          state
======  ========  =====================================  ==========================================  ==================================  ===============
DR1     serious   a set switch at boundary B: the lanes  ramp tag {parity, set} from the boundary;   bench run ``calibration``           passes
                  refine the ramp closed at B with the   old set locked for D cycles; writes to it
                  new set, or read a set-0 word that     and a second switch not accepted
                  the ring rewrote at B+200
DR2     serious   ``rst_core_n`` low for one core cycle  a request found high after a core reset     bench runs ``short_core_reset``,    passes
                  while the ring holds a write request:  is answered as not accepted; a taken        ``ring_reset``, ``core_reset``
                  the core ignores it and the ring       request completes across a ring reset
                  waits for the acknowledge forever
DR3     serious   ``unwrap_state`` word 0 after          state-valid bit for each channel, cleared   bench runs ``core_reset``,          passes
                  power-up reaches the frames; a         by the core reset; seen bit for each        ``missing``; four-state reset
                  channel without samples reads stale    channel and bank; first ramp after reset    simulation
                  sums                                   or enable not reported
DR4     moderate  channel 5 at t and at t+3: port A      three-stage loop stated; forwarding of      bench run ``order``                 passes
                  reads the address port B writes, and   {bank, channel} repeats one to three
                  a two-stage forward loses a product    samples apart
DR5     moderate  ``frm_ready`` low for 5,000 cycles:    unsent frames discarded and counted at the  bench runs ``backpressure``,        passes
                  ramp n+2 overwrites ramp n's page      next ramp's start; D between the last
                  before its frames are sent             result of its ramp and the first of the     ``switch_edge``
                                                         ramp after next
DR6     moderate  a quarter-scale tone over 32 samples   products shifted right by 9 bits, so full   bench runs ``long_ramp``,           passes
                  saturates full-width 32-bit sums       scale over 65,535 positions fits in 31      ``saturation``
                                                         bits; saturation counted
DR7     moderate  plan's SRAM figures differ from the    Liberty figures quoted; two delay cells of  placed and routed timing runs;      passes
                  kit's slow Liberty (5.31 to 5.38 ns    hold padding budgeted on each data and      hold-buffer share script
                  clock to output, positive MEN/WEN      address pin
                  setup, up to 1.08 ns hold)
DR8     moderate  north macro row needs 2,124 um of a    ``unwrap_state`` on the east edge, turned   first floorplan run; floorplan      passes
                  2,185 um core with ``unwrap_state``    with its pins west; frame pins between it   check
                  in it                                  and ``frame_buffer``
======  ========  =====================================  ==========================================  ==================================  ===============

A second review of the plan worked six more cases through it. Each directed test in the table
was first run on the design as it stood. There, ``backpressure`` failed on DR12, ``ring_reset``
and ``short_core_reset`` tripped the bridge assertions of DR10, and the tests of DR9, DR11, DR13
and DR14 passed, so those cases needed no change of the design. The first fix of DR10 still
tripped ``response_steady`` in ``short_core_reset``. A one-cycle core reset can fall between two
ring edges, so the ring node never sees it and may still take the response of the request
finished before it, while the core, finding the request high, rewrote the response fields for its
refusal. The refusal now waits.

======  ========  =====================================  ==========================================  ==================================  ===============
id      severity  failing case                           fix                                         covered by                          state
======  ========  =====================================  ==========================================  ==================================  ===============
DR9     serious   ``frm_ready`` released shortly before  held by the design: a waiting unwrap        bench run ``backpressure``          passes
                  ``B' + D``: the old ramp's frames are  write takes the port after 3 cycles, so     (release at ``B' + D - 60``, -45
                  read every cycle, the new ramp's last  every write of a ramp lands 16 cycles       and -30, then high); assertion
                  writes wait, and its reads overtake    before its page is read                     ``write_first``
                  them and send the older page's flux
DR10    serious   a ring reset while the core takes a    command and response fields have no         bench runs ``ring_reset`` and       passes
                  request clears the held command, and   reset; the ring writes the command only     ``short_core_reset`` (reset
                  a core reset clears the response       with its request low, the core writes the   sweeps across the bridge);
                  while the ring takes it: zeros or a    response only with its acknowledge low,     assertions ``command_steady`` and
                  mixture are executed or returned       and a request found high after a core       ``response_steady``
                                                         reset is refused only from the core's
                                                         32nd cycle, after the ring has taken any
                                                         response it saw before the reset
DR11    serious   an early strobe during the lanes'      held by the specification: an early strobe  bench run ``blanking`` (early       passes
                  reads reuses the bank that they still  is ignored, the ramp goes on in its bank,   strobes at 4,608, 6,608 and 9,214
                  read                                   and the lanes finish the earlier ramp       positions, boundary at 9,216)
DR12    moderate  a frame waits on the port at           the waiting frame is withdrawn and counted  bench runs ``backpressure`` and     passes
                  ``B' + D``: held, it leaves after      as dropped, and frame 0 of the new ramp is  ``switch_edge``
                  ``B' + D`` and is stamped with the     presented in cycle ``B' + D``; the only
                  new ramp's count; withdrawn, it        exception to a steady waiting frame
                  breaks valid/ready
DR13    moderate  a channel without samples since        held by the specification and the design:   bench run ``missing`` (channel 5    passes
                  reset repeats power-up SRAM contents   such a frame is zero, counted as missing,   never sampled, channel 9 from the
                  as its flux                            and leaves the state not valid              third ramp), in the four-state
                                                                                                     simulator and from random starts
DR14    moderate  a packet directly behind a request     the master keeps at most one request        bench run ``ring_reset`` (packets   passes
                  meets a busy node with no flow         outstanding on the whole ring; a packet     directly behind a request and
                  control: it may be forwarded into the  that arrives while the node holds a         after its response)
                  response, held, or lost                request is discarded
======  ========  =====================================  ==========================================  ==================================  ===============

The review also recomputed, and found to close, the macro area and utilization, the west stack
(948 um with two 200 um channels), the pin counts on each edge, the lane cycle budget
(64 x 72 = 4,608 cycles with no spare cycle), the idle-cycle bandwidth (2 of 8 idle cycles in
72), the SRAM read path and the static drop on the Metal1 rails.
