set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# libraries
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library {*}$::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# registers stay as written, under their own names and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# cells grouped by the instances of the top
set_keep_hierarchy -all -across

# sources and constraints
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $assignment
}
# unpacked arrays are named by counting over the whole array, as sign-off's RTL reader names them
read_rtl -top $top -arrays registers {*}$parameters {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# the clock gates stay even where an enable turns out constant
set clock_gates {}
foreach cell [get_cells -hierarchical u_cell] {
  if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
    lappend clock_gates $cell
  }
}
set_dont_touch $clock_gates

synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
report_self_check > $out/self_check.txt

# counts and area by instance of the top
set counts [dict create]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set name [get_full_name $cell]
  set group [lindex [split $name /] 0]
  if {$group eq $name} {
    set group (top)
  }
  set kind logic
  if {[regexp {^sg13g2_buf_} $master]} {
    set kind buffer
  } elseif {[regexp {^sg13g2_tie(hi|lo)$} $master]} {
    set kind tie
  } elseif {[regexp {^RM_IHPSG13_} $master]} {
    set kind macro
  }
  set area [get_property $cell area]
  foreach key [list $group (all)] {
    dict incr counts "$key $kind"
    set sum "$key ${kind}_area"
    if {![dict exists $counts $sum]} {
      dict set counts $sum 0.0
    }
    dict set counts $sum [expr {[dict get $counts $sum] + $area}]
  }
}
set columns {logic buffer tie macro}
set report [open $out/counts.txt w]
puts $report [format "%-24s %7s %7s %7s %7s %12s %12s" instance {*}$columns cells_um2 macros_um2]
foreach group [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]] {
  set row [list $group]
  set cell_area 0.0
  foreach kind $columns {
    set count 0
    set area 0.0
    if {[dict exists $counts "$group $kind"]} {
      set count [dict get $counts "$group $kind"]
      set area [dict get $counts "$group ${kind}_area"]
    }
    lappend row $count
    if {$kind ne "macro"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  lappend row [format %.1f $cell_area] [format %.1f $area]
  puts $report [format "%-24s %7s %7s %7s %7s %12s %12s" {*}$row]
}
close $report

# netlist
write_netlist -flat $out/$top.v
write_register_record -flat $out/registers.tsv
