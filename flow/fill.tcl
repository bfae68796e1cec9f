source [file join [file dirname [info script]] setup.tcl]
set_thread_count $::env(FILL_THREADS)

load_stage $::env(FILL_INPUT)
set block [ord::get_db_block]

# metal fill by the platform's rules, over the core
density_fill -rules $platform_dir/fill.json

# the rules cover TopMetal2 as well, which is the top's layer, so that fill is taken out again
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
set removed 0
foreach fill [$block getFills] {
  if {[$fill getTechLayer] eq $top_metal2} {
    odb::dbFill_destroy $fill
    incr removed
  }
}
puts "fill removed from TopMetal2: $removed shapes"

# fill count and area by layer
set dbu [$block getDbUnitsPerMicron]
set metals {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend metals [$layer getName]
    set fill_count([$layer getName]) 0
    set fill_area([$layer getName]) 0.0
  }
}
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  set rect [$fill getRect]
  incr fill_count($layer)
  set fill_area($layer) [expr {$fill_area($layer) + [$rect dx] * [$rect dy] / double($dbu * $dbu)}]
}
set report [open $results/reports/fill.rpt w]
foreach layer $metals {
  set line [format "%-10s %8d shapes %12.0f um2" $layer $fill_count($layer) $fill_area($layer)]
  puts $report $line
  puts "fill $line"
}
close $report

# the router's check sees fill against wires, pins and obstructions, but not fill against fill
drt::check_drc -output_file $results/reports/fill_drc.rpt
set markers 0
foreach category [$block getMarkerCategories] {
  if {[$category getName] eq "DRC"} {
    incr markers [$category getMarkerCount]
  }
}
puts "router check: $markers markers"
if {$markers > 0} {
  fail "$markers markers from the router's check after fill"
}

save_stage $::env(FILL_OUTPUT)
set final $results/$::env(FILL_FINAL)
file mkdir $final
write_def $final/$design.def
write_verilog -remove_cells $fill_cells $final/$design.v
