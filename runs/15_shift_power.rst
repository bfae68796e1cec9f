Shift power on B (run 22)
=========================

The sign-off power check runs only the bench's workload, which never enters scan, so the
``shift`` mode had no power figure. In shift every flip-flop is on its chain and each SRAM enable
comes from a scan flip-flop with no gating, so the SRAMs are read and written while the chains
shift. Run 22 estimates that power on stepping B's routed layout of run 21 (release 1.1, spare
cells included), with the static drop that it implies, by ``make shift-power`` in 26 s. The same
estimate on release 1.0's B gave the same total, 17.88 mW (est.), and a drop of 0.296 mV on
``VDD``.

Conditions
----------

==========================  ==============================================================
item                        value
==========================  ==============================================================
layout                      B of run 21, ``build/eco/11_eco.odb`` and its netlist
parasitics                  typical corner SPEF of B's hand-off views
libraries                   kit Liberty at the typical corner (1.20 V, 25 C), cells and
                            SRAMs
constraints                 ``frdemod_b_shift.sdc``, both clocks 40 ns (25 MHz)
activity                    routed netlist in the simulator, ``scan_mode`` and ``scan_en``
                            high, random bits on all 9 chains (seed 1)
activity window             717 cycles, from the cycle in which the longest chain (617
                            flip-flops) is full until the end of the flush
==========================  ==============================================================

The kit's typical SRAM Liberty already states the read data's capacitance limit in pF, so no
mended copy is needed at this corner. The random pattern is checked like the scan check's own
pattern, and all 9 chains flushed it. Bits after the checked pattern are also random, so the
chains carry random data for the whole window. The SRAM arrays start at zero in this simulation,
so that reads of words not yet written give data and not X. Every one of the 149,199 cell pins
took its activity from the dump.

Figures
-------

=====================  ============================================  ===============  =================
group                  instances                                     mW, run 22       mW, pessimistic
=====================  ============================================  ===============  =================
registers              5,154 flip-flops                              7.66             7.66
clock network          1,292 buffers and inverters, 5 clock gates    2.36             2.36
combinational logic    34,625 cells, 855 of them hold delay cells    3.90             3.90
SRAM macros            8                                             3.97 (est.)      25.97 (est.)
total                                                                17.88 (est.)     39.88 (est.)
=====================  ============================================  ===============  =================

The registers include the 65 spare flip-flops, whose data inputs are tied, so they draw clock
power only. The power tool splits the total into 12.80 mW internal, 5.07 mW switching and
0.010 mW leakage.

The SRAM ports are accessed (enable and a read or write enable high at the port's clock edge) in
3.50 of their 12 possible accesses per cycle. The last column gives the product of the enables'
duties, which is how the power tool reckons an access from the Liberty's ``when`` conditions.

========================  ===========  ===========  ==============  ===============
instance                  port         accesses     per cycle       by duty
========================  ===========  ===========  ==============  ===============
``cal_carrier``           A            286          0.399           0.391
``cal_curve``             A            269          0.375           0.371
``frame_buffer``          A            257          0.358           0.370
``sums_i1``               A            170          0.237           0.242
``sums_i1``               B            192          0.268           0.258
``sums_i2``               A            184          0.257           0.256
``sums_i2``               B            184          0.257           0.255
``sums_q1``               A            169          0.236           0.241
``sums_q1``               B            170          0.237           0.239
``sums_q2``               A            196          0.273           0.277
``sums_q2``               B            198          0.276           0.280
``unwrap_state``          A            237          0.331           0.338
all ports                              2512         3.50
========================  ===========  ===========  ==============  ===============

In shift the enables are independent random bits, so the product of duties agrees with the
counted accesses to within 0.012 a cycle. The undercount of the ``func`` estimate, where the
enables of a sum SRAM are high together, does not arise here, and the Liberty's 3.97 mW (est.)
is a fair figure for this pattern. A test pattern can hold every enable high, however, so the
pessimistic figure of the ``func`` estimate applies as a bound. It is derived as there, at
25 MHz: the fast corner's write-through energy on every port in every cycle, plus 25%, rounded
up to 0.5 mW.

=============  ==============  =====  ========  ==========  ===========
macro          write-through,  ports  at        plus 25%    pessimistic
               fast corner            25 MHz
=============  ==============  =====  ========  ==========  ===========
2P 256x32      46.53 pJ        2      2.33 mW   2.91 mW     3.0 mW
1P 256x64      89.62 pJ        1      2.24 mW   2.80 mW     3.0 mW
1P 256x48      68.08 pJ        1      1.70 mW   2.13 mW     2.5 mW
1P 256x32      46.53 pJ        1      1.16 mW   1.45 mW     1.5 mW
=============  ==============  =====  ========  ==========  ===========

The eight instances add 22.0 mW (est.). It is added to each macro's Liberty power, as the
sign-off power check adds it, so the Liberty's 3.97 mW is counted twice in the last column.

Static drop
-----------

The drop was solved by the router's ``analyze_power_grid`` on B's database with the shift
activity, once with the Liberty's power of each instance and once with the pessimistic macro
power added. The supply conditions are those of sign-off's ir check: 1.20 V from the cell
Liberty's ``nom_voltage``, the layer and via resistances that the technology LEF states (the
database holds the lower values of the flow's wire estimates, which the script replaces), and
each net fed at its block pins, which all lie on TopMetal1 (63 for ``VDD``, 31 for ``VSS``).
The worst drop is taken over the instances that draw current.

====================================  ==================  ==================  ==================
figure                                ``func``, run 21    ``shift``, run 22   ``shift``, run 22,
                                                                              scaled
====================================  ==================  ==================  ==================
power                                 41.1 mW (est.)      17.88 mW (est.)     17.88 mW (est.)
worst static drop, ``VDD``            0.801 mV, 0.067%    0.277 mV, 0.023%    0.160 mV, 0.013%
worst static drop, ``VSS``            0.581 mV, 0.048%    0.218 mV, 0.018%    0.122 mV, 0.010%
power, pessimistic SRAM               162.3 mW (est.)     39.88 mW (est.)     39.88 mW (est.)
worst static drop, ``VDD``            0.74 mV, 0.062%     0.277 mV, 0.023%    0.160 mV, 0.013%
====================================  ==================  ==================  ==================

The ``func`` column is sign-off's power and ir check of B in run 21, except for the pessimistic
rows, which are run 12's on release 1.0's A and were not taken again. The router's solver and the
one that sign-off runs do not give the same drop for the same currents. On release 1.0's B, with
the per-instance ``func`` power that the sign-off power check wrote (40.3 mW) set on each
instance, the router's solver gave 1.28 mV on ``VDD`` and 1.09 mV on ``VSS``, where sign-off's ir
check reported 0.74 mV and 0.611 mV. The scaled column therefore multiplies the shift drop by
0.74/1.28 for ``VDD`` and 0.611/1.09 for ``VSS``, so that it compares with the sign-off figure.
Either way the shift drop is under half of the ``func`` drop, at under 1% of the 3% limit. As in
``func``, the pessimistic macro power does not move the worst drop, which stays in the cell rows
(``VDD`` at the hold cell ``hold9633`` near the south-east corner, ``VSS`` at a cell of the lane).

The solver warns on both nets that part of the supply metal inside ``unwrap_state`` (10.2% of
its ``VDD!`` pin area, 3.8% of its ``VSS!``) is joined to no wire or via, and takes it as joined
to the pin's nearest metal.

Not checked
-----------

* The drop was not run through sign-off's ir check, whose solver differs from the router's as
  described above. The scale factor is taken from the ``func`` currents and assumes that the two
  solvers differ by the same ratio under the shift currents.
* Only one random seed was run. Capture cycles, which load every flip-flop from its functional
  input, and patterns from a test pattern generator were not simulated.
* The activity has no cell delays, so glitch power is left out, and the tester's input
  transitions other than ``scan_in`` are not modelled (the other inputs are held low).
* The scale factor was measured on release 1.0's B and not again on run 21's layout.
