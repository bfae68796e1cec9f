source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

# a derived level's routed design before the ring node's change
read_physical
read_def $::env(RING_START_DEF)
set block [ord::get_db_block]

source [file join [file dirname [info script]] ring_connect.tcl]

# the plan for the router's session and the splice, as B1's
set file [open $::env(B1_PLAN) w]
foreach line $plan {
  puts $file $line
}
dict for {net kind} $changed {
  puts $file [list net $net $kind]
}
close $file

write_def $::env(B1_CONNECT_DEF)
puts "RING CONNECT DONE"
