source [file join [file dirname [info script]] .. flow setup.tcl]

# the level's database, DEF and netlist from the spliced DEF, with the checks of the final stage
read_physical
read_timing
read_def $::env(RING_DEF)
set block [ord::get_db_block]

check_placement -verbose
set antennas [check_antennas -report_file $results/reports/antenna_ring.rpt]
if {$antennas > 0} {
  fail "$antennas antenna violations after the ring node's change"
}
drt::check_drc -output_file $results/reports/ring_drc.rpt
set markers 0
foreach category [$block getMarkerCategories] {
  if {[$category getName] eq "DRC"} {
    incr markers [$category getMarkerCount]
  }
}
puts "router check: $markers markers"
if {$markers > 0} {
  fail "$markers markers from the router's check after the ring node's change"
}

# every pin of a used spare is on a net
set file [open $::env(B1_PLAN)]
set plan [split [string trim [read $file]] \n]
close $file
foreach line $plan {
  if {[lindex $line 0] eq "use"} {
    set inst [$block findInst [lindex $line 1]]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] eq "NULL"} {
        fail "[lindex $line 1]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}

save_stage 11_ring
write_def $results/final/$design.def
write_verilog -remove_cells $fill_cells $results/final/$design.v
puts "RING FINAL DONE"
