source [file join [file dirname [info script]] setup.tcl]

load_stage 5_stitch
read_constraints $::env(SDC_FUNC)
set_dont_use $dont_use

# a small domain's register that the placer left beside a port of the other domain (the ring's copy of
# the core reset synchronizer) would stretch that clock tree across the die, so it joins its domain
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach clock $gathered_clocks {
  set members {}
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {[[$inst getMaster] isSequential] && $clock_pin ne "NULL" && [clock_root $clock_pin] eq $clock} {
      lappend members $inst
    }
  }
  set xs [lsort -integer [lmap inst $members {lindex [$inst getLocation] 0}]]
  set ys [lsort -integer [lmap inst $members {lindex [$inst getLocation] 1}]]
  set middle [expr {[llength $members] / 2}]
  set x_median [lindex $xs $middle]
  set y_median [lindex $ys $middle]
  foreach inst $members {
    lassign [$inst getLocation] x y
    if {abs($x - $x_median) + abs($y - $y_median) > $gather_distance * $dbu} {
      puts [format "%s: %s moved from %.0f %.0f to its domain at %.0f %.0f" $clock [clean_name [$inst getName]] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$x_median / double($dbu)}] [expr {$y_median / double($dbu)}]]
      $inst setLocation $x_median $y_median
    }
  }
}

# a buffer at every port that switches, once stitching has wired the scan ports
buffer_ports

# scan_en and the other wide nets get their own buffer trees
estimate_parasitics -placement
repair_design

set_placement_padding -global -right $place_padding
detailed_placement
set_placement_padding -global -right 0
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $results/reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $results/reports/place_drv.rpt

write_figures place

save_stage 6_place
file copy -force $results/6_place.def $results/placed.def
set wns [worst_slack -max]
if {$wns < $wns_limit} {
  puts "FLOW-WARNING: worst setup slack [format %.3f $wns] ns is below $wns_limit ns"
}
