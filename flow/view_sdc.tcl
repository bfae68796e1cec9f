source [file join [file dirname [info script]] setup.tcl]
set_thread_count $::env(VIEW_THREADS)

# one corner a session, as sign-off times, because each port budget takes the register nearest the
# mean clock arrival of that corner as its reference pin
set corner $::env(VIEW_CORNER)
read_corner $corner
read_def $::env(VIEW_DEF)
read_spef -corner $corner $::env(VIEW_SPEF)

# committed constraints as sign-off reads them
set source_sdc $::env(VIEW_SDC)
set ::clock_tree_built 1
read_sdc $source_sdc

# constraints as the timer holds them, in the units that the file then names
with_output_to_variable units { report_units }
if {![regexp {time 1ns} $units] || ![regexp {capacitance 1pF} $units]} {
  fail "the session's units are not ns and pF: $units"
}
set standalone $::env(VIEW_STANDALONE)
set written $results/[file tail $standalone].written
write_sdc -no_timestamp -digits 6 $written

set file [open $written]
set body {}
foreach line [split [read $file] \n] {
  if {[regexp {^#} $line] || $line eq "current_design $design"} {
    continue
  }
  if {[regexp {^\s*source\s} $line]} {
    fail "$written still sources a file: $line"
  }
  lappend body $line
}
close $file

set references [regexp -all -- {-reference_pin} [join $body \n]]
if {$references == 0} {
  fail "no port budget of $source_sdc counts from a reference pin"
}
set pins {}
foreach line $body {
  if {[regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
    dict set pins $pin [lindex [regexp -inline -- {-clock \[get_clocks \{(\S+)\}\]} $line] 1]
  }
}

# worst clock-gating slack of the session, carried in the file so that its check can compare it
set gate_enables {}
foreach cell [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *] {
  lappend gate_enables {*}[get_pins -of_objects $cell -filter "name == GATE"]
}
if {[llength $gate_enables] == 0} {
  fail "no sg13g2_slgcp_1 enable pin in $::env(VIEW_DEF)"
}
set gating {}
foreach {check side} {setup max hold min} {
  set worst none
  foreach end [find_timing_paths -path_delay $side -to $gate_enables -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq "none"} {
    fail "no clock-gating $check check on the [llength $gate_enables] gate enables"
  }
  dict set gating $check $worst
}

set file [open $standalone w]
puts $file "# $design, [file rootname [file tail $source_sdc]] at the $corner corner, written by [file tail [info script]] from $source_sdc"
puts $file "# on $::env(VIEW_DEF) with [file tail $::env(VIEW_SPEF)]; port budgets count from the clock at these registers:"
dict for {pin clock} $pins {
  puts $file "#   $clock $pin"
}
puts $file [format "# clock-gating checks on the GATE pins of %d sg13g2_slgcp_1: worst setup %.6f ns, worst hold %.6f ns" \
  [llength $gate_enables] [dict get $gating setup] [dict get $gating hold]]
puts $file "current_design $design"
puts $file "set_units -time ns -capacitance pF"
puts $file [string trimright [join $body \n]]
close $file

puts [format "standalone %s: %d port budgets from %s, clock-gating setup %.3f ns and hold %.3f ns on %d gates" \
  [file tail $standalone] $references [join [dict keys $pins] ", "] [dict get $gating setup] [dict get $gating hold] \
  [llength $gate_enables]]
