# clocks
set core_period 6.944
set ring_period 50.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
# scan_mode low keeps both reset synchronizers in the path and the chains idle
set_case_analysis 0 [get_ports scan_mode]
# scan_en low holds every clock gate on its enable and every scan flop on its data input
set_case_analysis 0 [get_ports scan_en]

# derates and design rules
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_transition 1.2 [current_design]

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# samples and strobe
set_input_delay {*}$core -max 2.5 [get_ports smp_*]
set_input_delay {*}$core -min 0.0 [get_ports smp_*]
set_input_delay {*}$core -max 3.8 [get_ports ramp_strobe]
set_input_delay {*}$core -min 0.0 [get_ports ramp_strobe]

# frames
set_input_delay {*}$core -max 3.5 [get_ports frm_ready]
set_input_delay {*}$core -min 0.0 [get_ports frm_ready]
set frame_outputs [get_ports {frm_valid frm_flux[*] frm_chan[*]}]
set_output_delay {*}$core -max 3.5 $frame_outputs
set_output_delay {*}$core -min 0.0 $frame_outputs

# register ring
set_input_delay {*}$ring -max 20.0 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 20.0 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out_*]

# scan ports
# the chains are idle here, and these delays of 30% of each chain's clock only keep the ports timed
set core_chain_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max [expr {0.3 * $core_period}] $core_chain_in
set_input_delay {*}$core -min 0.0 $core_chain_in
set_output_delay {*}$core -max [expr {0.3 * $core_period}] $core_chain_out
set_output_delay {*}$core -min 0.0 $core_chain_out
set_input_delay {*}$ring -max [expr {0.3 * $ring_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max [expr {0.3 * $ring_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[8]}]

# asynchronous resets
# the zero input delays only start the paths, which the bounds below then time
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_ring 0.0 [get_ports rst_ring_n]
# each reset is asserted without a clock and released through a two-flop synchronizer of its own domain, and the ring node
# synchronizes rst_core_n as well, so the pins only need a bound on the wire to those first stages and no hold check
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency $ring_period -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]

# clk_ring and clk_core crossings
# the clocks are asynchronous and every path between them ends on a synchronizer or on a bridge field that is held while
# the synchronized request or acknowledge is high, so each path is bounded by one period of the capturing clock
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $ring_period -from [get_clocks clk_core] -to [get_clocks clk_ring]
# hold between unrelated edges has no meaning here, and the bound above stays in force
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
