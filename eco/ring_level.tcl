source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] spares.tcl]

# a derived level's routed design before the ring node's change
read_physical
read_def $::env(RING_START_DEF)
set block [ord::get_db_block]

source [file join [file dirname [info script]] ring_connect.tcl]

write_plan $::env(B1_PLAN) $plan $changed

write_def $::env(B1_CONNECT_DEF)
puts "RING CONNECT DONE"
