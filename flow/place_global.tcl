source [file join [file dirname [info script]] setup.tcl]

load_stage 3_grid
read_constraints $::env(SDC_FUNC)
set_dont_use $dont_use

set unconstrained [unconstrained_endpoints]
foreach pin $unconstrained {
  puts "unconstrained endpoint: $pin"
}
if {[llength $unconstrained] > 0} {
  fail "[llength $unconstrained] endpoints are unconstrained in the functional constraints"
}

# a tie cell shared across the die leaves a constant net that the flow does not time but sign-off
# does, and whose buffers then miss the transition limit, so each load gets a tie of its own
if {$tie_separation ne ""} {
  repair_tie_fanout -separation $tie_separation
}

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 4_global
