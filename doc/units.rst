frdemod units
=============

The RTL is one module per file under ``rtl/``, all in the core domain unless noted. This page
gives the units, their instance names in ``frdemod`` and the signals between them. Cycle ``n``
is the cycle that begins at core edge ``n``, and a port sampled at edge ``n`` is visible in the
input register during cycle ``n``. Widths and constants are in ``frd_pkg``.

Units
-----

==========================  ========================  ===============================================
module                      instance                  function
==========================  ========================  ===============================================
``frdemod``                 top                       ports, wrappers, clock gates, wiring
``frd_pkg``                 package                   constants and the schedule
``frd_reset_sync``          ``u_rst_core``,           reset synchronizer, bypassed by ``scan_mode``
                            ``u_rst_ring``
``frd_sync``                several                   two-flop synchronizer
``frd_clock_gate``          ``u_cg_*``                wrapper of ``sg13g2_slgcp_1``
``frd_input``               ``u_input``               input registers, ramp timer, boundaries, tag,
                                                      blanking, set switch and lock
``frd_refgen``              ``u_refgen``              carrier phase and the four references
``frd_sincos``              in refgen and lanes       table sine and cosine, two cycles
``frd_accum``               ``u_accum_i1`` ...        one accumulate slice: product, sum loop,
                                                      forwarding, saturation
``frd_seen``                ``u_seen``                sample-seen bits of both banks
``frd_sched``               ``u_sched``               lane slots, idle-cycle claims, prefetch,
                                                      ``cal_carrier`` and ``cal_curve`` ports
``frd_lane``                ``gen_lane[j].u_lane``    one refinement lane
``frd_cordic``              in lane                   CORDIC atan2, one iteration a cycle
``frd_unwrap``              ``u_unwrap``              unwrap on ``unwrap_state``
``frd_frame_out``           ``u_frame``               ``frame_buffer`` port, write queue, frame
                                                      schedule, valid/ready output
``frd_regfile``             ``u_regs``                registers, counters, core half of the bridge
``frd_ring_node``           ``u_ring``                ring packets and ring half of the bridge
                                                      (``clk_ring``)
``frd_sram_2p_256x32``      ``sums_i1`` ...           wrappers; the macro inside is ``u_macro``
``frd_sram_1p_256x64``      ``cal_curve``,
                            ``cal_carrier``
``frd_sram_1p_256x48``      ``unwrap_state``
``frd_sram_1p_256x32``      ``frame_buffer``
==========================  ========================  ===============================================

Signals between units
---------------------

Input to the rest
~~~~~~~~~~~~~~~~~

``frd_input`` registers the sample ports and ``ramp_strobe``. In cycle ``j`` of an accepted
sample it presents ``smp_ok`` (1), ``smp_data``, ``smp_chan``, the position, ``blanked``, the
parity and the active set of its ramp. It presents ``close`` for one cycle in cycle ``B + 1`` of
a boundary ``B`` that closes a reported ramp, with ``close_parity`` and ``close_set`` of the
closed ramp, and ``open`` in cycle ``B + 1`` of every boundary with the parity of the new ramp
(the seen bits of that bank are cleared then). It also gives ``active_set``, ``switch_pending``,
``set_locked``, ``ramp_open``, ``early_inc`` and ``ramp_inc``, and takes ``switch_req`` (a
pulse, already accepted by the register file), ``enable``, ``ramp_period``, ``blank_start``,
``blank_stop`` and ``drop_sample`` from the scheduler (discard the sample in the input register
this cycle).

Scheduler and lanes
~~~~~~~~~~~~~~~~~~~

``frd_sched`` times the slots from ``close``. For lane ``j`` it gives ``wake`` one cycle before
``start``, and in the ``start`` cycle the operands: ``sum_i1``, ``sum_q1``, ``sum_i2``,
``sum_q2`` (32 bits), ``a1``, ``b1``, ``a2``, ``b2``, ``gain`` (16 bits) and ``meta``
(``{parity, seen, chan[6:0]}``). A lane takes its operands at ``start`` and presents
``result_valid``, ``result_phase[15:0]`` and the same ``meta`` exactly ``LANE_LATENCY`` cycles
after ``start``. Lane results never coincide, and the top ORs them into the unwrap's input.

The scheduler drives the ``cal_carrier`` and ``cal_curve`` ports (reference generator, lane and
register file requests) and port A of the sum SRAMs for lane reads (through ``frd_accum``). It
takes the register file's calibration request (``cal_req`` held until ``cal_done``,
``cal_mem``, ``cal_write``, ``cal_chan``, ``cal_wdata[63:0]``; ``cal_rdata[63:0]`` valid with
``cal_done``) and uses set ``~active_set``. It pulses ``collision_inc``.

Unwrap and frame output
~~~~~~~~~~~~~~~~~~~~~~~

``frd_unwrap`` takes the lane results (``res_valid``, ``res_phase``, ``res_meta``) and presents a
frame write (``fw_valid``, ``fw_addr[7:0]`` = ``{parity, chan}``, ``fw_data[31:0]``) for one cycle,
4 to 8 cycles after the result, and ``missing_inc``. ``frd_frame_out`` queues the write, takes
``close`` and ``close_parity`` from the input, drives the ``frm_*`` ports and pulses ``drop_inc``.

Register file and ring
~~~~~~~~~~~~~~~~~~~~~~

``frd_ring_node`` (``clk_ring``) holds ``br_req``, ``br_write``, ``br_addr[7:0]`` and
``br_wdata[31:0]``, and takes ``br_ack``, ``br_ok`` and ``br_rdata[31:0]`` through its own
synchronizer on ``br_ack``. ``frd_regfile`` synchronizes ``br_req`` and holds its response fields
stable while ``br_ack`` is high. Neither side resets its fields, so that a reset of one domain
never changes what the other is taking. The ring node also synchronizes ``rst_core_n``. The register file
gives ``enable``, ``ramp_period``, ``blank_start``, ``blank_stop``, ``switch_req`` and the
calibration request, and counts ``sat_inc[3:0]``, ``missing_inc``, ``drop_inc``, ``early_inc``,
``collision_inc`` and ``ramp_inc``.
