frdemod integration notes
=========================

``frdemod`` is delivered as a hard block of 2,184.00 x 1,103.76 um in IHP SG13G2, with its eight
SRAM macros inside. The top places it as one instance, joins its supply straps from TopMetal2,
clocks it from the channelizer and the register ring, and connects its frame port to the
packetizer. Ports and registers are given in the interface reference, and the schedule and the
physical plan in the specification.

Views
-----

``make views`` builds every view from the routed database and reads each one back. ``make
signoff`` builds them as part of the whole run. Each view also has a target of its own.

===========  ==================  =========================================  ===============================
view         target              file under ``build/views/``                content
===========  ==================  =========================================  ===============================
layout       ``views-gds``       ``gds/frdemod.gds``                        the block with the kit's cells
                                                                            and SRAM layouts merged
abstract     ``views-lef``       ``lef/frdemod.lef``                        pins, supply pins, antenna
                                                                            data, obstructions
timing       ``views-liberty``   ``lib/frdemod_{slow,typ,fast}.lib``        one model a corner, each
                                                                            written in a session of its own
parasitics   ``views-spef``      ``spef/frdemod_{slow,typ,fast}.spef``      extracted at each corner
netlist      ``views-netlist``   ``verilog/frdemod.v``                      the routed netlist, scan
                                                                            chains included
constraints  ``views-sdc``       ``sdc/frdemod_func.sdc``,                  the block's modes as signed
                                 ``sdc/frdemod_shift.sdc``                  off
===========  ==================  =========================================  ===============================

The timing models come from the ``func`` constraints without their ``set_driving_cell`` lines,
so each arc starts at the pin and the top applies its own drivers. The models carry the block's
clock insertion delay in their arcs. At the slow corner the clock reaches the registers 2.20 ns
after the ``clk_core`` pin and 0.45 ns after the ``clk_ring`` pin (0.94 ns and 0.21 ns at the
fast corner), and the port budgets of the specification's Timing section are met with that delay.

Physical
--------

Signal pins lie on the die edge, at least 2 um apart, on Metal3 on the west and east edges and on Metal2
on the north and south edges. The edges follow the data flow: samples, ``clk_core`` and
``rst_core_n`` on the west, ``ramp_strobe`` on the north, frames on the east, and the ring, its
clock and reset and the scan ports on the south.

The abstract blocks Metal1 to TopMetal1 over the whole block, so the top routes over it only on
TopMetal2. The supply pins are the block's TopMetal1 straps, 4 um wide and 100 um apart for each
net, running north to south (``VDD`` from x = 22.44 um, ``VSS`` from x = 33.08 um). The top joins
them with TopMetal2 straps and vias. The block's own static drop, measured from these straps with
the workload's power, is 0.062% of the supply, so nearly all of the 3% budget is left to the top,
whose drop adds to it.

The abstract carries antenna data for every signal pin. The block has no metal fill, and the
kit's density rules were not run on it, so fill and the density check are left to the top. The
kit's main and extra DRC rules are clean on the block. The SRAMs are black boxes to the block's DRC and LVS.

Power
-----

In ``func`` the sign-off workload draws 40.3 mW (est.) at the typical corner, 33.6 mA (est.)
from the 1.2 V supply (run 10). The workload streams samples in only 30% of its cycles and
spends the rest on reset and the register setup, so this is an average and not the streaming
power. Figures marked (est.) rest on the kit's SRAM Liberty or its datasheets. The power tool
counts a macro's accesses only in part, because it treats the macro's enables as independent
signals. For the supply, a pessimistic figure adds to each macro the largest access energy that
the kit states for it (the write-through at the fast corner) on every port in every cycle at
144 MHz, plus 25% (run 12).

========================  ====================  =====================
part                      workload (run 10)     pessimistic (run 12)
========================  ====================  =====================
registers                 23.9 mW               23.9 mW
clock network             10.2 mW               10.2 mW
combinational logic       2.9 mW                2.9 mW
SRAM macros               3.3 mW (est.)         125.3 mW (est.)
total                     40.3 mW (est.)        162.3 mW (est.)
supply current            33.6 mA (est.)        135.3 mA (est.)
========================  ====================  =====================

The pessimistic figure gives each of the four sum SRAMs 17 mW (est.), ``cal_carrier`` and
``cal_curve`` 16.5 mW (est.) each, ``unwrap_state`` 12.5 mW (est.) and ``frame_buffer``
8.5 mW (est.), on top of their share in the workload. Leakage is 0.01 mW.

The static drop from the block's TopMetal1 straps is 0.74 mV on ``VDD`` and 0.61 mV on ``VSS``
under both figures, 0.062% of the supply or about a fiftieth of the 3% budget. The worst points lie in the cell rows and do not
move, and the macros' supply pins see at most 0.50 mV (est.) under the pessimistic figure. The
drop inside the macros is not modeled, and the top's own drop adds to the block's.

``shift`` power was not measured. Both clocks then run at 25 MHz, every flip-flop shifts, and
every SRAM enable comes from a scan flip-flop, so the SRAMs can be read and written in shift as
well. Scaled to 25 MHz, the pessimistic macro figure is 21.2 mW (est.).

Clocks, modes and resets
------------------------

``clk_core`` (144 MHz) and ``clk_ring`` (20 MHz) are asynchronous. In ``func`` the top holds
``scan_mode`` and ``scan_en`` low. In ``shift`` both are high and both clocks run at 25 MHz.
Each domain's reset is asserted asynchronously and released through a two-flop synchronizer
in the block, so the top needs no reset synchronizer of its own. After a core reset the
registers hold their reset values, demodulation is disabled, and software must program the
block again. The SRAM contents survive it.

Scan
----

Every flip-flop is a scan flip-flop. There are nine chains, each starting at ``scan_in[k]`` and
ending at ``scan_out[k]``. Chains 0 to 7 run on ``clk_core`` with 616 or 617 flops each, and
chain 8 runs on ``clk_ring`` with 160 flops. A chain holds flops of one clock only, so it needs
no lock-up latch. The block's scan-shift simulation flushes every chain on the routed netlist.
No test patterns are generated.

Agreements with the neighbours
------------------------------

The packetizer stamps each frame with the timing system's ramp count by its offset from the
boundary. Frame 0 of a ramp closed at boundary ``B`` is presented in cycle ``B + 9,300`` in every
case. At that cycle a frame of the previous ramp that still waits for ``frm_ready`` is withdrawn
and counted as dropped, so the packetizer must take a frame only at an edge at which
``frm_valid`` and ``frm_ready`` are both high, and must not assume that a presented frame stays.

The register-ring master keeps at most one request outstanding on the whole ring and sends its
next packet only after the response has returned. The block's node address is ``0x3C``.

The timing block's strobe counts only on its rise. A rise less than 9,216 cycles after the open
ramp's boundary is ignored and counted in ``EARLY_COUNT``, so the flux ramp must be at least
9,216 core cycles long with one lane.
