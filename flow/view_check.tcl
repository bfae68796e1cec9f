source [file join [file dirname [info script]] setup.tcl]
set_thread_count $::env(VIEW_THREADS)

# abstract and timing models
if {$::env(VIEW_CHECK) eq "models"} {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $::env(VIEW_LEF)
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    fail "no macro $design in $::env(VIEW_LEF)"
  }
  set signal_pins {}
  set supply_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supply_pins [$mterm getName]
    } else {
      lappend signal_pins [$mterm getName]
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "lef      %s %.2f x %.2f um, %d signal pins, supply pins %s" $design \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
    [llength $signal_pins] [lsort $supply_pins]]

  foreach path $::env(VIEW_LIBERTY) {
    read_liberty $path
    set library [file rootname [file tail $path]]
    set cell [get_lib_cells -quiet $library/$design]
    if {$cell eq ""} {
      fail "no cell $design in library $library of $path"
    }
    set pins {}
    foreach pin [get_lib_pins -quiet $library/$design/*] {
      lappend pins [get_name $pin]
    }
    set missing {}
    foreach name $signal_pins {
      if {[lsearch -exact $pins $name] < 0} {
        lappend missing $name
      }
    }
    puts [format "liberty  %s: %d of %d LEF signal pins" $library \
      [expr {[llength $signal_pins] - [llength $missing]}] [llength $signal_pins]]
    if {[llength $missing] > 0} {
      fail "$path lacks the pins [lrange $missing 0 9]"
    }
  }
  exit 0
}

# parasitics against the netlist, one corner a session
read_physical
foreach lib $::env(VIEW_LIBS) {
  read_liberty [liberty_view $lib]
}
read_verilog $::env(VIEW_NETLIST)
link_design $design
read_spef $::env(VIEW_SPEF)

# a driver with nothing on its output has no parasitics to annotate
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set unwired 0
set missing {}
set partial {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  if {$section eq "partially unannotated"} {
    lappend partial $name
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
    incr unwired
  } else {
    lappend missing $name
  }
}
with_output_to_variable clock_net { report_net -digits 4 clk_core }
regexp {Wire capacitance: (\S+)} $clock_net -> clock_wire
puts [format "spef     %s: %d drivers without parasitics, %d of them with nothing on the output, %d partly annotated, clk_core wire %s pF" \
  [file tail $::env(VIEW_SPEF)] [expr {$unwired + [llength $missing]}] $unwired [llength $partial] $clock_wire]
if {[llength $missing] + [llength $partial] > 0} {
  fail "nets without parasitics: [lrange [concat $missing $partial] 0 9]"
}
