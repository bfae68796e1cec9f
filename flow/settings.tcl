# libraries
set design frdemod
set site CoreSite
set threads 4
set corners {slow fast}
set lib_corner(slow) slow_1p08V_125C
set lib_corner(fast) fast_1p32V_m40C
set sram_masters {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

# floorplan
# the outline is fixed by the cell area of the netlist synthesized at RTL freeze
# ("netlist" would size it from whatever netlist is laid out)
set core_cell_area frozen
set core_cell_area_frozen 525667
set core_utilization 0.52
set core_aspect 2.0
# a core given in whole sites and rows replaces the sizing above
set core_sites {}
set core_rows {}
set die_aspect_range {1.8 2.2}
set die_area_max {}
set core_margin 10.08
set macro_halo 10.0
set west_offset 40.0
set sum_channel 200.0
set carrier_gap 90.0
set strobe_gap 270.0
set pin_layers_h {Metal3}
set pin_layers_v {Metal2}
set pin_spacing 2.0

# each wrapper, the edge that its pins face, and the orientation that gives it
set macro_facing {
  sums_i1      south
  sums_q1      north
  sums_q2      south
  sums_i2      north
  cal_curve    south
  cal_carrier  north
  frame_buffer north
  unwrap_state west
}

set pin_sides {
  west  {clk_core rst_core_n smp_*}
  north {ramp_strobe}
  east  {frm_*}
  south {clk_ring rst_ring_n ring_* scan_*}
}

# routing
set signal_layers {Metal2 Metal5}
set clock_layers {Metal3 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set layer_adjustment 0.3

# power grid
set rail_width 0.44
set macro_strap_width 2.0
set macro_strap_pitch 15.0
set core_strap_width 2.0
set core_strap_pitch 113.4
set top_strap_width 4.0
set top_strap_pitch 100.0
set top_strap_offset 25.0
set upright_strap_width 4.0
set upright_strap_pitch 12.0
set macro_grid_halo 2.0

# scan
set scan_flops {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable scan_en
set scan_chains_core 8
set scan_chain_ring 8
set scan_band 30.0
# a chain never ends on a synchronizer's first stage
set sync_first_stage {*u_sync*stage1* *u_rst_*stage1* *sync*stage1*}

# spares
# a cluster holds what a metal-only fix usually needs; the grid pitch keeps every cell within
# about one pitch of each kind, and the tie fan-out stays within the library's limit of 8
set spare_pitch 200.0
set spare_cells {
  inverter sg13g2_inv_2    2
  buffer   sg13g2_buf_2    2
  nand2    sg13g2_nand2_1  2
  nor2     sg13g2_nor2_1   2
  and2     sg13g2_and2_1   1
  or2      sg13g2_or2_1    1
  aoi21    sg13g2_a21oi_1  1
  mux2     sg13g2_mux2_1   1
  flop     sg13g2_dfrbp_1  1
}
set spare_tie_fanout 8
set spare_cluster_width 28.0
set spare_rows 2
set spare_clearance 5.0

# placement
set place_density 0.60
# a gap in um gives each load of a tie cell its own tie
set tie_separation {}
set place_padding 1
set timing_derate 0.05
set setup_uncertainty 0.2
set wns_limit -0.35
set utilization_range {0.45 0.62}
set gathered_clocks {clk_ring}
set gather_distance 400.0

# clock tree
# trunk from each clock pin to its root
set cts_clocks {clk_core clk_ring}
set cts_trunk_buffer sg13g2_buf_16
set cts_trunk_spacing 2000.0

# levels of clusters below the root
set cts_leaf_size 8
set cts_leaf_span 280.0
set cts_fanout 8
set cts_branch_span 800.0

# a clock gate drives its leaf buffers itself only where their load, estimated in fF from the
# leaf input and the span, keeps its transition near 0.2 ns, so that it needs no buffer of its own
set cts_gate_load 30.0
set cts_leaf_input 3.5
set cts_wire_cap 0.124
set cts_gate_buffer sg13g2_buf_8

# buffer sizes, and transition aims at the slow corner on the placement's wires
set cts_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_leaf_slew_aim 0.12
set cts_branch_slew_aim 0.10

# balance of the branches, after the tree and again at global route; a branch less than 0.15 ns
# early takes no delay buffer, which the gates that drive their own leaves would otherwise need
set cts_pad_step 0.15
set cts_pad_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_pad_tolerance 0.01
set cts_pad_rounds 4
set cts_trim_step 0.03
set cts_slew_limit 0.15

# repair after the tree
set setup_margin 0.2
set hold_margin 0.08
set hold_uncertainty 0.04
set sram_hold_margin 0.1
set sram_skew_limit 0.1
set sram_clock_delay sg13g2_buf_2
# SRAM clock pins launched early, a level's setting: each pin gets a driver of its own beside the
# macro, tapped from the tree above its leaf and slowed by delay buffers where needed, so that it
# comes at least the margin over its macro's need before the earliest capture register, and at most
# the window more; the tree step and global route keep it the guard inside, with the fewest cells
set sram_early 0
set sram_early_margin 0.05
set sram_early_window 0.15
set sram_early_guard 0.03
# taps within this many um (across and along) of the pin
set sram_early_span 1000.0
set sram_early_drivers {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set sram_early_delay sg13g2_buf_1
set sram_early_delays 3

# global route
# the via stacks from the rails to each TopMetal1 strap take most Metal2 tracks in the strap's
# gcell column, where 0.65 on Metal2 left one edge over capacity, and horizontal wires leaving the
# middle band crowd the north-east corner of sums_q2, where 0.5 on Metal3 left one edge over;
# the north channel's wires turn south past the south-east corner of sums_q1, where 0.55 on
# Metal2 left one edge over by one track
set route_adjustment {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set route_setup_margin 0.1

# detailed route
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
set route_time_limit 3600
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
