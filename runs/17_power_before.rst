Power of release 1.1 while samples stream (run 25)
==================================================

The sign-off power figure of 41.1 mW (est.) averages over the whole ``workload`` bench run of
163,923 core cycles, of which 113,411 precede the stimulus (reset and the 771 setup operations
of the ring) and 800 follow the last sample. A chip in service streams samples in 8 cycles of 9 without pause, and
gating registers that are idle only in setup saves power that it never draws. Run 25 estimates
stepping A of release 1.1 (commit f4a94e6, the routed layout of the release run 23) over the
window in which the workload streams samples, by unit and by register, with ``make
workload-power``. It is the
basis of release 1.2's power target: the standard-cell power (registers, clock network and
combinational cells) in this window must fall at least 15% below the figure of run 25.

Conditions
----------

==========================  ==============================================================
item                        value
==========================  ==============================================================
layout                      A of run 23, ``10_final.odb`` and its netlist
parasitics                  typical corner SPEF of A's hand-off views
libraries                   kit Liberty at the typical corner (1.20 V, 25 C), cells and
                            SRAMs
constraints                 ``frdemod_func.sdc`` with the clock tree built, ``clk_core``
                            6.944 ns, ``clk_ring`` 50 ns
activity                    routed netlist in the four-state simulator, registers and SRAM
                            arrays starting at zero, testbench ``+test=workload`` unchanged
streaming window            stimulus edges 0 to 49,711 of ``tests/cases/workload``, from
                            the first line with ``smp_valid`` to the last: 49,712 core
                            cycles, 44,189 samples
whole run                   from time 0 to the testbench's end, 163,923 core cycles
==========================  ==============================================================

The testbench numbers the stimulus edges from the first line of ``core.hex``. A second top
module (``tests/power/power_window.sv``) reads the case that the testbench has loaded, starts the
dump at the falling clock edge before stimulus edge 0 and stops the run one full cycle after edge
49,711, so every clock edge of the window is dumped once. The same module counts the reads and
writes of each SRAM port at its clock edge. The whole-run simulation ended with ``BENCH PASS``.
Every one of the 150,479 cell pins took its activity from the dump in both windows, and the
estimate stops unless ``clk_core`` toggles exactly twice a cycle in the dump, which guards the
window's duration.

Figures by group
----------------

==================  ====================================  ==============  ===============
group               instances                             mW, window      mW, whole run
==================  ====================================  ==============  ===============
registers           5,154 flip-flops                      21.96           14.07
clock network       1,292 buffers and inverters, 5 gates  12.71           10.50
combinational       36,579 cells                          9.35            2.91
standard cells                                            44.02           27.48
SRAM macros         8                                     33.34 (est.)    3.34 (est.)
total                                                     77.36 (est.)    30.83 (est.)
==================  ====================================  ==============  ===============

The target of release 1.2 is therefore at most 37.42 mW of standard-cell power in the window, a
saving of at least 6.60 mW. The registers include the 65 spare flip-flops and the combinational
cells include 920 hold delay cells and the tie cells.

Over the whole run the estimate gives 30.83 mW (est.), where sign-off gave 41.13 mW (est.). Summed
over the same instances from sign-off's power by instance, the clock network, the combinational
cells and the macros agree to within 0.03 mW, and the whole difference lies in the registers:

==================  =============  =============  ============
group or unit       mW, run 25     mW, sign-off   difference
==================  =============  =============  ============
registers           14.07          24.35          -10.28
clock network       10.50          10.50          -0.00
combinational       2.91           2.94           -0.03
SRAM macros         3.34 (est.)    3.34 (est.)    0.00
u_frame             3.27           6.24           -2.97
u_sched             1.86           3.18           -1.32
u_refgen            3.03           4.22           -1.19
u_unwrap            1.34           2.39           -1.05
u_regs              1.10           2.07           -0.97
==================  =============  =============  ============

An idle flip-flop (``u_frame.drop_inc``, ``sg13g2_sdfrbpq_1``, output never changing) draws
3.06 uW here and 6.18 uW in sign-off's list, all of it internal power. The power tool gives the
same 3.06 uW for that flop with its data, reset and scan pins held still and only the clock
toggling twice a cycle, whatever their duties, so the figure here is the Liberty's clock-pin
energy at the clock's own rate. The cause of sign-off's higher register figure was not traced,
because its own scripts were not examined. Both estimates of release 1.2 must therefore be
made with ``make workload-power``, so that the target compares like with like. If sign-off's
register figure is the right one, the registers' share of the window and the savings below are
larger by up to the same ratio.

Figures by unit
---------------

A unit is the first level of an instance's name. Repair buffers that the layout inserted
(``rebuffer``, ``fanout``, ``load_slew``, ``remap``) are counted with the unit of the cell that
drives them. The clock tree's buffers and inverters are counted apart, and their power is also
shared among the units whose registers, gates and macros they feed, in proportion to the
number of clock pins below each buffer (column "tree fed"). That share spreads the trunk evenly
over all sinks, so it is an upper bound on what gating a unit can save in the tree. A flop is
gated when its clock pin traces back through clock buffers and inverters to an
``sg13g2_slgcp_1``. A unit loads in a cycle when at least one of its registers changes its output
at that edge, and the rate per flop is the mean share of cycles in which a flop changes.

======================  =====  =====  ========  ===========  =========  ===========  ========  =====  =====
unit                    flops  gated  loads, %  per flop, %  registers  clock cells  tree fed  logic  mW
======================  =====  =====  ========  ===========  =========  ===========  ========  =====  =====
clock tree              -      -      -         -            0.00       12.68        0.00      0.00   12.68
``u_refgen``            466    0      100.0     40.37        3.18       0.00         1.30      3.22   6.40
``u_frame``             1,062  0      74.6      0.21         3.30       0.00         2.56      0.01   3.31
``u_accum_i2``          258    234    100.0     40.05        1.90       0.01         0.66      1.04   2.95
``u_accum_q1``          258    234    100.0     40.32        1.86       0.01         0.77      1.06   2.93
``u_accum_q2``          258    234    100.0     40.32        1.85       0.01         0.65      1.06   2.92
``gen_lane[0].u_lane``  666    632    74.2      5.38         1.83       0.01         1.11      1.01   2.85
``u_accum_i1``          258    234    100.0     39.59        1.82       0.01         0.64      0.99   2.81
``u_sched``             550    0      100.0     5.71         2.13       0.00         1.81      0.10   2.23
``u_unwrap``            432    0      6.7       0.28         1.35       0.00         1.00      0.01   1.36
``u_regs``              356    0      0.2       0.00         1.10       0.00         0.89      0.00   1.10
``u_seen``              256    0      1.3       0.01         0.82       0.00         0.61      0.03   0.85
hold cells              -      -      -         -            0.00       0.00         0.00      0.58   0.58
``u_input``             107    0      100.0     23.19        0.57       0.00         0.27      0.01   0.58
top                     -      -      -         -            0.00       0.00         0.00      0.21   0.21
spares                  65     0      0.0       0.00         0.19       0.00         0.28      0.00   0.19
``u_ring``              158    0      0.4       0.01         0.07       0.00         0.06      0.00   0.07
``u_rst_core``          2      0      0.0       0.00         0.01       0.00         0.00      0.00   0.01
``u_rst_ring``          2      0      0.0       0.00         0.00       0.00         0.00      0.00   0.00
total                   5,154  1,568                         21.96      12.71                  9.35   44.02
======================  =====  =====  ========  ===========  =========  ===========  ========  =====  =====

Of the 5,154 flops, 1,568 sit behind the five clock gates of release 1.1: 234 behind each
``u_accum_*/u_cg`` and 632 of the lane's 666 behind ``u_clock_gate``. All others take the
ungated clock. The largest consumers are the clock tree (12.68 mW), the reference generator
(6.40 mW), the frame output (3.31 mW, of which 2.44 mW is the read-ahead queue), the four
accumulators (11.61 mW together) and the lane (2.85 mW). The accumulators and the reference
generator load in every cycle of the window, so gating cannot save much there.

Registers by group
------------------

A group is one register of the RTL, all its bits and entries. The table gives the groups of the
candidate units with 16 or more flops.

======================  ======================  =====  =====  ========  ===========  =====
unit                    register                flops  gated  loads, %  per flop, %  mW
======================  ======================  =====  =====  ========  ===========  =====
``u_regs``              ``blank_start``         16     0      0.0       0.00         0.049
``u_regs``              ``blank_stop``          16     0      0.0       0.00         0.049
``u_regs``              ``br_rdata``            32     0      0.0       0.00         0.098
``u_regs``              ``cal_hi``              32     0      0.0       0.00         0.100
``u_regs``              ``cal_lo``              32     0      0.0       0.00         0.103
``u_regs``              ``cmd_data``            32     0      0.0       0.00         0.098
``u_regs``              ``count``               144    0      0.0       0.00         0.441
``u_regs``              ``ramp_period``         16     0      0.0       0.00         0.049
``u_ring``              ``br_wdata``            32     0      0.0       0.00         0.014
``u_ring``              ``reply``               32     0      0.0       0.00         0.014
``u_ring``              ``req_upper``           24     0      0.0       0.00         0.010
``u_frame``             ``fb_din``              32     0      1.0       0.29         0.100
``u_frame``             ``frm_flux``            32     0      1.0       0.29         0.100
``u_frame``             ``queue``               792    0      1.0       0.01         2.443
``u_frame``             ``read_q``              32     0      1.0       0.29         0.100
``u_frame``             ``timer_count``         28     0      74.3      5.34         0.100
``u_frame``             ``wq_data``             32     0      1.0       0.29         0.100
``u_unwrap``            ``delta_4``             16     0      1.0       0.50         0.050
``u_unwrap``            ``flux_4``              32     0      0.8       0.21         0.099
``u_unwrap``            ``fw_data``             32     0      1.0       0.29         0.100
``u_unwrap``            ``phase_1``             16     0      1.0       0.51         0.050
``u_unwrap``            ``phase_2``             16     0      1.0       0.51         0.050
``u_unwrap``            ``phase_3``             16     0      1.0       0.51         0.050
``u_unwrap``            ``phase_4``             16     0      1.0       0.51         0.050
``u_unwrap``            ``state_q``             48     0      0.8       0.27         0.149
``u_unwrap``            ``state_valid``         128    0      0.3       0.00         0.401
``u_unwrap``            ``us_din``              48     0      1.0       0.36         0.150
``u_sched``             ``a1``                  16     0      1.0       0.33         0.050
``u_sched``             ``a2``                  16     0      1.0       0.52         0.052
``u_sched``             ``b1``                  16     0      1.0       0.51         0.051
``u_sched``             ``b2``                  16     0      1.0       0.51         0.051
``u_sched``             ``cc_data``             64     0      88.8      39.69        0.510
``u_sched``             ``cc_din``              64     0      0.0       0.00         0.212
``u_sched``             ``cv_data``             64     0      1.0       0.47         0.205
``u_sched``             ``cv_din``              64     0      0.0       0.00         0.201
``u_sched``             ``gain``                16     0      1.0       0.43         0.051
``u_sched``             ``sum_i1``              32     0      1.0       0.50         0.105
``u_sched``             ``sum_i2``              32     0      1.0       0.52         0.105
``u_sched``             ``sum_q1``              32     0      1.0       0.52         0.109
``u_sched``             ``sum_q2``              32     0      1.0       0.52         0.110
``gen_lane[0].u_lane``  ``difference_first``    34     34     16.5      8.20         0.100
``gen_lane[0].u_lane``  ``gain_value``          16     16     1.0       0.44         0.035
``gen_lane[0].u_lane``  ``gradient``            20     20     23.5      9.58         0.060
``gen_lane[0].u_lane``  ``harmonic``            72     72     5.1       1.04         0.165
``gen_lane[0].u_lane``  ``measured_i1``         32     32     2.1       0.90         0.076
``gen_lane[0].u_lane``  ``measured_i2``         32     32     2.1       0.86         0.078
``gen_lane[0].u_lane``  ``measured_q1``         32     32     2.1       0.91         0.072
``gen_lane[0].u_lane``  ``measured_q2``         32     32     2.1       0.87         0.072
``gen_lane[0].u_lane``  ``operand_x0``          18     18     16.5      8.20         0.053
``gen_lane[0].u_lane``  ``operand_x1``          18     18     16.5      8.17         0.053
``gen_lane[0].u_lane``  ``operand_y0``          16     16     14.4      7.19         0.046
``gen_lane[0].u_lane``  ``operand_y1``          16     16     14.4      7.28         0.046
``gen_lane[0].u_lane``  ``partial_high``        22     22     13.7      6.92         0.060
``gen_lane[0].u_lane``  ``partial_low``         16     16     24.4      10.56        0.051
``gen_lane[0].u_lane``  ``phase``               16     16     5.9       1.91         0.039
``gen_lane[0].u_lane``  ``product0``            34     34     16.5      8.13         0.100
``gen_lane[0].u_lane``  ``product1``            34     34     16.5      8.13         0.102
``gen_lane[0].u_lane``  ``result_phase``        16     0      2.1       1.02         0.051
``gen_lane[0].u_lane``  ``u_cordic.angle``      16     16     15.4      4.88         0.042
``gen_lane[0].u_lane``  ``u_cordic.x_value``    19     19     12.3      3.13         0.047
``gen_lane[0].u_lane``  ``u_cordic.y_value``    19     19     15.4      7.82         0.056
``gen_lane[0].u_lane``  ``u_sincos.cos_value``  16     16     22.3      10.16        0.052
``gen_lane[0].u_lane``  ``u_sincos.sin_value``  16     16     22.3      10.25        0.049
``u_seen``              ``seen``                256    0      1.3       0.01         0.816
======================  ======================  =====  =====  ========  ===========  =====

The SRAM macros
---------------

The power tool takes the probability of an access as the product of the enables' duties
(Macro power on run 10, The SRAM Liberty). Counted in the simulation, with the read and write
energies of the typical Liberty, the macros draw 36.91 mW (est.) in the window, against the tool's 33.34 mW
(est.). The two agree more closely than over the whole run, because in the window the enables of
the streaming ports are high in nearly every cycle.

========================  ===========  ==========  ==========  ================  ================
instance                  macro        reads       writes      mW, power tool    mW, counted
========================  ===========  ==========  ==========  ================  ================
``sums_i1``               2P 256x32    44,160      43,645      6.88 (est.)       7.55 (est.)
``sums_i2``               2P 256x32    44,160      43,645      6.88 (est.)       7.55 (est.)
``sums_q1``               2P 256x32    44,160      43,645      6.88 (est.)       7.55 (est.)
``sums_q2``               2P 256x32    44,160      43,645      6.88 (est.)       7.55 (est.)
``cal_carrier``           1P 256x64    44,699      0           5.80 (est.)       6.42 (est.)
``cal_curve``             1P 256x64    512         0           0.002 (est.)      0.074 (est.)
``unwrap_state``          1P 256x48    512         512         0.008 (est.)      0.128 (est.)
``frame_buffer``          1P 256x32    512         512         0.004 (est.)      0.088 (est.)
total                                                          33.34 (est.)      36.91 (est.)
========================  ===========  ==========  ==========  ================  ================

Candidates for clock gating
---------------------------

The saving of a group is its register power, and in the last column also its share of the tree,
times the share of cycles in which it does not load. Where a candidate has several groups the
share of loading cycles is taken as the sum of theirs, which cannot be less than the true
share. Where a candidate is a whole unit, the unit's own share is used. The lane's per-channel registers already sit
behind the lane's gate, so their saving is taken against that gate's duty, which is taken as the
lane's own share of loading cycles (74.2%). A gate cell draws about 7 uW in the window
(``u_accum_*/u_cg``), which the figures leave out.

=====================================  ==============  ===========  ==============  ==============
candidate                              flops to gate   loads, %     mW, registers   mW, with tree
=====================================  ==============  ===========  ==============  ==============
register file ``u_regs``               356 of 356      0.2          1.10            1.99
ring node ``u_ring``                   158 of 158      0.4          0.07            0.12
frame output, read-ahead queue         792 of 1,062    1.0          2.42            4.30
frame output, data and addresses       166 of 1,062    9.3          0.47            0.83
unwrap ``u_unwrap``                    432 of 432      6.7          1.26            2.20
scheduler, hand-off to the lane        217 of 550      10.3         0.64            1.28
scheduler, calibration words           192 of 550      1.0          0.61            1.24
lane, per-channel registers            241 of 666      21.4         0.40            0.70
seen bits ``u_seen``                   256 of 256      1.3          0.81            1.41
total                                  2,810                        7.78            14.07
=====================================  ==============  ===========  ==============  ==============

The scheduler's hand-off registers (``a1``, ``b1``, ``a2``, ``b2``, ``gain``, ``sum_*``,
``meta``) load once per channel window, in 1.0% of cycles each, and its calibration words
(``cv_data``, ``cc_din``, ``cv_din``) in 1.0% or never. Its ``cc_data`` loads in 88.8% of cycles
and ``window_phase`` in 73.7%, and they stay on the free clock. In the frame output only the
timer (``timer_count``, 74.3%) loads often. The queue's 792 flops load in 1.0% of cycles as a
group, 0.01% a flop. The register file loads in 0.2% of cycles, the ring node in 0.4% and the
seen bits in 1.3%. The unwrap loads in 6.7% of cycles as a whole and its 128 ``state_valid``
bits in 0.3%.

With the register power alone the candidates save 7.78 mW, above the 6.60 mW that the target
needs, with little margin. The tree's share depends on how far the planned clock tree puts the
gates below the trunk, and it can at most double the saving.

Commands
--------

::

    make workload-power THREADS=4 WORKLOAD_NETLIST=.../flow/final/frdemod.v \
        WORKLOAD_DB=.../flow/10_final.odb WORKLOAD_SPEF=.../views/spef/frdemod_typ.spef \
        WORKLOAD_SIGNOFF=.../signoff/frdemod/power/instances.tsv
    make workload-power-test

The layout, SPEF and sign-off report were those of release 1.1's clean build. The simulations
of the window and of the whole run took 403 s and 386 s on four threads and wrote dumps of
1.9 GB and 2.9 GB. The last call kept them, since the netlist, the testbench and the scripts were
unchanged, and took 89 s and 191 s for the two power estimates and 314 s for the register loads of
the window. ``make workload-power-test`` read the window's dump at the testbench's level and the
estimate stopped as it should::

    WORKLOAD POWER FAIL: no pin took its activity from build/workload_power/activity/samples.vcd under scope frdemod_tb

Not checked
-----------

* The activity has no cell delays, so glitch power is left out, as in sign-off's estimate.
* The registers start at zero in the simulation, where sign-off's starts them at random values.
  Both runs reset the design before the stimulus, so only the reset phase can differ.
* The savings assume that a gate's enable is high only in the cycles in which its registers
  load. An enable taken from a coarser condition is high more often and saves less.
* The tree's share of each unit is an upper bound, as said above, and the new gates' own power
  and their effect on the tree were not estimated.
* The activity reader reported 1,047 drivers without activity of their own, as in run 22's
  shift estimate, while its annotation report counts no pin without activity. Which drivers
  these are was not looked into.
* Only A was estimated. B differs by 4 cells and 3 moves, which were not judged.
* The SRAM energies are the typical Liberty's, whose two-port figures may be low
  (Macro power on run 10, The SRAM Liberty).
