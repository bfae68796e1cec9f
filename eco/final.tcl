source [file join [file dirname [info script]] .. flow setup.tcl]

load_stage $::env(ECO_FINAL_FROM)
set_dont_use $dont_use

global_connect
check_placement -verbose
set antennas [check_antennas -report_file $results/reports/antenna_final.rpt]
if {$antennas > 0} {
  fail "$antennas antenna violations after the ECO"
}
drt::check_drc -output_file $results/reports/final_drc.rpt
set markers 0
foreach category [[ord::get_db_block] getMarkerCategories] {
  if {[$category getName] eq "DRC"} {
    incr markers [$category getMarkerCount]
  }
}
puts "router check: $markers markers"
if {$markers > 0} {
  fail "$markers markers from the router's check after the ECO"
}

set final $results/final
file mkdir $final
save_stage 13_final
write_def $final/$design.def
write_verilog -remove_cells $fill_cells $final/$design.v
