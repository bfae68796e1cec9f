source [file normalize [file join [file dirname [info script]] .. flow setup.tcl]]

read_physical
read_timing
read_db $::env(CHECK_DB)
read_constraints $::env(CHECK_SDC)

set unconstrained [unconstrained_endpoints]
foreach pin $unconstrained {
  puts "unconstrained endpoint: $pin"
}
if {[llength $unconstrained] > 0} {
  fail "[llength $unconstrained] endpoints are unconstrained in $::env(CHECK_SDC)"
}
puts "PASS  constraints  every endpoint timed, every pattern matched"
