frdemod interface reference
===========================

This is what is seen at the ports and registers of ``frdemod``. The arithmetic and the schedule
behind it are in the specification (``specification.rst``). All ports are synchronous to the
clock given in the table, sampled and driven at its rising edge.

Ports
-----

========================  =====  ==========  ==============================================
port                      dir    clock       function
========================  =====  ==========  ==============================================
``clk_core``              in     -           core clock, 144 MHz
``rst_core_n``            in     async       core reset, active low
``smp_valid``             in     clk_core    a sample is present
``smp_data[15:0]``        in     clk_core    frequency sample, two's complement
``smp_chan[6:0]``         in     clk_core    channel index of the sample
``ramp_strobe``           in     clk_core    flux-ramp boundary strobe
``frm_valid``             out    clk_core    a frame is presented
``frm_flux[31:0]``        out    clk_core    unwrapped flux, two's complement, 2^16 per flux quantum
``frm_chan[6:0]``         out    clk_core    channel index of the frame
``frm_ready``             in     clk_core    the packetizer takes the frame
``clk_ring``              in     -           register ring clock, 20 MHz
``rst_ring_n``            in     async       ring reset, active low
``ring_in_valid``         in     clk_ring    a ring byte is present
``ring_in_sop``           in     clk_ring    the byte starts a packet
``ring_in_data[7:0]``     in     clk_ring    ring byte
``ring_out_valid``        out    clk_ring    a ring byte is sent
``ring_out_sop``          out    clk_ring    the byte starts a packet
``ring_out_data[7:0]``    out    clk_ring    ring byte
``scan_en``               in     -           scan shift enable; low in functional mode
``scan_mode``             in     -           scan mode, bypasses the reset synchronizers
``scan_in[8:0]``          in     -           scan chain inputs (chains 0 to 7 ``clk_core``, 8 ``clk_ring``)
``scan_out[8:0]``         out    -           scan chain outputs
========================  =====  ==========  ==============================================

``ramp_strobe`` may be a pulse of any length. Only its rise counts. ``scan_out`` is low in the
RTL, where the chains are not yet stitched.

Resets
------

Each reset is asserted asynchronously. The domain leaves reset at the second rising edge of its
clock at which its reset pin is sampled high, and it takes its inputs from the third. No port
accepts a transfer while its domain is in reset: samples and strobes are ignored, ``frm_valid``
is low, ring bytes are ignored and ``ring_out_valid`` is low.

A core reset alone clears the datapath, the registers, the counters, the state-valid bits, the
sample-seen bits and the calibration set state (active set 0, no switch pending, nothing
locked). SRAM contents are kept. The ramps after the reset use set 0's calibration words as they
stand, and no frame depends on the sums, the unwrap state or the frame buffer from before the
reset. While the ring node sees the core in reset, it answers every request addressed to this
block with the not-accepted status, and it forwards other packets as usual. The node sees the
core reset through its own synchronizer, two ring edges late, and the ring edges at which a
request meets a core reset are given under First cycles after a reset.

A ring reset alone clears the ring node. Demodulation, the registers and the frames go on. A
request that the core has already taken is completed in the core, so a write cut by a ring reset
is either done or not done. The response of a cut request is lost.

First cycles after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tables give the first cycle in which each port takes part in a transfer after a reset. Edges
are counted from the first rising edge of the domain's clock at which its reset pin is sampled
high, which is edge 1. A core reset also clears ``CTRL.enable``, so no sample or strobe has an
effect, and no frame is presented, until a ring write sets it again. The first transfers that the
core takes after its reset are therefore register requests.

==========================================  ====================================================
port (``clk_core`` edges)                   first cycle after ``rst_core_n`` rises
==========================================  ====================================================
``smp_valid``, ``smp_data``, ``smp_chan``   sampled from edge 3, but no sample is accepted until
                                            ``CTRL.enable`` is set again
``ramp_strobe``                             sampled from edge 3, where a high strobe is a rise,
                                            but no boundary is taken until ``CTRL.enable`` is
                                            set again
``frm_valid``, ``frm_flux``, ``frm_chan``   ``frm_valid`` low from the fall of ``rst_core_n`` to
                                            cycle ``B + D`` of the first ramp reported after the
                                            reset, in which its frame 0 is presented
``frm_ready``                               no effect while ``frm_valid`` is low, so the first
                                            transfer is at edge ``B + D + 1`` at the earliest
register requests                           taken when the ring node raises the request after
                                            edge 4, refused when it rises before edge 4
==========================================  ====================================================

The ring node raises its request to the core at ring edge ``e + 2``, where ``e`` is the ring edge
that samples the request's last byte. A request that is already high at core edge 4 is answered
as not accepted, and the core acknowledges the refusal at core edge 35. The ring node drives the
first byte of that response from the fourth ring edge after core edge 35. A request can be high
this early only when no ``clk_ring`` edge samples ``rst_core_n`` low, or when edge ``e + 1``
alone does. In silicon a request raised close to core edge 4 may fall on either side of it.

The outcome of a request for this block depends on the ring edges that sample ``rst_core_n`` low,
counted from ``e``. The first row that applies gives it:

====================================  ==========================================================
``rst_core_n`` sampled low at         outcome
====================================  ==========================================================
edge ``e - 1`` or ``e``               answered at once as not accepted, and not passed to the
                                      core
an edge from ``e + 2`` on, before     answered as not accepted (core reset during a ring
the node takes the core's             request, under Requests that meet)
acknowledge
edge ``e + 1``                        passed to the core at ``e + 2``, and taken or refused by
                                      the core as the table above gives
none of these                         passed to the core at ``e + 2``
====================================  ==========================================================

Counted in ``clk_ring`` edges from the first at which ``rst_core_n`` is sampled high, a request
whose last byte is sampled at edge 2 or later is therefore passed to the core, and one whose last
byte comes at edge 0 or 1 is answered at once as not accepted.

B1, C, D and E behave as the table gives. A and B, built from the frozen RTL, withdraw the request
also for a core reset sampled at edge ``e + 1`` alone, and answer it as not accepted even where
the core has taken it.

=================================================  ============================================
port (``clk_ring`` edges)                          first cycle after ``rst_ring_n`` rises
=================================================  ============================================
``ring_in_valid``, ``ring_in_sop``,                taken from edge 3, and bytes at edges 1 and
``ring_in_data``                                   2 are ignored
``ring_out_valid``, ``ring_out_sop``,              low from the fall of ``rst_ring_n`` to edge
``ring_out_data``                                  4, and the byte taken at edge 3 is driven
                                                   from edge 4 to edge 5
=================================================  ============================================

Samples and strobe
------------------

A sample is accepted at every edge at which ``smp_valid`` is high, the core is out of reset and
demodulation is enabled. The channelizer's pattern leaves at least one cycle without a sample in
every 9. An input pattern with 15 consecutive samples may cost a sample when a lane needs the
cycle (``COLLISION_COUNT``). Ramps, boundaries and early strobes are defined in the
specification under Ramps and boundaries.

Frames
------

Frames of one ramp are sent in channel order, 0 to 127, frame 0 presented in cycle ``B + D``
after the boundary ``B`` that closed the ramp (``D`` = 9,300, 4,712 or 3,200 for one, two or three
lanes). A frame is transferred at an edge at which ``frm_valid`` and ``frm_ready`` are both high.
``frm_valid`` does not fall, and ``frm_flux`` and ``frm_chan`` do not change, while a frame waits
for ``frm_ready``, except at the start of the next ramp's frames. From cycle ``B + D`` until the
ramp's last frame is transferred or withdrawn, the next frame is presented in the cycle after each
transfer. With ``frm_ready`` held high the 128 transfers therefore take place at edges
``B + D + 1`` to ``B + D + 128``, and ``frm_valid`` is low outside those cycles.

At cycle ``B' + D`` of the next reported ramp the unsent frames of the previous ramp are discarded
and counted in ``DROP_COUNT``, one a cycle (Registers). A frame that waits on the port and is not
transferred at edge ``B' + D`` is withdrawn and counted with them, and frame 0 of the new ramp is
presented in cycle ``B' + D`` in its place. With ``frm_ready`` high its transfer is therefore at
edge ``B' + D + 1``, whatever ``frm_ready`` did before. A channel that had no sample in its ramp
sends its previous flux (zero if it has none) and is counted in ``MISSING_COUNT``.

Register ring
-------------

Bytes travel on the ring at one byte a ``clk_ring`` cycle while ``*_valid`` is high. A packet is
7 bytes, the first marked by ``*_sop``, and its bytes may have idle cycles between them. Every
byte on the ring belongs to a 7-byte packet, which is shorter only when a new ``sop`` cuts it. A
packet whose first byte is not this block's node address (``0x3C``) is forwarded unchanged, with
its idle cycles: each byte sampled at ``ring_in`` at edge ``e`` is driven on ``ring_out`` from edge
``e + 1`` to ``e + 2``. A request addressed to this block is taken off the ring, executed, and
replaced by a response, which the node sends once the access is complete, as 7 bytes on
consecutive cycles. The master keeps at most one request outstanding on the whole ring, and it
sends its next packet only after the response has returned. A packet that arrives while the node
holds a request of its own, from the request's last byte until the response's last, is
discarded. A packet cut short by a new ``sop`` is discarded if it was addressed to this block and
forwarded as it came otherwise.

=====  =======================================  ===========================================
byte   request                                  response
=====  =======================================  ===========================================
0      node address, ``0x3C``                   ``0x00``, the master
1      command: ``0x01`` write, ``0x02`` read   status: the command when accepted, the
                                                command with bit 7 set when not accepted
2      register address                         register address
3-6    write data, bits 31:24 first; any value  read data of an accepted read, bits 31:24
       for a read                               first; zero otherwise
=====  =======================================  ===========================================

A request is not accepted when the ring node sees the core in reset (First cycles after a reset),
when the command is neither write nor read, when the address is not in the map, when it writes a
read-only register, or where the table below says so.

Control outputs
---------------

The control outputs have a defined value in every cycle from their domain's reset on, whether or
not they qualify a transfer. Edges are counted as under First cycles after a reset.

====================  ========================================================================
output                value
====================  ========================================================================
``frm_valid``         low from a core reset to cycle ``B + D`` of the first ramp reported after
                      it, then high while a frame is presented (see Frames) and low otherwise
``ring_out_valid``    low from a ring reset to edge 4, then high for each forwarded byte and for
                      the 7 bytes of a response, and low otherwise
``ring_out_sop``      low from a ring reset to edge 4, then high with the first byte of a
                      response, and outside a response equal to ``ring_in_sop`` two edges
                      earlier, whether or not that byte is forwarded
``ring_out_data``     zero from a ring reset to edge 4, then the response byte, and outside a
                      response equal to ``ring_in_data`` two edges earlier
====================  ========================================================================

``ring_out_sop`` and ``ring_out_data`` qualify a byte only while ``ring_out_valid`` is high. The
first byte of a request for this block, which the node takes off the ring, shows two edges later
as ``ring_out_sop`` high with ``ring_out_valid`` low, so a receiver must ignore ``ring_out_sop``
while ``ring_out_valid`` is low. ``frm_flux`` and ``frm_chan`` have no reset. They are unknown
until the first frame after power-up, and while ``frm_valid`` is low they keep the last frame
presented, also through a core reset.

Registers
---------

All registers are 32 bits wide, in the core domain, and reset by the core reset. Bits not listed
read as zero and are ignored on write.

=======  ===================  ======  =========  ==================================================
addr     name                 access  reset      fields
=======  ===================  ======  =========  ==================================================
0x00     ``ID``               RO      see text   [31:8] ``0x465244``, [7:0] ``LANES``
0x01     ``CTRL``             RW      0          [0] ``enable``
0x02     ``STATUS``           RO      0          [0] active set, [1] switch pending, [2] old set
                                                 locked, [3] a ramp is open
0x03     ``COMMAND``          WO      0          [0] ``switch``, [1] ``clear`` the counters; reads 0
0x04     ``RAMP_PERIOD``      RW      0xFFFF     [15:0] positions from this one on are blanked
0x05     ``BLANK``            RW      0          [15:0] ``start``, [31:16] ``stop``
0x10     ``CAL_CTRL``         WO      0          [6:0] channel, [8] memory (0 ``cal_carrier``,
                                                 1 ``cal_curve``), [9] operation (0 read,
                                                 1 write); reads 0
0x11     ``CAL_DATA_LO``      RW      0          word bits [31:0]
0x12     ``CAL_DATA_HI``      RW      0          word bits [63:32]
0x20     ``SAT_COUNT_I1``     RO      0          [15:0] saturations of ``sums_i1``
0x21     ``SAT_COUNT_Q1``     RO      0          [15:0] saturations of ``sums_q1``
0x22     ``SAT_COUNT_I2``     RO      0          [15:0] saturations of ``sums_i2``
0x23     ``SAT_COUNT_Q2``     RO      0          [15:0] saturations of ``sums_q2``
0x24     ``MISSING_COUNT``    RO      0          [15:0] frames of channels without a sample
0x25     ``DROP_COUNT``       RO      0          [15:0] frames discarded unsent
0x26     ``EARLY_COUNT``      RO      0          [15:0] early strobes
0x27     ``COLLISION_COUNT``  RO      0          [15:0] samples discarded for a lane read
0x28     ``RAMP_COUNT``       RO      0          [15:0] reported ramps closed
=======  ===================  ======  =========  ==================================================

Counters stop at 0xFFFF. Each counts its event a fixed number of ``clk_core`` edges after the
event's cause, with one lane or more:

=====================================  =======================================  ==================
counter                                cause                                    counted at edge
=====================================  =======================================  ==================
``SAT_COUNT_I1`` to ``SAT_COUNT_Q2``   a saturating sample accepted at edge     ``j + 11``
                                       ``j``
``EARLY_COUNT``, ``RAMP_COUNT``        a strobe rise sampled at edge ``B``      ``B + 2``
``COLLISION_COUNT``                    a sample discarded at edge ``j``         ``j + 2``
``MISSING_COUNT``                      channel ``c`` without a sample in the    ``B + 116 +
                                       ramp closed at ``B``                     c * 72 / LANES``
``DROP_COUNT``                         ``N`` frames discarded at ``B' + D``     ``B' + D + 2`` to
                                                                                ``B' + D + N + 1``,
                                                                                one a cycle
=====================================  =======================================  ==================

``COMMAND.clear`` sets every counter to zero at the edge after the core takes the write. An
increment due at that edge is lost, and one due later is counted after the clear, even where its
cause came before the clear.

A write to ``CAL_CTRL`` accesses the word of the given channel and memory in the inactive set.
A write access stores ``{CAL_DATA_HI, CAL_DATA_LO}``. A read access loads the word into
``CAL_DATA_HI`` and ``CAL_DATA_LO``. The response is sent after the access. A write access is
not accepted, and nothing is written, while a switch is pending or the old set is locked. The old
set is locked from the edge of the boundary at which the switch takes effect for ``D`` cycles. A
``COMMAND.switch`` is not accepted under the same condition. With ``switch`` and ``clear`` both
set and the switch not accepted, the counters are still cleared.

Requests that meet
------------------

======================================  ====================================================
requests                                outcome
======================================  ====================================================
two lanes on one memory                 never meet: the read windows of the lanes are apart
lane and ring in one idle cycle         the lane reads; the ring access waits for the next
                                        idle cycle that no lane claims
reference generator and any other on    the sample's read goes first; lanes and the ring
``cal_carrier``                         use only idle cycles
lane read and a sample with no idle     the sample at the window's last edge is discarded and
cycle in the window                     counted in ``COLLISION_COUNT``
unwrap write and frame read on          the frame read goes first; the write waits at most 3
``frame_buffer``                        cycles, then goes first; every word is written before
                                        its frame is read
frame waiting at ``B' + D`` of the      withdrawn and counted in ``DROP_COUNT``; frame 0 of the
next ramp                               new ramp is presented in that cycle
set switch and a write to the old set   requests are taken in ring order; a write before the
                                        switch is done; from the switch until the lock ends a
                                        write is not accepted
second switch while one is pending or   not accepted
locked
repeat of a channel 1 to 3 samples      forwarded; sums equal accumulation in order of arrival
apart in the accumulate loop
sample at the boundary edge             belongs to the new ramp, position 0
strobe rise and set switch pending      the switch takes effect at that boundary
counter increment and ``clear``         clear wins at its edge (Registers)
core reset during a ring request,       the request is answered as not accepted
sampled from ring edge ``e + 2`` on,
before the node takes the acknowledge
core reset sampled at ring edge         the request is raised at ``e + 2``, and the core takes
``e + 1`` alone                         it and accepts it, or refuses it, as under First cycles
                                        after a reset
core reset after the core has written   the word stays in the SRAM, also where the request is
a calibration word                      answered as not accepted
ring reset during a core access         the access completes in the core; no response
ring reset as the core takes a request  the core executes the whole command, since the command
                                        fields keep their values through a ring reset
core reset as the ring takes a          the ring node sends the whole response of the request
response                                finished before the reset, or not accepted; a request
                                        found waiting after a core reset is refused from the
                                        core's 32nd cycle after it
packet directly behind a request for    discarded, for this node or another, until the
this node                               response's last byte has been sent
======================================  ====================================================
