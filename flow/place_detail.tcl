source [file join [file dirname [info script]] setup.tcl]

load_stage 5_stitch
read_constraints $::env(SDC_FUNC)
set_dont_use $dont_use

# scan_en and the other wide nets get their own buffer trees
estimate_parasitics -placement
repair_design

set_placement_padding -global -right $place_padding
detailed_placement
set_placement_padding -global -right 0
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  > $results/reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $results/reports/place_drv.rpt

# figures
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set report [open $results/reports/place.rpt w]
puts $report [format "placed cells       %d" $cells]
puts $report [format "cell area um2      %.0f" $cell_area]
puts $report [format "macro area um2     %.0f" $macro_area]
puts $report [format "core area um2      %.0f" $core_area]
puts $report [format "utilization        %.3f" [expr {($cell_area + $macro_area) / $core_area}]]
puts $report [format "func worst slack   %.3f" $wns]
puts $report [format "func setup wns ns  %.3f" [expr {min(0.0, $wns)}]]
puts $report [format "func setup tns ns  %.3f" $tns]
close $report
puts [exec cat $results/reports/place.rpt]

save_stage 6_place
file copy -force $results/6_place.def $results/placed.def
if {$wns < $wns_limit} {
  puts "FLOW-WARNING: worst setup slack [format %.3f $wns] ns is below $wns_limit ns"
}
