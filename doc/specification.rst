frdemod specification
=====================

``frdemod`` is the flux-ramp demodulator of a microwave SQUID multiplexer readout chip. It
takes the channelizer's frequency samples of 128 time-multiplexed channels, demodulates each
channel against the flux ramp at the first and second harmonic, refines the phase of every
channel once per ramp, unwraps it into a running flux and sends one 32-bit flux frame per
channel and ramp to the packetizer, in channel order and at a fixed offset from the ramp
boundary. It is one flat hardened level in IHP SG13G2, clocked at 144 MHz, with eight SRAM
macros. The ports and registers are given in the interface reference (``interface.rst``). This
document fixes the arithmetic, the schedule and the physical plan.

The parameter ``LANES`` sets the number of refinement lanes (1 to 3). The value is chosen after
the trial synthesis, and the choice is recorded in the README.

Data flow
---------

Samples are accepted on every core cycle in which ``smp_valid`` is high. The nominal pattern is
8 valid cycles in 9, with channels 0 to 127 in ascending order, so each channel receives one
sample every 144 cycles (1 MS/s). Any order is accepted, including repeats of one channel in
consecutive cycles.

#. The ramp timer counts the position ``p`` of every sample in core cycles since the boundary
   and selects the sum bank.
#. The reference generator reads the channel's carrier word, forms the carrier phase and looks
   up cosine and sine of the phase and of twice the phase.
#. The demodulator multiplies the sample by the four references and adds each product to the
   channel's sum in the current bank of ``sums_i1``, ``sums_q1``, ``sums_i2`` and ``sums_q2``.
#. At each boundary the closed ramp receives its tag and is handed to the refinement lanes,
   which read the finished bank in idle input cycles, estimate the phase by CORDIC and refine
   it by six Newton iterations against the channel's stored SQUID-curve harmonics.
#. The unwrap adds the wrapped phase difference to the channel's running flux in
   ``unwrap_state`` and writes the flux into ``frame_buffer``.
#. The frame output sends the ramp's 128 frames in channel order from the fixed offset ``D``
   after the boundary that closed the ramp.

Ramps and boundaries
--------------------

Cycles are numbered by the rising edges of ``clk_core`` at which the ports are sampled. A
*strobe rise* is an edge at which ``ramp_strobe`` is sampled high after being sampled low at the
previous edge.

While demodulation is enabled (``CTRL.enable``), a strobe rise is a *boundary* unless it is
early. It is early when a ramp is open and its position is below the shortest supported ramp,
``MIN_RAMP``. An early strobe is ignored and counted in ``EARLY_COUNT``. The open ramp then goes
on, so the samples before and after the ignored strobe form one ramp, whose frames are sent once,
``D`` cycles after the boundary that finally closes it. The frames of one ramp interval are
therefore missing from the frame stream, and every later ramp keeps its offset.

A boundary at edge ``B`` closes the open ramp, if there is one, and opens a new ramp at ``B``.
The first boundary after a core reset or after enabling closes no ramp, because the interval
before it began without a boundary. Samples accepted while no ramp is open are discarded.
Clearing ``CTRL.enable`` closes the open ramp without reporting it. Ramps closed before that
point are still refined and sent.

A sample is accepted at an edge at which ``smp_valid`` is high, the core is out of reset and
demodulation is enabled, whether or not a ramp is open. The strobe is taken as low before the
first edge after a core reset, so a strobe held high across the reset counts as a rise at that
edge.

A sample accepted at edge ``j`` belongs to the ramp opened at the latest boundary ``B <= j``,
with position ``p = j - B``, so a sample at the boundary edge has ``p = 0``. The position
saturates at 65,535.

=================  =====================  =============================
``LANES``          ``MIN_RAMP`` (cycles)  frame offset ``D`` (cycles)
=================  =====================  =============================
1                  9,216                  9,300
2                  4,608                  4,712
3                  4,608                  3,200
=================  =====================  =============================

Each ramp has a *parity*, which selects its sum bank and frame page. The parity is 0 after reset
and toggles after every boundary that closes a reported ramp, so consecutive reported ramps
alternate. A ramp that is not reported leaves its bank to the next ramp, because a boundary that
toggled the parity without a report could reopen a bank that the lanes are still reading. At its opening each ramp
takes the active calibration set. Parity and set form the ramp's tag, which travels with the ramp
through the lanes, the unwrap and the frame output, so no later stage uses the current bank or
set.

Reference generator
-------------------

The carrier word of a channel (``cal_carrier``, see the word layouts below) holds ``carrier``
(24 bits, unsigned, in turns per cycle scaled by 2^32), ``offset`` (16 bits, in turns scaled by
2^16) and ``gain``. The carrier phase of a sample is, modulo 2^32,

    ``phase = offset * 2^16 + p * carrier``

Software sets ``carrier`` to the flux quanta per ramp divided by the ramp period.

The sine function ``SIN16(u)`` of a 16-bit phase ``u`` (one turn is 2^16) is computed from a
quarter-wave table of 65 entries, ``T[k] = nearest integer of 32767 * sin(2 * pi * k / 256)``
for k = 0 to 64, with linear interpolation:

#. ``q = u[15:14]`` and ``x = u[13:0]``. For odd ``q``, ``x = 16384 - x`` (1 to 16,384).
#. ``i = x >> 8`` (0 to 64) and ``f = x & 255``.
#. ``v = T[i] + floor((T[min(i + 1, 64)] - T[i]) * f / 256)``.
#. For ``q`` of 2 or 3, ``v = -v``.

``COS16(u) = SIN16((u + 16384) mod 65536)``. Every result lies in -32,767 to 32,767.

The four references of a sample are

* ``c1 = COS16(phase[31:16])`` and ``s1 = SIN16(phase[31:16])``,
* ``c2 = COS16(phase[30:15])`` and ``s2 = SIN16(phase[30:15])``.

A sample is *blanked* when ``BLANK.start <= p < BLANK.stop`` or ``p >= RAMP_PERIOD``. A blanked
sample gets four zero references. It still counts as a sample of its channel.

Demodulator
-----------

The sample ``s`` is a signed 16-bit value. For each reference ``r`` the product is shifted
right arithmetically (rounding toward minus infinity) by 9 bits:

    ``prod = floor(s * r / 512)``

The shift of 9 bits makes a full-scale sample and reference, summed over the longest ramp that
``RAMP_PERIOD`` allows (65,535 positions, 456 samples of a channel in the nominal pattern), fit
in 31 bits: 456 * 2^30 / 2^9 < 2^30.

Each sum is a signed 32-bit value. The new sum is ``old + prod``, saturated to the range
-2^31 to 2^31 - 1. Each saturation of a slice adds one to its count (``SAT_COUNT_I1`` and so on).
The first sample of a channel in a ramp starts from zero, whatever the SRAM word holds. A
sample-seen bit for every channel and bank records this. The bits of the new bank are cleared at
each boundary.

The sum loop reads port A at edge t, registers the read data at t+1, registers the new sum at
t+2 and writes it through port B at t+3. A sample of the same bank and channel one, two or three
cycles later takes the sum from the stage that holds it, because port A returns undefined data
when it reads the address that port B writes at the same edge. The result of every order of
samples, repeats included, equals accumulation in the order of arrival.

Refinement lanes
----------------

Schedule
~~~~~~~~

The lanes refine the ramp closed at boundary ``B``. Channel ``c`` is refined by lane
``c mod LANES`` in a slot of 72 cycles that starts at cycle ``B + 40 + c * 72 / LANES``. The
slot of a lane's next channel begins when the previous one ends. With ``MIN_RAMP`` equal to
``128 * 72 / LANES`` for one and two lanes, the slots of consecutive ramps abut at the shortest
ramp.

A lane reads the channel's four sums and its seen bit from the finished bank, its curve word
from ``cal_curve`` and its gain from ``cal_carrier``, all from the ramp's own bank and set. These
reads use one idle input cycle: the first input edge without an accepted sample among the edges
``start - 32`` to ``start - 18``, where ``start`` is the slot start. If every one of these 15
edges carries a sample, the sample at edge ``start - 18`` is discarded (not accumulated, no seen
bit set) and counted in ``COLLISION_COUNT``. In the nominal pattern this never happens. The read
windows of two lanes never overlap.

Each lane delivers its result exactly ``LANE_LATENCY`` (70) cycles after its slot start, so the
frame schedule does not depend on the data.

Arithmetic
~~~~~~~~~~

The four sums ``I1``, ``Q1``, ``I2`` and ``Q2`` are first scaled to 16 bits by a common shift.
``m`` is the largest of the four values, each taken as its one's complement when negative.
``k = max(0, bitlength(m) - 15)``, and each sum becomes ``x >> k`` (arithmetic), which lies in
-32,768 to 32,767. These are ``I1n``, ``Q1n``, ``I2n`` and ``Q2n``.

The curve word holds the signed 16-bit harmonics ``a1``, ``b1``, ``a2`` and ``b2``, and the
carrier word the unsigned 16-bit ``gain``.

The CORDIC estimate ``phi0 = atan2(Q1n, I1n)`` in turns scaled by 2^16 is formed as follows,
with ``X = I1n`` and ``Y = Q1n``:

#. If ``X < 0``, then ``X = -X``, ``Y = -Y`` and ``z = 32768``. Otherwise ``z = 0``.
#. For i = 0 to 13: if ``Y >= 0``, then ``X, Y, z = X + (Y >> i), Y - (X >> i), z + A[i]``,
   else ``X, Y, z = X - (Y >> i), Y + (X >> i), z - A[i]``, with arithmetic shifts and
   ``A = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]``
   (``A[i]`` is the nearest integer of ``atan(2^-i) * 2^16 / (2 * pi)``).
#. ``phi0 = z mod 65536``.

``X`` and ``Y`` never exceed 2^17 in magnitude.

The measured harmonics are then rotated by the stored ones, once per channel:

* ``W1r = floor((I1n * a1 + Q1n * b1) / 2^15)`` and ``W1i = floor((Q1n * a1 - I1n * b1) / 2^15)``
* ``W2r = floor((I2n * a2 + Q2n * b2) / 2^15)`` and ``W2i = floor((Q2n * a2 - I2n * b2) / 2^15)``

Exactly six Newton iterations follow, starting from ``phi = phi0``:

#. ``c = COS16(phi)``, ``s = SIN16(phi)``, ``c2 = COS16(2 * phi mod 65536)``,
   ``s2 = SIN16(2 * phi mod 65536)``.
#. ``g = (W1i * c - W1r * s) + 2 * (W2i * c2 - W2r * s2)``.
#. ``step = floor(floor(g / 2^15) * gain / 2^16)``.
#. ``phi = (phi + step) mod 65536``.

``g`` is the derivative of the correlation between the measured harmonics and the curve's
harmonics at ``phi``. Software sets ``gain`` near ``2^31 / (pi * (|W1| + 4 |W2|))`` for the
channel's expected amplitude, which makes each step a Newton step. The result is the final
``phi``.

Unwrap
------

Each channel has a word in ``unwrap_state`` that holds its last phase (16 bits) and its running
flux (32 bits), and a state-valid bit, which the core reset clears. For a lane result ``phi`` of
channel ``c``:

* If the channel's seen bit was clear, the channel had no sample in the ramp. Its frame repeats
  the running flux (zero if the state is not valid), the state is unchanged, and
  ``MISSING_COUNT`` counts it.
* Otherwise, if the state is not valid, the flux becomes ``phi`` (zero-extended), the last phase
  becomes ``phi`` and the state becomes valid.
* Otherwise ``d = (phi - last) mod 65536`` is taken as a signed 16-bit value, the flux becomes
  ``(flux + d) mod 2^32`` and the last phase becomes ``phi``.

The frame value is the new flux, in flux quanta scaled by 2^16. The result is written to
``frame_buffer`` at address ``{parity, c}`` between 4 and 11 cycles after the lane result.

Frame output
------------

The frames of a ramp closed at boundary ``B`` are sent in channel order from 0 to 127. Frame 0
is presented on ``frm_valid``, ``frm_flux`` and ``frm_chan`` in cycle ``B + D``, so that with
``frm_ready`` high its transfer takes place at edge ``B + D + 1`` and the last at ``B + D + 128``.
A frame is transferred at each edge at which both ``frm_valid`` and ``frm_ready`` are high. A
presented frame stays on the port, unchanged, until it is transferred.

At cycle ``B' + D`` of the next reported ramp, closed at ``B'``, every frame of the previous ramp
that has not been transferred is discarded and counted in ``DROP_COUNT``. This includes a frame
that waits on the port and is not transferred at edge ``B' + D``. It is withdrawn, and frame 0 of
the new ramp takes its place in cycle ``B' + D``. The offset of frame 0 is therefore fixed whatever
``frm_ready`` did, and the packetizer, which stamps frames by their offset from the boundary, never
receives a frame of the previous ramp after ``B' + D``. This withdrawal is the only case in which a
presented frame changes before it is transferred. The window for ``D`` follows from this rule: ``D`` lies after the last frame write of its ramp and before the
first frame write of the ramp after next at the shortest ramp, so a page is never overwritten
while it still holds frames that can be sent.

A frame read has priority on ``frame_buffer``. A waiting unwrap write takes the port once it has
waited 3 cycles, so no write waits longer. Writes come at least 24 cycles apart. With one lane the
last write of a ramp closed at ``B`` is done by ``B + 9,268``, and the frame output starts to read
that ramp's page at ``B + D - 16``, so no frame is read ahead of its write, even while the previous
ramp's frames are read in every cycle.

Frames are read from ``frame_buffer`` into a read-ahead queue of 24 entries before they are
presented. A ramp's reads run up to 16 entries ahead of its transfers, so that the cycles that
waiting unwrap writes take during a long run of transfers never leave the port empty. The next
ramp's reads start at ``B' + D - 16``, while the live ramp may still hold its 16 entries, because
``frm_ready`` can stay low across the switch. The 24 entries are therefore the live ramp's 16 and
up to 8 of the next ramp's, and frame 0 of the next ramp is in the queue at ``B' + D`` whatever
``frm_ready`` did. With 16 entries the next ramp's reads would never start while the live ramp
is held, and nothing could be presented at ``B' + D``. A smaller queue needs a smaller read-ahead
limit, and a derivation that the port still stays full with it.

Calibration sets
----------------

``cal_curve`` and ``cal_carrier`` each hold two sets of 128 words, at address ``{set, channel}``.
The reference generator reads the active set. The ring loads and reads back the inactive set
through ``CAL_CTRL``. A set switch (``COMMAND.switch``) becomes pending and takes effect at the
next boundary, or while demodulation is disabled, at the next strobe rise. From then the old set
is locked for ``D`` cycles, because the lanes still refine the ramp that it demodulated. While a
switch is pending or the old set is locked, a calibration write and a second switch are not
accepted, and ``STATUS`` shows the state. Calibration reads are always accepted.

Word layouts:

==================  ==========  ==============================================
memory              bits        field
==================  ==========  ==============================================
``cal_carrier``     [23:0]      ``carrier``, unsigned
``cal_carrier``     [39:24]     ``offset``, unsigned
``cal_carrier``     [55:40]     ``gain``, unsigned
``cal_carrier``     [63:56]     reserved, stored and read back
``cal_curve``       [15:0]      ``a1``, signed
``cal_curve``       [31:16]     ``b1``, signed
``cal_curve``       [47:32]     ``a2``, signed
``cal_curve``       [63:48]     ``b2``, signed
``unwrap_state``    [31:0]      running flux
``unwrap_state``    [47:32]     last phase
==================  ==========  ==============================================

Arbitration
-----------

``cal_carrier`` is read by the reference generator for every accepted sample. A lane's read and
a ring access use idle input cycles, and the lane goes first, so a ring access waits for the next
idle cycle that no lane claims. On ``cal_curve`` a lane read goes before a ring access in the same
cycle. The sum SRAMs' port A serves the accumulate read of each sample and, in idle cycles, the
lane reads. ``unwrap_state`` serves only the unwrap. Requests that meet in one cycle and their
outcome are listed in the interface reference.

Clocks, resets and modes
------------------------

==============  ==========  ==========  ===========================
clock           ``func``    ``shift``   source
==============  ==========  ==========  ===========================
``clk_core``    6.944 ns    40 ns       channelizer, west edge
``clk_ring``    50 ns       40 ns       register ring, south edge
==============  ==========  ==========  ===========================

The two clocks are asynchronous. The modes are ``func`` (``scan_mode`` and ``scan_en`` low) and
``shift`` (both high). Each clock domain has its own reset, asserted asynchronously and released
through a two-flop synchronizer, which ``scan_mode`` bypasses. A domain leaves reset at the second
rising edge of its clock at which its reset pin is sampled high, and its inputs are taken from
the third.

The register ring crosses into the core through a four-phase handshake, whose command and
response fields are held while the request and the acknowledge are high. Each side resets its own
half. The ring node synchronizes ``rst_core_n`` to see the core in reset, and answers requests for
this block with the not-accepted status while it is. Once it has raised a request, it withdraws it
only for a core reset sampled from the raising edge on. A core reset sampled only at the edge
before the raise may have ended before the core takes the request, so the node leaves that
request to the core and sends the core's answer. The core executes a request only after it
has seen the request low once since its reset. A request that it finds already high after a reset
is answered as not accepted, so the handshake always completes. That answer waits until the 32nd
core cycle after the reset, more than three ring cycles, because a core reset shorter than a ring
cycle may pass unseen by the ring node, which can then still take the response of the request
that the core finished before the reset. A request that the core has taken
completes even if the ring resets, so a write cut by a ring reset is either done or not done.

The command fields (write flag, address and write data) and the response fields (accepted flag
and read data) have no reset. A ring reset therefore leaves the command of a request in flight as
it was, and a core that takes the request before it sees the request fall executes the whole
command. A core reset leaves the response as it was, so the ring node takes either the whole
response of the request finished before the reset or the not-accepted answer given after it. The ring node writes the
command fields only while its request is low, and the core writes the response fields only while
its acknowledge is low.

Clock gates (``sg13g2_slgcp_1`` behind ``frd_clock_gate``, test enable on ``scan_en``) stand in
front of every group of at least 16 registers that loads in only part of the streaming cycles. A
gate replaces its registers' load enable, so no hold multiplexer stays behind it. Registers that
have a reset keep it, and it acts while the gate is closed. In the register file, the ring node
and the unwrap the gates in front of registers with a reset also open while their domain is in
reset, because a simulator that starts with the reset already low sees no falling edge and would
otherwise apply the reset only at a clock edge. The counts below are those of the netlist synthesized from the RTL of release 1.2.

==========================  =====  ===========  ====================================================
unit                        gates  flip-flops   enables
==========================  =====  ===========  ====================================================
accumulate slices (4)           4          936  a request or a lane read, until the pipeline drains
lane                           15          658  the lane's cycle, step by step of the refinement
frame output                   28          935  each read-ahead entry's write, the port's load, the
                                                write queue, the read data
lane scheduler                  5          409  the hand-off of sums and calibration words to the
                                                lane, the ring's calibration writes and reads
register file                  15          330  the ring's writes of each register, each counter's
                                                increment, the bridge's command and response
unwrap                          6          287  each stage of the result pipeline
ring node                       2           81  the command fields and the response
total                          75        3,636  of 5,091 registers
==========================  =====  ===========  ====================================================

The seen bits, the unwrap's state-valid bits and the ring node's request bytes stay ungated,
because each bit or byte has a load condition of its own. The reference generator, the input and
the scheduler's carrier data load in nearly every streaming cycle.

Every flip-flop is a scan flip-flop. Scan has eight ``clk_core`` chains and one
``clk_ring`` chain, stitched by location after the first global placement, and no chain ends on a
synchronizer's first stage.

Memory contents are not kept through scan test. In A and B every macro enable comes from a scan
flip-flop, so each shift cycle can read or write a macro at a random address. In B1 every enable
is held low while ``scan_en`` is high, but the capture cycle between two loads still passes the
scan-loaded enable, address and write enable to the macros, so a macro can be written once a
pattern. The calibration sets, the unwrap state and the sums must be written again after scan test.

Memories
--------

=========================================  ===========================================  =========
instance                                   macro                                        address
=========================================  ===========================================  =========
``sums_i1``, ``sums_q1``, ``sums_i2``,     ``RM_IHPSG13_2P_256x32_c2_bm_bist``          {parity,
``sums_q2``                                                                             channel}
``cal_curve``, ``cal_carrier``             ``RM_IHPSG13_1P_256x64_c2_bm_bist``          {set,
                                                                                        channel}
``unwrap_state``                           ``RM_IHPSG13_1P_256x48_c2_bm_bist``          {0,
                                                                                        channel}
``frame_buffer``                           ``RM_IHPSG13_1P_256x32_c2_bm_bist``          {parity,
                                                                                        channel}
=========================================  ===========================================  =========

Every macro stands behind a wrapper that ties its BIST inputs low and ``A_DLY`` and ``B_DLY``
high. The slow-corner Liberty gives 5.31 to 5.38 ns from clock to output, of the 6.944 ns period,
so every macro output goes straight into a register next to its pins. Address and data setup is
negative, but ``MEN`` and ``WEN`` need 0.26 to 0.41 ns, and hold at the slow corner is 0.89 to
1.03 ns on the address and 1.01 to 1.08 ns on the data. Every macro input is therefore driven from
a register next to the macro, and each data and address pin is budgeted two delay cells
(``sg13g2_dlygate4sd3_1``) of hold padding, about 14,000 um2 in all. The upper half of
``unwrap_state`` is unused, since the kit has no shallower 48-bit macro.

Floorplan
---------

The die is a rectangle of about 2:1, long axis west to east. The core is sized at RTL freeze for
52% utilization of standard cells and macros. The frozen netlist holds 525,667 um2 of standard
cells and 691,766 um2 of macros, which gives a core of 2,163.84 x 1,081.08 um and a die of
2,184.00 x 1,103.76 um. Scan flops, the clock trees and repair fill the core to about 57%.

::

     north  [sums_i1  R0 ]            strobe  [cal_curve  R0]                  |unwrap|
            ( channel N: I1 and Q1 slices  )  lane scheduler      unwrap      |state |
            [sums_q1  MX ]                      lanes                         |pins W|
    west    middle band: input, ramp timer      lanes             frame output     east
    pins    [sums_q2  R0 ]                      reference gen.                     pins
            ( channel S: I2 and Q2 slices  )    register file
     south  [sums_i2  MX ]            [cal_carrier MX] ring, test pins [frame_buffer MX]

The four sum SRAMs (702.83 x 136.97 um each) stand in the west in two stacked pairs, 40 um in from
the west edge. Each pair faces its pins into a channel of about 200 um that holds the two
accumulate slices and their multipliers, so the sample broadcast enters each channel at its west
end and the finished sums leave at its east end. In the east, ``cal_curve`` (784.48 x 118.78 um)
stands on the north edge and ``cal_carrier`` (784.48 x 118.78 um) and ``frame_buffer``
(416.64 x 118.78 um) on the south edge, all with pins facing the core. The north row would need
40 + 702.83 + 784.48 + 596.48 = 2,124 um of the 2,164 um core with ``unwrap_state``
(596.48 x 118.78 um) in it, so that macro stands on the east edge in the north-east, turned so
that its pins face west, and the frame pins sit on the east edge between it and ``frame_buffer``.
Placement density leaves room for hold and slew repair and for the B stepping, which may add 4%
of instances and move 3%.

=========================  =======  ============================================
interface                  edge     ports
=========================  =======  ============================================
clock and reset, samples   west     ``clk_core``, ``rst_core_n``, ``smp_*``
strobe                     north    ``ramp_strobe``
frames                     east     ``frm_*``
register ring, test        south    ``clk_ring``, ``rst_ring_n``, ``ring_*``,
                                    ``scan_*``
=========================  =======  ============================================

Size by unit
~~~~~~~~~~~~

The plan allowed about 31,000 placed cells, and the routed A of release 1.2 has 38,783, of which
1,105 are spare cells and their ties. The table below gives the cells and standard-cell area of
each unit in the netlist synthesized from the RTL of release 1.2 (one lane, frozen at commit
168e2bf). The placed columns count the same instances in the routed netlist that the layout flow
built from that netlist, which has 38,783 cells and 641,142 um2. A unit's placed figure holds the
instances that the layout keeps, as scan flip-flops or resized cells, and the cells that only the
layout adds have rows of their own. Areas are LEF sizes, as in the layout's figures. The
synthesis report takes the Liberty areas and gives 491,867 um2 of standard cells, because
``sg13g2_a22oi_1`` is 0.038 um2 larger in the LEF. The clock gates replace the hold multiplexers
of their registers, which is most of the 4,126 cells by which the synthesized netlist is smaller
than release 1.1's.

The read-ahead queue is not a module, so its row is found from the netlist's connections. It holds
the queue registers (24 entries of 33 bits), the read multiplexer up to the head entry, and every
cell of the frame output whose outputs go only into these, such as the write enables and the
buffers of the read data. The queue's pointers and counters stay in the frame output's row. The
layout gives every tied macro pin a tie cell of its own and removes the wrappers' buffers, which
fanned out the two synthesized ties.

.. size table begin
.. written by scripts/size_by_unit.py, do not edit by hand

=================================  =========================  ======  =======  ============  ==========
unit                               instance                   cells   um2      placed cells  placed um2
=================================  =========================  ======  =======  ============  ==========
accumulate slices (4)              ``u_accum_*``               6,825  106,447         6,537     119,308
sample-seen bits                   ``u_seen``                    914   17,904           828      20,906
input and ramp timer               ``u_input``                   230    6,358           226       7,878
reference generator                ``u_refgen``                2,037   29,870         1,984      33,298
its sine tables (2)                ``u_refgen.u_sincos_*``     3,917   43,832         3,810      45,759
lane scheduler                     ``u_sched``                 1,009   31,277           985      39,180
lane, Newton datapath and control  ``gen_lane[0].u_lane``      6,712   83,112         6,313      87,022
lane, CORDIC                       ``u_lane.u_cordic``           955   11,365           896      11,663
lane, sine table                   ``u_lane.u_sincos``         2,042   22,560         1,987      23,462
unwrap                             ``u_unwrap``                1,153   27,942         1,119      33,922
frame output                       ``u_frame``                   962   19,470           936      23,201
read-ahead queue                   in ``u_frame``              1,531   46,256         1,408      56,812
register file                      ``u_regs``                  1,413   26,701         1,334      31,146
ring node                          ``u_ring``                    418    9,878           400      11,941
SRAM wrappers (8)                  around ``u_macro``            260    1,887             0           0
clock gates (75)                   ``u_cg``, ``u_*gate``         173    3,188           173       3,222
synchronizers (5)                  ``u_rst_*``, ``u_*_sync``      10      490            10         637
top level                          ``frdemod``                   379    3,453           321       3,006
hold repair at SRAM inputs                                                            1,196      16,683
hold repair elsewhere                                                                    63         827
clock tree buffers                                                                      940      14,600
port buffers                                                                             89         668
repair buffers                                                                        4,193      29,274
setup repair, remapped gates                                                            234       2,152
tie cells                                                                             1,696      12,309
antenna diodes                                                                            0           0
spare cells with their ties                                                           1,105      12,265
---------------------------------  -------------------------  ------  -------  ------------  ----------
standard cells                                                30,940  491,991        38,783     641,142
SRAM macros (LEF size)             ``u_macro``                     8  691,766             8     691,766
=================================  =========================  ======  =======  ============  ==========

The queue row holds 792 registers, 528 cells of the read multiplexer and 211 cells whose outputs go
only into these. Scan flip-flops replace every register in place, which adds 74,129 um2 to the
placed area of the units and no cell. The layout removes 1,673 synthesized cells (13,677 um2), 1,426
of them buffers and inverters, and places its own repair buffers.

.. size table end

The table is written by ``scripts/size_by_unit.py`` from the two netlists and the kit's LEF views:

::

    python3 scripts/size_by_unit.py build/synth/frdemod.v build/flow/final/frdemod.v \
        --update doc/specification.rst

Besides the four accumulate slices, the largest units are the lane with its CORDIC and sine table,
the reference generator's two sine tables and the read-ahead queue. The layout adds about a fifth
to the synthesized cells, mostly repair buffers, tie cells, the clock trees and hold repair. The
hold repair at the SRAM inputs comes close to the 14,000 um2 of delay cells budgeted under
Memories.

Power grid and routing
----------------------

Signals use Metal1 to Metal5. The grid has Metal1 followpins, Metal5 straps across every macro,
which join its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!``, and across the rows at a sparse pitch,
and TopMetal1 straps over the whole core, which are the block's supply pins. TopMetal2 is left to
the top. The static drop is at most 3% on each of VDD and VSS, measured from the TopMetal1 pins
with the workload's power, which is expected at 100 to 200 mW.

Clock tree
----------

Each clock has a tree of its own, built by the layout's tree stage rather than by the router's
tree builder. An ``sg13g2_buf_16`` stands at the clock pin and drives the trunk to the root of the
tree. Below the root every register and SRAM clock pin lies the same number of cells down. The
sinks are grouped into leaf clusters, each with a buffer at its centre, and these buffers are
grouped again, level by level, up to the root, which stands at the centre of the top level. A group
is found by cutting its set across the longer side into as many equal shares as the count needs,
so that it holds at most 8 members. A leaf cluster spans at most 200 um and a group above it at
most 800 um, counted as width plus height.

``clk_core`` has 5,007 sinks and six levels below the root, which stands in the middle band at
about (1,073, 570) um. Its trunk runs along Metal5 from the west pin as one leg. ``clk_ring`` is built the same way, with three levels below a root at about
(1,567, 281) um, about 350 um from its south pin.

A clock gate is a node of the tree, and its own subtree is built in the same way from the gate's
registers. Where that subtree has a single level and its leaf buffers with their wire load the
gate with at most 30 fF, the gate drives them itself and takes the place of a level buffer. Any
other gate drives one ``sg13g2_buf_8`` beside it, which drives the subtree, and enters the tree
above at the level after that buffer. Either way its registers have as many cells above them as
the others, and the gate stands at the centre of its subtree. Gates and sinks are found from the
netlist: a cell on a clock net whose output carries a clock is a node, and every other load is a
sink, so any number of gates, nested gates included, is handled alike.

The buffers are sized from the registers up. Each is the smallest of ``sg13g2_buf_1`` to
``sg13g2_buf_16`` that keeps the transition at its loads within 0.12 ns at a leaf cluster and
0.10 ns above it, at the slow corner on the placement's wire estimate. The branches are then
balanced from the root down. A branch whose latest sink comes 0.15 ns or more before the latest
sink of its net gets a delay buffer (``sg13g2_buf_2`` to ``sg13g2_buf_8``) at its input, the
weakest that does not make the branch later than that sink by more than 0.01 ns. A branch early
by 0.03 to 0.15 ns takes the next weaker buffer at its head, if the transition stays within
0.15 ns. The balance is made after the tree and again at global route. On one layout of this flow
the global route's estimate put the sinks' arrival within 0.018 ns (standard deviation) of the
extracted layout, and the placement's within 0.030 ns. An SRAM clock pin that comes early against the registers that capture its
outputs is delayed by one buffer, as before.

Derivation
~~~~~~~~~~

The B stepping freezes A's tree and limits every transition to 0.8 ns. Sign-off's extraction
reads about 12% more wire capacitance than the flow's, so every clock net of A is built for at
most 0.7 ns at the slow corner on the flow's extraction, which gives about 0.78 ns at sign-off.

The trunk's spacing follows from its buffer and wire. At the slow corner the Liberty gives
``sg13g2_buf_16`` an output transition of about 0.022 ns + 0.375 ns/pF x C and an input of 16 fF.
The routed trunk of ``clk_core`` measures 536 ohm and 124 fF over 1,173 um on the flow's
extraction, so Metal5 has r = 0.46 ohm/um and c = 0.106 fF/um. The transition at the end of a leg
of length L, with the 20 to 80% thresholds of the library, is about

    ``t(L) = 0.022 + 0.375 (c L + C_in) + ln 4 x r L (c L / 2 + C_in)``

which reaches 0.7 ns at L = 3,800 um. The delay of a leg per unit length is least at about
2,300 um, where the buffer's fixed delay of about 0.09 ns equals the delay that grows with the
square of the length. The spacing is
therefore 2,000 um, and the 1,173 um from the west pin to the root is one leg. The formula gives
0.13 ns at the root's input, and the routed layout reads 0.10 ns. No wider or spaced rule is
needed: the wire's resistance adds only 0.06 ns to that transition, and the trunk is the only net
of that length.

The leaf cluster holds at most 8 sinks because the library's fan-out limit is 8. Its span follows
from the leaf buffer. ``sg13g2_buf_4`` gives 0.03 ns + 1.45 ns/pF x C at the slow corner, so the
aim of 0.12 ns allows 62 fF, of which 8 clock pins take 22 fF. The 40 fF left are 320 um of wire
at the 0.124 fF/um that the routed leaf nets read. The routed leaf nets within 200 um spans had
at most 1.15 um of wire per um of span, so a span of 280 um keeps the longest leaf net within
those 320 um and the leaf buffer a ``sg13g2_buf_4`` or smaller. A wider span would need
``sg13g2_buf_8`` leaves, whose delay differs more from the others.

The clock gate ``sg13g2_slgcp_1`` drives like ``sg13g2_buf_1``, and it is the kit's only
integrated clock gate with a test enable. At the slow corner its output reaches 0.10 ns at about
12.7 fF and about 0.2 ns at 30 fF, far inside the 0.7 ns that a clock net may take. It therefore
drives its leaf buffers itself where their load, counted as 3.5 fF a leaf buffer and 0.124 fF/um
over the width plus height of the group, is at most 30 fF, which fits up to about five compact
leaf buffers. Its registers then come a little later than those below a level buffer at the same
depth, so more branches come out early. The balance therefore pads a branch only where it is at
least 0.15 ns early and leaves smaller differences to the hold repair. On the gated RTL a step
of 0.09 ns took 40 more delay buffers for 0.006 ns less spread of arrival. At the typical corner the largest leaf load of 54 fF gives that buffer 0.07 ns,
against sign-off's limit of 150 ps at the register clock pins.

Each level divides the count by up to 8. The gate of the lane's 632 registers has three levels of
buffers below the buffer beside it (79, 10 and 2 buffers), so it stands at level five, and the
root of ``clk_core`` at level six. A sink therefore lies seven cells below the pin, plus up to
three delay buffers. At about 0.2 ns a cell at the slow corner this gives an insertion delay of
about 1.5 ns.

Figures
~~~~~~~

The figures are from ``make final`` and ``make clock-tree`` (slow corner, flow's extraction) on
the routed A, against the same report on the routed A of release 1.1. Power is that of the clock
group in the router's power report at the typical corner under its default activity, not the
workload.

====================================  ===========  =========
``clk_core``                          release 1.1  1.1 RTL
====================================  ===========  =========
clock buffers, both clocks            1,292        848
cells from the pin to a sink          27 to 33     7 to 10
latest arrival, ns                    2.367        1.677
spread of arrival, ns                 0.226        0.217
spread, 1st to 99th percentile, ns    0.177        0.173
wire of the tree, um                  117,811      122,862
clock group power, mW                 12.7         11.5
====================================  ===========  =========

With the 75 clock gates of this release the same reports read as follows. The first column is the
tree with a ``sg13g2_buf_8`` beside every gate, leaf spans of 200 um and a balance step of
0.09 ns, the second the same with spans of 280 um and gates that drive up to 12 fF, and the
third the tree described above (release 1.2). Power was not measured on the first two.

====================================  ===============  ===============  ===========
``clk_core``                          buffer per gate  gates to 12 fF   release 1.2
====================================  ===============  ===============  ===========
clock buffers, both clocks            1,004            965              940
leaf buffers                          764              711              709
level buffers                         105              95               93
buffers beside a gate                 73               72               54
delay buffers, tree and global route  30 and 3         39 and 16        45 and 7
SRAM clock delay buffers              0                3                3
cells from the pin to a sink          8 to 11          7 to 10          7 to 9
latest arrival, ns                    1.654            1.677            1.615
spread of arrival, ns                 0.221            0.309            0.272
spread, 1st to 99th percentile, ns    0.151            0.219            0.222
wire of the tree, um                  157,160          157,612          157,056
largest transition on the tree, ns    0.154            0.167            0.202
====================================  ===============  ===============  ===========

The wider leaf span saves leaf and level buffers but makes the leaf delays differ more, and the
spread of arrival grows. In release 1.2, 19 of the 73 gates of ``clk_core`` drive their leaf
buffers themselves. ``clk_ring`` has 28 buffers and 2 gates, with 0.048 ns of spread.

The port budgets count from the mean clock arrival at the registers once the tree is built. The
port clock report (``make port-clocks``, ``scripts/port_clocks.tcl``, which leaves out the port
driver) puts the mean arrival at the registers of the ``clk_core`` input ports at 2.056 ns after
the pin at the slow corner on release 1.1's layout and at 1.403 ns on release 1.2's, and at the
frame outputs' registers at 2.043 and 1.338 ns. The top therefore sees each input and output
budget of that clock about 0.65 ns nearer to the clock at the pin, while the budgets themselves
are unchanged. ``frm_ready`` also reaches the enable of the frame port's clock gate
(``u_frame.u_port_gate``), whose clock pin is at 0.81 ns, so the input registers and that gate
spread over 0.67 ns. Sign-off's clocks check, which takes the registers alone, puts them within
0.068 ns of their mean, and the gate's enable check is timed like any other path. The reference
of ``clk_ring``, whose tree is now built like that of ``clk_core``, moves from 0.41 to 0.82 ns.

Spare cells
-----------

Spare cells let a logic fix after the base layers are made reach silicon with new metal masks
only. They are placed in clusters right after global placement, so that legalization, the clock
tree and routing treat them like any other cell, and the B stepping keeps them where A put them.
Each cluster holds the cells that a metal-only fix usually needs:

=======================  =====  ===================================================
cell                     count  use
=======================  =====  ===================================================
``sg13g2_inv_2``         2      inversion, a stronger drive on a long new wire
``sg13g2_buf_2``         2      delay for a hold fix, repeaters
``sg13g2_nand2_1``       2      gating and general logic
``sg13g2_nor2_1``        2      gating and general logic
``sg13g2_and2_1``        1      an enable on a strobe or a valid
``sg13g2_or2_1``         1      an extra set or clear term
``sg13g2_a21oi_1``       1      and-or-invert, a qualified term in one stage
``sg13g2_mux2_1``        1      a select, or a register that must hold its value
``sg13g2_dfrbp_1``       1      a retimed signal or a new state bit
``sg13g2_tielo``         3      holds the inputs low, at most 8 loads each
``sg13g2_tiehi``         1      holds the flip-flop's reset inactive
=======================  =====  ===================================================

The 13 spares of a cluster take 159.7 um2 and its four tie cells 29.0 um2, in two rows of
about 28 um. Every input is tied, with at most 8 loads on a tie cell because that is the
library's fan-out limit. The flip-flop's reset is held inactive, so a fix that takes the
flip-flop rewires only its data input and output. Outputs are left unconnected. The logic
spares and every tie cell are marked so that repair can neither resize nor remove them.

The flip-flop's clock pin is on the clock tree of the nearest registers (``clk_core``, or
``clk_ring`` near the register ring), so it is a sink of the tree. Its data input is tied
low, so it starts no path. A clock pin left without a clock would be an unclocked register for
the timer, and a fix that takes the flip-flop would need a clock wire from the tree anyway. It is
a plain flip-flop and stays off the scan chains: while spare it holds a constant and has nothing
to test, and the chains keep their lengths. A fix that takes it leaves one register outside scan.

Clusters stand at three kinds of place:

* outside the pin edge of every SRAM, at the middle of its address, data and control pins,
  so that a fix on an SRAM's enable, address or data has cells at hand,
* beside the registers of each port group (samples in the west, the strobe, the frames in the
  east and the register ring in the south), and in the middle of the lane,
* on a grid of 200 um over the whole core, each point moved onto the nearest rows where it
  falls on a macro, and left out within 67 um of a cluster of the first two kinds. The pitch
  keeps a spare of every kind within about 250 um of any logic cell, for under 2% of the cell
  area.

The stage is ``flow/spares.tcl`` with its settings under ``spares`` in ``flow/settings.tcl``.
The spare check (``scripts/check_spares.py``) reads the routed DEF and netlist of each stepping
and prints the spares by kind, the farthest distance from a logic cell to the nearest spare of
each kind, and any spare that is loaded or connected against the rules above. On B it also
requires every spare to keep A's master, place and orientation.

The routed A of release 1.2 (run 32) holds 65 clusters: 8 at the SRAM pin edges, 4 beside the
port groups, 1 in the lane and 52 on the grid. B keeps every spare in A's place. The check on A
gave:

=============  ======  ========  ==============================
kind           cells   um2       farthest logic cell from the
                                 nearest spare (median), um
=============  ======  ========  ==============================
inverter       130     943.5     238.0 (85.3)
buffer         130     1,179.4   232.4 (84.7)
NAND2          130     943.5     227.4 (84.8)
NOR2           130     943.5     222.3 (85.0)
AND2           65      589.7     220.0 (86.8)
OR2            65      589.7     224.4 (86.7)
and-or-invert  65      589.7     223.4 (87.1)
multiplexer    65      1,179.4   233.2 (87.1)
flip-flop      65      3,420.1   223.4 (86.6)
spares         845     10,378.4  1.62% of the standard-cell area
tie cells      260     1,887.0   0.29%
=============  ======  ========  ==============================

Distances are Manhattan, between cell centres, over the 37,678 logic cells. The farthest cells
lie at the east edge, below ``unwrap_state`` beside the frame pins. For each kind, half of the
logic cells lie within 88 um of one.

Targets
-------

The A stepping is signed off against the base figures, the B stepping against its own.

=====================================  =====================  =====================
target                                 A stepping             B stepping
=====================================  =====================  =====================
setup WNS, 200 ps uncertainty          >= 0                   >= 0
hold WNS at both corners               >= 0, 40 ps            >= 0, 60 ps
                                       uncertainty            uncertainty
maximum transition, core nets          1.2 ns                 0.8 ns
hold buffers                           under 8% of the cell   under 8% of the cell
                                       area                   area
static IR drop                         3% on each rail        3% on each rail
last frame after the boundary, two     5,120 cycles           5,120 cycles
lanes (one lane)                       (10,240)               (10,240)
=====================================  =====================  =====================

The B stepping is an ECO on the routed A database. RTL, clock tree, outline, pins and macros stay
frozen, and the ECO netlist stays equivalent to the frozen RTL. It may resize cells, add buffers
up to 4% of the instances and move up to 3% of the cells, and setup must stay non-negative.

B1 stepping
-----------

B1 is a metal-only revision of B and the stepping for tape-out. It meets B's limits in both modes at
every corner, and it makes two changes. It holds each of the 12 macro enables (``A_MEN`` and
``B_MEN`` of the four two-port macros, ``A_MEN`` of the four one-port macros) low while ``scan_en``
is high. Its ring node leaves a request to the core where only the ring edge before the raise saw a
core reset (Clocks, resets and modes). Its RTL is the frozen RTL with two patches in ``eco/``:
``men = enable & ~scan_en`` in each SRAM wrapper, and ``core_ready = core_up || (br_req &&
bridge_free)`` in place of ``core_up`` in the ring node. A and B still build from the frozen
RTL.

The change uses only spare cells of B's cluster at each macro's pin edge. The cluster's first
``sg13g2_inv_2`` takes ``scan_en`` and drives every gate of the cluster. ``A_MEN`` is driven by
the cluster's ``sg13g2_and2_1`` and ``B_MEN`` by a ``sg13g2_nand2_1`` followed by the second
inverter. Each cluster takes exactly one load from the ``scan_en`` tree, on a net of true polarity
that has a load free under the library's fan-out of 8, routes below Via3 and has a transition of
at most 0.6 ns at the slow corner before the change. Each enable net is cut at its macro pin, back
to the first Via2 of the wire that reaches the pin, or to the Metal3 above it where that via lies
within 2 um of the pin.

The ring node's change takes the ``sg13g2_and2_1``, the ``sg13g2_a21oi_1`` and the first
``sg13g2_inv_2`` of the free cluster nearest the ring node's core reset synchronizer. They form
``core_ready`` from the synchronizer's output, ``br_req`` and ``ack_low``, and every functional
load of the synchronizer's output moves to it. A net that gains a load must stay within the
library's fan-out of 8. Its scan path stays on the synchronizer's output.
The nets that the change touches in the ring node lie on Metal1 to Metal3 only and are routed
again whole.

Frozen against B's routed database are every cell with its master, place and orientation, the
clock tree, ports, pins, pin order and outline, and every wire and via on Via3 and above. Only
Metal1, Via1, Metal2, Via2 and Metal3 may change. No cell is added, removed, moved or resized. The
B1 build starts only from a B whose DEF and GDS layers equal the committed digests of release
1.2's B.

In ``func`` the enable path gains one gate (two for ``B_MEN``). In ``shift`` the enables are
constant under the mode's ``scan_en`` constant, so the path from ``scan_en`` to each enable is
timed separately, with ``scan_en`` free on the tester's budget of the other core inputs, against
the enables' hold need of 0.26 to 0.41 ns.

Derived levels and the ring node
--------------------------------

C, D and E are laid out from B1's RTL before the ring node's change, which the earlier releases
signed off, and take the change on their routed layouts as B1 takes it on B's. The same three
spares of the free cluster nearest the ring node's core reset synchronizer form ``core_ready``,
every functional load of the synchronizer's output moves to it, and only the changed nets are
routed again, with every other wire held. Because these levels have no frozen masks, the changed
nets may use every signal layer. Each level's sign-off compares the changed layout with its RTL
after the change, which keeps ``LANES`` and any change of the level's own.

C, the compact derivative
-------------------------

C is the B1 design in an outline at least 15% smaller than A's, for a readout chip that carries
several demodulators. Its die is at most 2,049,000 um2, against A's 2,410,611.8 um2. C takes B1's
RTL before the ring node's change (the frozen RTL with ``men = enable & ~scan_en`` in each SRAM
wrapper) with one lane, and is laid out by the whole flow, so its cells, tree, pins and wires are
new. The ring node's change then follows on the routed layout as in B1 (Derived levels and the ring
node). It meets B's limits: setup
with 200 ps of uncertainty, hold at both corners with 60 ps, 0.8 ns transition, the port budgets,
3% static drop and the bench goals. The data flow, the pin sides and the macro orientations are
those of A, and the rectangle stays between 1.9:1 and 2.2:1.

The south row binds the width. It holds ``sums_i2`` (702.83 um), ``cal_carrier`` (784.48 um) and
``frame_buffer`` (416.64 um), and the 42 south ports. At 2 um on one vertical layer the ports
need 84 um, and 42 um when they alternate between Metal2 and Metal4. With 20 um from the west
edge to ``sums_i2``, 20 um to ``cal_carrier``, and 20 um of halo and 42 um of ports between
``cal_carrier`` and ``frame_buffer``, the row needs

    20 + 702.83 + 20 + 784.48 + 20 + 42 + 20 + 416.64 = 2,025.95 um,

which is 4,221 sites of 0.48 um (2,026.08 um). The core is given in whole sites and rows, because
a core sized to the area goal and then snapped to rows misses it. At 258 rows of 3.78 um the core
is 2,026.08 x 975.24 um. With the margins of 10.08 um (west and east) and 11.34 um (south and
north) the die is 2,046.24 x 997.92 um, 2,041,984 um2 and 2.05:1. One more row would give
2,049,719 um2, over the goal.

The west column stacks the four sum macros, 4 x 136.97 = 547.88 um, which leaves 427.36 um: two
accumulate channels of 185 um and a middle band of 57.36 um. The band takes the 26 west ports on
Metal3 (52 um at 2 um), the input registers and the sample broadcast. The north row holds
``sums_i1``, ``cal_curve`` centred in the remaining width, and ``unwrap_state`` upright in the
north-east, pins facing west. The east edge keeps 239.98 um between the halos of
``frame_buffer`` and ``unwrap_state`` for the 41 frame ports.

==================  ======  ==================  ==================
macro               turn    origin (um)         edge
==================  ======  ==================  ==================
``sums_i1``         R0      29.76, 849.61       north, pins south
``sums_q1``         MX      29.76, 527.64       west, pins north
``sums_q2``         R0      29.76, 333.31       west, pins south
``sums_i2``         MX      29.76, 11.34        south, pins north
``cal_curve``       R0      932.64, 867.80      north, pins south
``cal_carrier``     MX      752.64, 11.34       south, pins north
``frame_buffer``    MX      1,619.52, 11.34     south, pins north
``unwrap_state``    R270    1,917.12, 390.10    east, pins west
==================  ======  ==================  ==================

The core of 1,975,914 um2 starts at 61.6% utilization with the frozen netlist's 525,667 um2 of
cells and the 691,766 um2 of macros. After the macros and their 10 um halos about 1,150,000 um2
remain for the cells. A TopMetal1 strap crosses the 62 um port gap, so that the rows there keep
their supply and take the port buffers. Each load of a tie cell gets a tie of its own before the
first placement, because a tie net shared across the die is constant for the flow's timing but
not for sign-off's transition check.

The clock tree follows the rules of A's: fan-out 8, 150 ps clock-pin transition at the typical
corner, about 0.7 ns on a net at the router's extraction, and the same balance of branches. It
may use at most 950 buffers and 1.8 ns of ``clk_core`` insertion at the slow corner, and its
spread is held to A's 0.272 ns. An SRAM clock pin that arrives more than 0.1 ns after the
registers that capture its data gets a larger leaf buffer.

In C synthesis maps ``enable & ~scan_en`` to a cell of its own choosing (``sg13g2_nor2b_1`` in
each wrapper), so the SRAM-enable checks find each gate by its logic function. C's ports move
along their edges against B1's, so its LEF, pin list and outline are new for the chip's top.

D, the 172.8 MHz speed grade
----------------------------

D is B1's design at 172.8 MHz (``clk_core`` 5.787 ns), for a readout chip whose channelizer
delivers 1.2 MS/s per channel, samples still valid on 8 of every 9 cycles over 128 channels. All
that the design counts in cycles stays: the shortest ramp with one lane is 9,216 cycles (53.3 us,
18.75 kHz), the frame offset is 9,300 cycles, the last frame leaves within 10,240 cycles and a
frame takes at most 72 cycles at the shortest ramp. D replaces B1 at the chip's top: A's outline
(2,184.00 x 1,103.76 um), the same 110 ports on the same layers at the same places, the same nine
scan chains and the same cycle behaviour at every port. Only the timing views and the supply
current change for the top.

D takes B1's RTL before the ring node's change with one lane and no change of its own, and is laid
out by the whole flow with A's floorplan, macro places, power grid, spare clusters, scan chains and tree
rules. Its floorplan places each pin where B1's routed layout has it. D's constraints are B1's
with the period of ``clk_core`` set to 5.787 ns, and every budget that they derive from the period
follows: the idle scan ports at 30% of it, and the reset and crossing bounds of one core period.
The port budgets stay in nanoseconds (samples 2.5 ns, strobe 3.8 ns, frame port 3.5 ns in and
out), ``clk_ring`` stays at 20 MHz, and scan shift at 25 MHz. D is held to C's limits with
``clk_core`` at 5.787 ns in ``func``: setup with 200 ps of uncertainty, hold at both corners with
60 ps, 5% derates, 0.8 ns transition, 3% static drop, A's die area, and the ports, pin shapes, pin
order and outline of B1's routed layout.

At the slow corner a register-to-register path has (5.787 - 0.2) / 1.05 = 5.32 ns of delay before
clock-path derates. Timed against D's constraints, B1's routed layout fails 477 endpoints: the
reads of all eight SRAMs by 0.25 to 0.42 ns, the lane's multipliers and CORDIC by up to 0.47 ns,
the accumulate products by 0.39 ns, the reference generator by 0.34 ns and ``frm_ready`` by
0.12 ns. Synthesized and laid out for 5.787 ns, every logic path closes without a change of the
RTL, and only the SRAM reads need more than the flow gives.

An SRAM read takes 5.43 to 5.56 ns from the clock pin to the capture register at the slow corner
with the 5% derate, by macro, load and clock transition (the kit's Liberty; 5.32 ns in the 256x32
two-port datasheet), and ``sg13g2_sdfrbp_1`` and its kin add about 0.31 ns of setup. Against the
5.587 ns that the period leaves, each SRAM clock pin is launched early. A macro's need is the
offset, against the earliest of its own capture registers, at which its slowest read just meets
setup at the slow corner: its Liberty's clock-to-output at the transition measured at its pin and
the load of its capture net, the wire to the register, the register's setup, and the derates of
the clock paths that the pin and that register do not share. Each of the 12 pins is placed at
least its macro's need plus 50 ps early and at most 0.15 ns more. Each has a driver of its own
beside the macro (a buffer or a delay gate), fed from a net of the tree above the leaves that has
room under the fan-out limit of 8, so that its transition stays within the tree's 150 ps at the
typical corner. The tree step chooses the nearest such net and the driver that puts the pin inside
the window with 30 ps to spare on both sides, and global route chooses the driver again on the
routes. The write pin of a two-port macro keeps the window of its read pin. Figures of the routed
layout, slow corner (run 54):

================  =====  ======  =====  =======  =====  ==============  ======
macro             slew   load    read   capture  need   window          offset
================  =====  ======  =====  =======  =====  ==============  ======
``cal_carrier``   0.072  5.8 fF  5.454  0.427    0.294  0.344 to 0.494  0.409
``cal_curve``     0.073  6.9 fF  5.458  0.386    0.258  0.308 to 0.458  0.457
``frame_buffer``  0.074  6.5 fF  5.431  0.387    0.231  0.281 to 0.431  0.387
``sums_i1``       0.070  4.2 fF  5.559  0.401    0.373  0.423 to 0.573  0.526
``sums_i2``       0.068  4.5 fF  5.559  0.391    0.362  0.412 to 0.562  0.475
``sums_q1``       0.068  4.9 fF  5.560  0.392    0.365  0.415 to 0.565  0.539
``sums_q2``       0.074  4.1 fF  5.559  0.388    0.360  0.410 to 0.560  0.461
``unwrap_state``  0.056  4.7 fF  5.559  0.385    0.357  0.407 to 0.557  0.464
================  =====  ======  =====  =======  =====  ==============  ======

Times in ns. Read: clock-to-output at the pin's transition and the capture load, late-derated;
capture: the register's setup and the derates of the clock paths that the pin and the register do
not share; need = read + capture + 0.2 - 5.787. The write pins of the four sum macros stand within
2 ps of their read pins. Address, data and enable setup into the macros keep more than 3 ns at the
early edge, and the fast-corner access of about 1.85 ns keeps the reads' hold far above the
offset. The kit's SRAM datasheet gives a one-cycle access (5.32 ns at the slow corner) and a
0.4 ns minimum pulse width, but no cycle time: the macros' cycle at 5.787 ns rests on those
figures.

The windows were set at the slow corner. At the fast corner, with the 60 ps hold uncertainty,
sign-off's timing of release 1.6 (run 76) gives these worst hold slacks for the paths of each early
clock pin: the macro's own address, data and enable pins, and the read data into the capture
registers (the endpoints whose worst hold path starts at the macro's output). The write ports of
the sum macros read nothing.

================  =====  ==========  ============  ==========  ==========
macro             pin    input pins  worst input   read data   worst read
================  =====  ==========  ============  ==========  ==========
``cal_carrier``   A_CLK  75          +0.104        64          +1.498
``cal_curve``     A_CLK  75          +0.175        64          +1.592
``frame_buffer``  A_CLK  43          +0.114        32          +1.615
``sums_i1``       A_CLK  10          +0.154        32          +1.539
``sums_i1``       B_CLK  42          +0.152        0           -
``sums_i2``       A_CLK  10          +0.145        32          +1.578
``sums_i2``       B_CLK  42          +0.158        0           -
``sums_q1``       A_CLK  10          +0.214        32          +1.466
``sums_q1``       B_CLK  42          +0.162        0           -
``sums_q2``       A_CLK  10          +0.157        32          +1.600
``sums_q2``       B_CLK  42          +0.150        0           -
``unwrap_state``  A_CLK  59          +0.138        48          +1.592
================  =====  ==========  ============  ==========  ==========

Slack in ns. The tightest is ``cal_carrier``'s data input ``A_DIN[61]`` at +0.104 ns, so the early
launch leaves every macro input at least 44 ps over the 60 ps uncertainty at the fast corner.

No port register gets an early branch, since the port budgets count from the mean arrival at the
port's registers and sign-off checks their skew. The strobe has 5.787 - 0.2 - 3.8 - 0.31 =
1.48 ns from its pin to its first register's setup, the tightest input. The tree keeps A's rules:
at most 950 buffers and inverters, 1.8 ns of ``clk_core`` insertion at the slow corner, and a
spread over the registers, the SRAM pins aside, within A's 0.272 ns. Hold is closed at 60 ps and
transition at 0.8 ns in the flow, with hold cells under 8% of the cell area. Standard-cell power
over the workload's streaming window is at most 39.31 mW by the own estimate, release 1.2's
31.20 mW of A and B scaled to 172.8 MHz with 5% for the faster cells.

E, the two-lane derivative
--------------------------

E is B1's design with two refinement lanes, for a readout chip that runs its flux ramps at up to
31.25 kHz: ramps down to 4,608 cycles, the frame offset ``D`` at 4,712 cycles, the last frame
within 5,120 cycles of the boundary and 36 cycles a frame at the shortest ramp (Refinement lanes).
Channel ``c`` is refined by lane ``c mod 2`` in a 72-cycle slot that starts at ``B + 40 + 36c``.
E takes B1's RTL before the ring node's change, and its build sets ``LANES`` to 2 in its copy of
the top, the only line that differs. It is a new base-layer design at 144 MHz in its own outline, laid out by the whole
flow with A's pin sides, data flow and macro orientations, the same 110 ports and nine scan chains,
and held to B's limits with the two-lane goals on frame latency and interval.

Size and outline
~~~~~~~~~~~~~~~~

E's first synthesis (run 78) gave 40,711 cells: 39,163 logic cells, 1,538 buffers, two ties and
the eight macros, with 618,847 um2 of standard cells and 691,766 um2 of macros. Each lane is about
9,600 cells and 116,700 um2. The plan's estimate of about 41,800 cells, 661,000 um2 and 52,000
placed cells is corrected to these figures and to the 50,275 cells placed and routed (run 83).

The core is sized from that synthesis by the block's rule, 52% of the standard cells and the
macros, about 2:1, snapped to whole sites (0.48 um) and rows (3.78 um):

    (618,847 + 691,766) / 0.52 = 2,520,409 um2, about 2,245.2 x 1,122.6 um at 2:1,

which is 4,677 sites by 297 rows, a core of 2,244.96 x 1,122.66 um (2,520,327 um2). With A's
margins of 10.08 um (west and east) and 11.34 um (south and north) the die is 2,265.12 x
1,145.34 um, 2,594,332.5 um2 and 1.98:1, 7.6% larger than A's. The floorplan check holds E's
layout to exactly these sites and rows and to a die of at most 2,594,333 um2, so a later netlist
must fit inside it. The outline is now a locked goal of E's limits, as A's is of A's: sign-off's
``die_area_um2`` lies between 2,594,332 and 2,594,333 um2, which judges the die that run 83
signed off. Scan flops, the tree, repair and spares fill the core to 59.1% (run 83).

================  ======  ==================  ==================
macro             turn    origin (um)         edge
================  ======  ==================  ==================
``sums_i1``       R0      49.92, 997.03       north, pins south
``sums_q1``       MX      49.92, 660.06       west, pins north
``sums_q2``       R0      49.92, 348.31       west, pins south
``sums_i2``       MX      49.92, 11.34        south, pins north
``cal_curve``     R0      1,052.16, 1,015.22  north, pins south
``cal_carrier``   MX      842.88, 11.34       south, pins north
``frame_buffer``  MX      1,838.40, 11.34     south, pins north
``unwrap_state``  R270    2,136.00, 537.52    east, pins west
================  ======  ==================  ==================

The placer puts the two lanes in the east centre between ``cal_curve`` and ``cal_carrier``, one
above the other: lane 0 under ``cal_curve`` (80% of its cells between y = 775 and 964 um) and lane
1 below it (y = 472 to 718 um), both between x = 900 and 1,760 um, with the scheduler, the seen
bits and the reference generator to their west and south. At global route this arrangement leaves
no overflow, its tightest area (792 to 821 um, 374 to 403 um, beside the reference generator) at
99% of what detailed routing can fill, and no failing or near endpoint: the reads of
``cal_curve`` and ``cal_carrier`` keep +0.739 and +0.721 ns, the lanes' own paths +0.629 ns and
the read of ``unwrap_state`` +0.750 ns. ``unwrap_state`` therefore keeps A's place upright on the
east edge, away from the tightest area. No other arrangement was laid out.

Clock tree
~~~~~~~~~~

E's tree keeps release 1.2's rules with two settings of its own. Its ``clk_core`` has 5,907 sinks,
so it may use at most 950 x 5,907 / 5,007 = 1,120 buffers and inverters, and its insertion and
spread at the slow corner are held to 1.8 ns and 0.272 ns. With A's transition aims the gated
branches reached 1.83 ns, and the delay buffer that balanced one branch left ``sums_i1``'s clock
pins 0.16 ns after their capture registers with its leaf at the largest buffer. Tighter aims at
the slow corner, 0.10 ns at the leaves and 0.08 ns above, take about 0.06 ns off each path, and a
balance step of 0.125 ns, against A's 0.15 ns, brings the spread within the budget. The routed
tree (run 83) has 1,089 buffers and inverters on ``clk_core`` and 29 on ``clk_ring``, 1.773 ns of
insertion and a spread of 0.259 ns over the registers. At the tree step every SRAM clock pin stood
within 0.1 ns of its capture registers. The spread moves by steps with the balance step: 0.236 ns at 0.10 ns with
1,150 buffers, 0.344 ns at 0.13 ns (run 79).

Verification
~~~~~~~~~~~~

The locked one-lane cases run on A to D unchanged. E runs the same twelve scenarios, generated by
the model at ``LANES`` = 2 as ``lanes2_*``, on the locked bench. The two-lane backpressure run also
holds ``frm_ready`` low from one ramp's first frame until 112 cycles before the next ramp's
frames start, so that the frame output reads about 225 frames nearly back to back while the last
unwrap results of one ramp and the first of the next wait for the port, and the same pattern runs
on B1's one-lane RTL as the directed run ``backpressure_hold``. The generator checks that every
such write replaces a word of another flux, so a frame read before its write is sent wrong.

Timing
------

At the slow corner a register-to-register path has about (6.944 - 0.2) / 1.05 = 6.42 ns of
delay before clock-path derates. Products are registered before and after each multiplier, the
sum loop is the three-stage loop above, and the sample, the references and the SRAM addresses fan
out through registered copies for each slice. Clock-gate enables come from registers or shallow
logic, and the frame port's gate takes ``frm_ready`` within its input budget. Scan enable has its own buffer tree. SRAM clock pins are balanced with the registers that
capture their outputs.

==============================  ============  ============
budget                          ``func``      ``shift``
==============================  ============  ============
``smp_*`` input                 2.5 ns        30% of 40 ns
``ramp_strobe`` input           3.8 ns        30% of 40 ns
``frm_*`` input and output      3.5 ns        30% of 40 ns
``ring_*`` input and output     20 ns         30% of 40 ns
``scan_*`` input and output     (held low)    30% of 40 ns
==============================  ============  ============

``frm_ready`` has no budget of its own in the requirements and takes the output budget of
3.5 ns. Ports are driven by ``sg13g2_buf_4`` and outputs load 20 fF. Setup and hold uncertainty
is 200 ps and 40 ps, the derate is 5% early and late, and the maximum transition is 1.2 ns.
