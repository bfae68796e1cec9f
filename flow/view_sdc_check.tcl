source [file join [file dirname [info script]] setup.tcl]
set_thread_count $::env(VIEW_THREADS)

# netlist and parasitics of one corner, as sign-off times them
set corner $::env(VIEW_CORNER)
read_corner $corner
read_verilog $::env(VIEW_NETLIST)
link_design $design
read_spef -corner $corner $::env(VIEW_SPEF)

# constraints
# the committed files get the tree flag that sign-off sets, and the standalone file must do without it
# and without the helper that the committed files source
set sdc $::env(VIEW_SDC)
set file [open $sdc]
set text [read $file]
close $file
if {$::env(VIEW_SDC_KIND) eq "committed"} {
  set ::clock_tree_built 1
} elseif {[regexp -line {^\s*source\s.*$} $text line]} {
  fail "$sdc sources a file: $line"
}
read_sdc $sdc
if {$::env(VIEW_SDC_KIND) ne "committed" && [info commands at_mean_arrival] ne ""} {
  fail "reading $sdc defined at_mean_arrival"
}

# reference pins as the timer holds them
set written $results/[file rootname [file tail $::env(VIEW_FIGURES)]].sdc
write_sdc -no_timestamp -digits 6 $written
set file [open $written]
set figures {}
foreach line [split [read $file] \n] {
  if {[regexp -- {-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set figures "reference $clock" $pin
  }
}
close $file

# slack figures in ns, "none" where no path is timed
proc worst_end {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : $worst}]
}

foreach {check side} {setup max hold min} {
  dict set figures "$check worst" [worst_end -path_delay $side]
}

foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  foreach {check side} {setup max hold min} {
    dict set figures "$check group $group" [worst_end -path_delay $side -path_group [list $group]]
  }
}

# port groups by bus name, clock ports aside
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_groups {}
foreach {direction ports} [list from [all_inputs] to [all_outputs]] {
  foreach port $ports {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    dict lappend port_groups "$direction [regsub {\[\d+\]$} $name {}]" $port
  }
}
dict for {key ports} $port_groups {
  set direction [lindex $key 0]
  foreach {check side} {setup max hold min} {
    dict set figures "$check $key" [worst_end -path_delay $side -$direction $ports]
  }
}

# clock-gating checks, the Liberty setup and hold of every gate's enable against its clock
set gate_enables {}
foreach cell [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *] {
  lappend gate_enables {*}[get_pins -of_objects $cell -filter "name == GATE"]
}
if {[llength $gate_enables] == 0} {
  fail "no sg13g2_slgcp_1 enable pin in $::env(VIEW_NETLIST)"
}
foreach {check side} {setup max hold min} {
  dict set figures "$check clock gating" [worst_end -path_delay $side -to $gate_enables]
}
# a standalone file carries the worst clock-gating slack of the session that wrote it, which must agree
if {$::env(VIEW_SDC_KIND) ne "committed"} {
  if {![regexp -line {^# clock-gating checks .*: worst setup (\S+) ns, worst hold (\S+) ns$} $text -> setup hold]} {
    fail "$sdc carries no clock-gating slack"
  }
  dict set figures "setup clock gating carried" $setup
  dict set figures "hold clock gating carried" $hold
}

dict set figures "transition slack" [sta::max_slew_check_slack]
dict set figures "transition limit" [sta::max_slew_check_limit]

if {![info exists ::env(VIEW_REFERENCE)]} {
  set file [open $::env(VIEW_FIGURES).part w]
  dict for {name value} $figures {
    puts $file [list $name $value]
  }
  close $file
  file rename -force $::env(VIEW_FIGURES).part $::env(VIEW_FIGURES)
  puts "figures of $sdc at $corner: [dict size $figures]"
  exit 0
}

# against the committed constraints' figures
set file [open $::env(VIEW_REFERENCE)]
set reference {}
foreach line [split [string trim [read $file]] \n] {
  dict set reference {*}$line
}
close $file

set label "$::env(VIEW_MODE) $corner"
set lines {}
set failures 0
set largest 0.0
foreach name [lsort -unique [concat [dict keys $reference] [dict keys $figures]]] {
  set base [regsub { carried$} $name {}]
  set old [expr {[dict exists $reference $base] ? [dict get $reference $base] : "missing"}]
  set new [expr {[dict exists $figures $name] ? [dict get $figures $name] : "missing"}]
  if {[string is double -strict $old] && [string is double -strict $new]} {
    set difference [expr {abs($new - $old)}]
    set largest [expr {max($largest, $difference)}]
    set result [expr {$difference > 0.001 ? "FAIL" : "PASS"}]
    set line [format "%-4s  %-11s %-32s committed %9.4f  standalone %9.4f  difference %6.4f ns" \
      $result $label $name $old $new $difference]
  } else {
    set result [expr {$old eq $new ? "PASS" : "FAIL"}]
    set line [format "%-4s  %-11s %-32s committed %s  standalone %s" $result $label $name $old $new]
  }
  if {$result eq "FAIL"} {
    incr failures
  }
  lappend lines $line
}
lappend lines [format "%s: %d figures, %d apart by more than 1 ps, largest difference %.4f ns" \
  $label [llength $lines] $failures $largest]
puts [join $lines \n]
if {$failures > 0} {
  fail "$failures figures of [file tail $sdc] differ from the committed constraints at $label"
}
set file [open $::env(VIEW_FIGURES).part w]
puts $file [join $lines \n]
close $file
file rename -force $::env(VIEW_FIGURES).part $::env(VIEW_FIGURES)
