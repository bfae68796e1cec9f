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

set file [open $standalone w]
puts $file "# $design, [file rootname [file tail $source_sdc]] at the $corner corner, written by [file tail [info script]] from $source_sdc"
puts $file "# on $::env(VIEW_DEF) with [file tail $::env(VIEW_SPEF)]; port budgets count from the clock at these registers:"
dict for {pin clock} $pins {
  puts $file "#   $clock $pin"
}
puts $file "current_design $design"
puts $file "set_units -time ns -capacitance pF"
puts $file [string trimright [join $body \n]]
close $file

puts [format "standalone %s: %d port budgets from %s" [file tail $standalone] $references [join [dict keys $pins] ", "]]
