# clocks
set shift_period 40.0
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_ring -period $shift_period [get_ports clk_ring]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode
# scan_mode high hands each reset pin straight to its domain, so the tester drives resets like any other input
set_case_analysis 1 [get_ports scan_mode]
# scan_en high opens every clock gate and puts every scan flop on its chain input
set_case_analysis 1 [get_ports scan_en]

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
set tester_delay [expr {0.3 * $shift_period}]

# core domain ports and chains 0 to 7
set core_inputs [get_ports {rst_core_n smp_* ramp_strobe frm_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {frm_valid frm_flux[*] frm_chan[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max $tester_delay $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max $tester_delay $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# ring domain ports and chain 8
set ring_inputs [get_ports {rst_ring_n ring_in_* scan_in[8]}]
set ring_outputs [get_ports {ring_out_* scan_out[8]}]
set_input_delay {*}$ring -max $tester_delay $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max $tester_delay $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# clk_ring and clk_core crossings
# the tester runs the clocks from separate pins, and the chains never cross between them, so the functional paths across
# keep the bound of one capturing period that they have in functional mode
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk_core] -to [get_clocks clk_ring]
# hold between unrelated edges has no meaning here, and the bound above stays in force
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
