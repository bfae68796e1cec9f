source [file join [file dirname [info script]] setup.tcl]
set_thread_count $::env(VIEW_THREADS)

# one corner a session, because with several loaded a model takes the slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
read_physical
define_corners $corner
foreach lib $::env(VIEW_LIBS) {
  read_liberty -corner $corner [liberty_view $lib]
}
read_db $::env(VIEW_DB)

set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
read_spef -corner $corner $::env(VIEW_SPEF)

report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1
puts [format "%s worst setup slack ns  %.3f" $corner [worst_slack -max]]
puts [format "%s worst hold slack ns   %.3f" $corner [worst_slack -min]]

write_timing_model -corner $corner -library_name ${design}_$corner $::env(VIEW_LIBERTY)
