source [file join [file dirname [info script]] setup.tcl]

load_stage 7_cts
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_dont_use $dont_use

# reserves by layer, the largest on Metal2, which detailed routing needs for pin access
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/reports/congestion.rpt -verbose

# an edge over its adjusted capacity counts as overflow, even where the router accepts it
proc check_overflow {} {
  set count 0
  foreach category [[ord::get_db_block] getMarkerCategories] {
    if {[$category getName] eq "Global route"} {
      incr count [$category getMarkerCount]
    }
  }
  if {$count > 0} {
    fail "global route leaves $count gcell edges over capacity, see reports/congestion.rpt"
  }
}
check_overflow

# timing on the routes, with the same mode and margins as after the tree
estimate_parasitics -global_routing
write_figures route_global_unrepaired
global_route -start_incremental

# the tree's branches balanced again on the routes, which time its wires closer than the placement
balance_clock_trees $cts_clocks route_pad
if {$sram_early} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set ::early_parasitics global_routing
  early_retune
}
enter_repair_mode
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

# an incremental route keeps no congestion markers, so the repaired design is routed once more in full
foreach category [[ord::get_db_block] getMarkerCategories] {
  if {[$category getName] eq "Global route"} {
    odb::dbMarkerCategory_destroy $category
  }
}
global_route -congestion_report_file $results/reports/congestion.rpt -verbose
check_overflow
set antennas [check_antennas -report_file $results/reports/antenna_global.rpt]
puts "antenna violations on the global routes: $antennas"

leave_repair_mode
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $results/reports/route_global_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $results/reports/route_global_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/route_global_drv.rpt
write_figures route_global

save_stage 8_route_global
