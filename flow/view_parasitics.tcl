source [file join [file dirname [info script]] setup.tcl]
set_thread_count $::env(VIEW_THREADS)

read_physical
read_def $::env(VIEW_DEF)

# the extraction rules hold no via resistance, so each cut layer takes the value of the technology LEF
set tech_lef [open $platform_dir/lef/sg13g2_tech.lef]
set layer ""
foreach line [split [read $tech_lef] \n] {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {^END\s} $line]} {
    set layer ""
  } elseif {[regexp {^\s+RESISTANCE\s+([\d.]+)\s*;} $line -> ohms] && $layer ne ""} {
    set cut [[ord::get_db_tech] findLayer $layer]
    if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
      $cut setResistance $ohms
    }
  }
}
close $tech_lef

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules

set spef_dir $::env(VIEW_SPEF_DIR)
file mkdir $spef_dir
write_spef $spef_dir/${design}_typ.spef

# the rules are nominal only, so the slow and fast files scale every capacitance by the spread
# that sign-off gives these rules (resistance stays nominal)
foreach {corner scale} {slow 1.12 fast 0.88} {
  set nominal [open $spef_dir/${design}_typ.spef]
  set scaled [open $spef_dir/${design}_$corner.spef w]
  while {[gets $nominal line] >= 0} {
    if {[regexp {^\*C_UNIT\s+1\s+PF} $line]} {
      puts $scaled "*C_UNIT $scale PF"
      break
    }
    puts $scaled $line
  }
  if {[eof $nominal]} {
    fail "no C_UNIT line in $spef_dir/${design}_typ.spef"
  }
  fcopy $nominal $scaled
  close $nominal
  close $scaled
}
