source [file normalize [file join [file dirname [info script]] .. flow setup.tcl]]

set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
load_stage $stage
if {[info exists ::env(REPORT_BUILT)] && $::env(REPORT_BUILT)} {
  set ::clock_tree_built 1
}
read_constraints $::env(REPORT_SDC)

switch $::env(REPORT_PARASITICS) {
  placement { estimate_parasitics -placement }
  global { estimate_parasitics -global_routing }
  extracted { extract_parasitics -ext_model_file $extraction_rules -for_timing }
}

# hold into the macros, which carry the extra margin in repair
set sram_inputs {}
foreach inst [sram_instances] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend sram_inputs [clean_name [$inst getName]]/[[$iterm getMTerm] getName]
    }
  }
}
set worst_sram 1e9
foreach pin $sram_inputs {
  set slack [get_property [get_pins $pin] slack_min]
  if {$slack ne "INF" && $slack < $worst_sram} {
    set worst_sram $slack
  }
}

report_checks -path_delay max -group_path_count 5 -sort_by_slack > $results/reports/${stage}_${mode}_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack > $results/reports/${stage}_${mode}_hold.rpt
write_figures ${stage}_$mode
puts [format "worst hold at SRAM inputs %.3f" $worst_sram]
