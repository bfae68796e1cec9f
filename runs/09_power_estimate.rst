Macro power on run 10
=====================

Run 10 (commit 3353f84) reported 40.32 mW for the workload, and only 3.34 mW of it in the eight
SRAM macros, although the four sum SRAMs read and write in nearly every cycle while samples
stream in. The power report, the workload's activity and the kit's SRAM Liberty and datasheets
were read to find out why, and the power and IR checks then ran once more on run 10's layout
(run 12) with a pessimistic power added to each macro. Figures marked (est.) rest on the kit's
SRAM Liberty or its datasheets and are estimates.

Run 10's figures
----------------

The power report splits the 40.32 mW (est.) into 32.14 mW internal, 8.17 mW switching and
0.009 mW leakage. By group:

===============================  ================================  ================
group                            instances                         mW, run 10
===============================  ================================  ================
registers                        5,089 scan flip-flops             23.88
clock network                    1,563 buffers and inverters,      10.17
                                 5 clock gates
combinational logic              33,867 cells, 879 of them hold    2.93
                                 delay cells
SRAM macros                      8                                 3.34 (est.)
total                                                              40.32 (est.)
===============================  ================================  ================

Of the registers' 23.88 mW, 23.29 mW is internal power. The workload runs 163,923 core cycles,
and samples arrive in 44,189 of them. The stimulus phase is 49,912 cycles with 8 samples in 9,
and the rest is reset, the 771 ring operations of the setup and the tail. Access counts below
are taken from the enables' duty in the workload's activity.

==================  ===========  ==========  ==========  ==================  ==================
instance            macro        reads       writes      mW, run 10          mW, enables joint
==================  ===========  ==========  ==========  ==================  ==================
``sums_i1``         2P 256x32    44,167      43,655      0.696 (est.)        2.29 (est.)
``sums_q1``         2P 256x32    44,167      43,655      0.697 (est.)        2.29 (est.)
``sums_i2``         2P 256x32    44,167      43,655      0.697 (est.)        2.29 (est.)
``sums_q2``         2P 256x32    44,167      43,655      0.697 (est.)        2.29 (est.)
``cal_carrier``     1P 256x64    44,701      128         0.551 (est.)        1.96 (est.)
``cal_curve``       1P 256x64    512         128         0.001 (est.)        0.03 (est.)
``unwrap_state``    1P 256x48    512         512         0.002 (est.)        0.04 (est.)
``frame_buffer``    1P 256x32    512         512         0.001 (est.)        0.03 (est.)
total                                                    3.34 (est.)         11.2 (est.)
==================  ===========  ==========  ==========  ==================  ==================

The SRAM Liberty
----------------

The Liberty states internal power in its capacitance unit times volts squared, so in pJ a
toggle. An access is charged on the rising edge of the port's clock pin, selected by ``when``
conditions on ``MEN``, ``WEN`` and ``REN``. The other input pins carry at most 235 fJ a toggle,
and the output pins nothing.

=====================  ========  =========  =============  ==========  =========
macro, typical corner  read      write      write-through  data, rise  leakage
=====================  ========  =========  =============  ==========  =========
2P 256x32, each port   26.0 pJ   33.4 pJ    37.7 pJ        118 fJ      159 nW
1P 256x64              49.6 pJ   63.4 pJ    72.6 pJ        235 fJ      198 nW
1P 256x48              37.8 pJ   48.4 pJ    55.1 pJ        176 fJ      149 nW
1P 256x32              26.0 pJ   33.4 pJ    37.7 pJ        118 fJ      99 nW
=====================  ========  =========  =============  ==========  =========

These energies are plausible. One column of 64 bit cells, simulated from the kit's bit cell
netlist and transistor models, loads a bit-line with 18.2 fF, and the kit's technology LEF gives
0.093 fF/um to ground for a minimum Metal2 line, taken twice for the coupling to the neighbours.
With 83.6 um of bit-line in the two-port array and 73.3 um in the single-port arrays, a
bit-line comes to 33.8 fF and 31.9 fF. One line of every column pair in both halves swinging
the full 1.2 V takes 6.2 pJ for the two-port (128 columns a port) and 11.8, 8.8 and 5.9 pJ for
the 64, 48 and 32-bit single-port macros, about a fifth of the Liberty's read and write
energies. The rest is the decoders, word lines, sense amplifiers and the macro's own timing.
The two-port's energies equal the single-port 256x32's entry for entry, although its
eight-transistor cell is larger and its bit-lines 14% longer, so they may be somewhat low. Its
timing and leakage do differ.

The Liberty is therefore not why the figure is low. The power tool takes the probability of a
``when`` condition as the product of its signals' probabilities, as if they were independent.
``A_MEN`` and ``A_REN`` of a sum SRAM are high together in 26.9% of cycles, so a read is
counted in 7.3% of cycles. The Liberty with that product reproduces the report to 0.1 uW
(0.6932 mW internal for ``sums_i1``). Counted with the enables' joint duty, the macros draw
11.2 mW (est.) over the workload, the last column above. The workload is also mostly setup, so
at the nominal 8 samples in 9 cycles the Liberty gives 8.0 mW (est.) for each sum SRAM (port A
in every cycle at most, with the lanes' reads, and port B in 8 of 9) and 6.4 mW (est.) for
``cal_carrier``, 38.5 mW (est.) for the macros.

Pessimistic macro power
-----------------------

The power check adds ``[power] macro_mw`` for a macro to each of its instances. The pessimistic
figure takes the largest access energy that the kit states for the macro, the write-through at
the fast corner (1.32 V, -55 C, as in the datasheet's power table and the fast Liberty), on
every port in every cycle at 144 MHz, both ports of a two-port macro included. The
worst-corner leakage (at most 1.3 uW) is left to the rounding. 25% is added for the two-port's
borrowed energies and for both ports at once, and the result is rounded up to 0.5 mW.

=============  ==============  =====  ========  ==========  ============
macro          write-through,  ports  at        plus 25%    ``macro_mw``
               fast corner            144 MHz
=============  ==============  =====  ========  ==========  ============
2P 256x32      46.53 pJ        2      13.40 mW  16.75 mW    17.0 mW
1P 256x64      89.62 pJ        1      12.91 mW  16.13 mW    16.5 mW
1P 256x48      68.08 pJ        1      9.80 mW   12.25 mW    12.5 mW
1P 256x32      46.53 pJ        1      6.70 mW   8.38 mW     8.5 mW
=============  ==============  =====  ========  ==========  ============

The eight instances add 122.0 mW (est.), twice the Liberty's 8.0 mW for a streaming sum SRAM.
The 1P macros are given the same figure whether they are busy (``cal_carrier``) or nearly idle,
because ``macro_mw`` is set for each macro and not for each instance.

The run
-------

A local copy of run 10's configuration, not part of the repository, added the four
``macro_mw`` entries under ``[power]``. It passed ``signoff validate`` and ran from the root of
run 10's clean checkout on four cores, in 449 s:

::

    signoff run build/power_h/frdemod_macro_power.toml --only power,ir --out build/power_h/macro_power -j 4

    PASS  power        4 of 4 items passed, 231 s
    PASS  ir           2 of 2 items passed, 447 s
    figures: power_mw=162.32
    total     162.3 mW on the run test=workload, mode func, corner typ_1p20V_25C
    drop/VDD  0.061667 % (at most 3), 0.74 mV at clkbuf_leaf_10_clk_core (21.671, 566.722)
    drop/VSS  0.050917 % (at most 3), 0.611 mV at clkbuf_13_0_0_clk_core (764.27, 631.012)

The macro power rose from 3.34 mW to 125.34 mW, the Liberty's share plus the added 122.0 mW,
so the Liberty's 3.34 mW is counted twice. The other figures did not move. The specification's
section on the power grid expects the workload's power at 100 to 200 mW, which the pessimistic
162.3 mW meets and the Liberty's 40.3 mW falls well short of.

=====================================  ==================  ======================
figure                                 run 10              run 12
=====================================  ==================  ======================
power, workload                        40.32 mW (est.)     162.32 mW (est.)
macro power                            3.34 mW (est.)      125.34 mW (est.)
supply current at 1.2 V                33.6 mA (est.)      135.3 mA (est.)
worst static drop, ``VDD``             0.74 mV, 0.062%     0.74 mV, 0.062%
worst static drop, ``VSS``             0.611 mV, 0.051%    0.611 mV, 0.051%
worst drop at a macro pin, ``VDD``     0.016 mV (est.)     0.498 mV (est.)
worst drop at a macro pin, ``VSS``     0.018 mV (est.)     0.456 mV (est.)
largest segment current                0.066 mA            0.485 mA (est.)
=====================================  ==================  ======================

The worst drop on each net stays at the same point in the cell rows under both figures, at
about 2% of the 3% limit. The solver feeds each macro's current in at one node for each supply
pin (``VDD``, ``VDDARRAY`` and ``VSS``), and those nodes see at most 0.50 mV.

Not checked
-----------

* ``shift`` power was not measured. In the routed netlist every SRAM enable comes from a scan
  flip-flop, through delay cells and buffers only, so shifting can read and write the SRAMs and
  change their contents.
* Power over the stimulus phase alone was not run, so the logic's power while samples stream in
  is not known. The workload's 37 mW for the logic is an average over a run that is 70% setup.
* The drop inside a macro (its own rails up to Metal4) is not modeled, and current density is
  not judged. The activity has no cell delays, so glitch power is left out.
* The bit-line estimate leaves out the column periphery, word lines and decoders, and its deck
  is not kept.
