source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

# the routed A database under the B constraints
read_physical
read_timing
read_db $::env(ECO_START)
set_layer_values
set ::clock_tree_built 1
read_constraints $::env(ECO_SDC)
set_dont_use $dont_use
set block [ord::get_db_block]

# the start, for the lock and the counts
proc is_filler {inst} {
  return [string match sg13g2_fill_* [[$inst getMaster] getName]]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {![is_filler $inst]} {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}

# scan_en is left free, so that the stitching paths into SCD are timed with the functional ones
unset_case_analysis [get_ports $scan_enable]

# violations by class, on the router's extraction
proc net_class {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $::scan_enable} {
        return scan_en
      }
      if {[string match smp_* [$bterm getName]]} {
        return sample
      }
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] && [$iterm isInputSignal]} {
        return sram_input
      }
      if {[string match *gcp* [$master getName]] && [[$iterm getMTerm] getName] eq "GATE"} {
        return clock_gate_enable
      }
    }
  }
  return other
}

# pins over the transition limit less the ECO's margin, as {pin slew} from the STA's report
proc slew_violations {} {
  set listing $::results/reports/eco_slew.txt
  report_check_types -max_slew -violators > $listing
  set found {}
  set file [open $listing]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
      lappend found [list $pin $slew]
    }
  }
  close $file
  return $found
}

proc pin_net {pin_name} {
  set pin [get_pins $pin_name]
  return [get_full_name [get_nets -of_objects $pin]]
}

proc net_driver {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# hold ends under the target, as {pin slack}, at any corner
proc hold_violations {target} {
  set found {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $target -group_path_count 10000 -endpoint_path_count 1] {
    lappend found [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
  }
  return $found
}

proc sram_input_pins {} {
  set pins {}
  foreach inst [sram_instances] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pins [get_pins [clean_name [$inst getName]]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc worst_pin_hold {pins} {
  set worst INF
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc report_violations {name} {
  set lines {}
  set classes [dict create]
  foreach violation [slew_violations] {
    lassign $violation pin slew
    set net [pin_net $pin]
    dict lappend classes [net_class $net] $net
  }
  foreach class {scan_en clock_gate_enable sample sram_input other} {
    set nets [lsort -unique [expr {[dict exists $classes $class] ? [dict get $classes $class] : {}}]]
    lappend lines [format "%s transition %-18s %3d nets %s" $name $class [llength $nets] [join [lrange $nets 0 5] " "]]
  }
  set ends [hold_violations $::eco_hold_target]
  lappend lines [format "%s hold under %.3f ns     %3d ends %s" $name $::eco_hold_target [llength $ends] [join [lrange $ends 0 5] " "]]
  lappend lines [format "%s worst setup %.3f ns, worst hold %.3f ns" $name [worst_slack -max] [worst_slack -min]]
  lappend lines [format "%s worst hold at SRAM inputs %.3f ns, at scan inputs %.3f ns" $name \
    [worst_pin_hold [sram_input_pins]] [worst_pin_hold [get_pins -hierarchical */SCD]]]
  foreach line $lines {
    puts $line
  }
  return $lines
}

extract_parasitics -ext_model_file $extraction_rules -for_timing

set_max_transition $eco_slew_target [current_design]
set summary [report_violations before]

# fillers leave the rows while cells change
global_route -start_incremental
remove_fillers

# transition: a larger drive of the same cell first
proc larger_masters {master} {
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> base drive]} {
    return {}
  }
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp "^${base}_(\[0-9\]+)\$" [$candidate getName] -> size] && $size > $drive
          && [$candidate getName] ni $::dont_use} {
        lappend found [list $size $candidate]
      }
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

set resized {}
foreach net [lsort -unique [lmap violation [slew_violations] {pin_net [lindex $violation 0]}]] {
  set driver [net_driver $net]
  if {$driver eq "NULL" || [[$driver getMaster] isBlock]} {
    continue
  }
  set original [[$driver getMaster] getName]
  foreach candidate [larger_masters [$driver getMaster]] {
    $driver swapMaster $candidate
    if {$net ni [lmap violation [slew_violations] {pin_net [lindex $violation 0]}]} {
      break
    }
  }
  if {[[$driver getMaster] getName] ne $original} {
    lappend resized [$driver getName]
    puts "resized [$driver getName] from $original to [[$driver getMaster] getName]"
  }
}

# then buffers along the route where a larger drive did not suffice
if {[llength [slew_violations]] > 0} {
  repair_design
}

# hold: a delay cell at the capture pin, the smallest that covers the miss, where the setup
# slack of that end can take the cell's slow delay
set hold_cells {}
set hold_skipped {}
for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
  set ends [hold_violations $eco_hold_target]
  set hold_skipped {}
  set inserted 0
  foreach end $ends {
    lassign $end pin_name hold_slack
    set pin [get_pins $pin_name]
    set setup_slack [get_property $pin slack_max]
    set need [expr {$eco_hold_target - $hold_slack}]
    set chosen ""
    foreach {cell fast_delay slow_delay} $eco_hold_cells {
      if {$setup_slack ne "INF" && $setup_slack - $slow_delay < $eco_setup_margin} {
        break
      }
      set chosen $cell
      if {$fast_delay >= $need} {
        break
      }
    }
    if {$chosen ne ""} {
      set inst [insert_buffer -buffer_cell $chosen -load_pins [list $pin_name] -buffer_name eco_hold -net_name eco_hold]
      lappend hold_cells [get_full_name $inst]
      incr inserted
    } else {
      lappend hold_skipped [list $pin_name $hold_slack $setup_slack]
    }
  }
  if {$inserted == 0} {
    break
  }
}
foreach skipped $hold_skipped {
  puts "hold end left, setup too short for a delay cell: $skipped"
}

# unchanged cells stay where they are while the new and resized ones find a place
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && $name ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# nets whose pins changed or moved are routed anew
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_filler $inst]} {
    continue
  }
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -droute_time_limit $route_time_limit -output_drc $results/reports/eco_route_drc.rpt -verbose 1

set antennas [check_antennas -report_file $results/reports/antenna_eco.rpt]
if {$antennas > 0} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -droute_time_limit $route_time_limit -output_drc $results/reports/eco_route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $results/reports/antenna_eco.rpt]
}
puts "antenna violations: $antennas"
set opens [check_wiring]
puts "wiring faults: $opens"
global_connect
check_placement -verbose

# counts against the start
set added 0
set moved 0
set resized_count 0
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master x y
  if {[[$inst getMaster] getName] ne $master} {
    incr resized_count
  }
  if {[list {*}[$inst getLocation]] ne [list $x $y]} {
    incr moved
  }
}
set start_count [dict size $start_cells]
set removed 0
foreach name [dict keys $start_cells] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

save_stage 11_eco

extract_parasitics -ext_model_file $extraction_rules -for_timing
lappend summary {*}[report_violations after]
lappend summary [format "start cells %d, added %d (%.2f%%), resized %d (%.2f%%), moved %d (%.2f%%), removed %d" \
  $start_count $added [expr {100.0 * $added / $start_count}] $resized_count [expr {100.0 * $resized_count / $start_count}] \
  $moved [expr {100.0 * $moved / $start_count}] $removed]
lappend summary "hold cells [llength $hold_cells], hold ends left [llength $hold_skipped], antenna violations $antennas, wiring faults $opens"
set report [open $results/reports/eco.rpt w]
puts $report [join $summary \n]
close $report
puts [join $summary \n]
write_figures eco_figures

# the router's own rule check on the whole layout, then the final views
drt::check_drc -output_file $results/reports/eco_drc.rpt
set category [$block findMarkerCategory DRC]
set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts "router check: $markers markers"
if {$antennas > 0 || $opens > 0 || $markers > 0} {
  fail "the ECO leaves $antennas antenna violations, $opens wiring faults and $markers rule markers"
}
file mkdir $results/final
write_def $results/final/$design.def
write_verilog -remove_cells $fill_cells $results/final/$design.v
