source [file join [file dirname [info script]] setup.tcl]

load_stage 8_route_global
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_dont_use $dont_use

# fill goes in before routing, so the router sees it; decap cells would break M1.b
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -droute_time_limit $route_time_limit -output_drc $results/reports/route_drc.rpt -verbose 1

set antennas [check_antennas -report_file $results/reports/antenna_route.rpt]
puts "antenna violations: $antennas"
set opens [check_wiring]
puts "wiring faults: $opens"

save_stage 9_route

# timing on the extracted routes
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $results/reports/route_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $results/reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/route_drv.rpt
report_clock_skew > $results/reports/route_skew.rpt
write_figures route
