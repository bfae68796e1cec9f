source [file normalize [file join [file dirname [info script]] .. flow setup.tcl]]
set report $::env(CLOCK_REPORT)
file delete $report

# one corner a session, as for the port clocks
set corner $::env(CLOCK_CORNER)
read_corner $corner
if {[info exists ::env(CLOCK_DEF)]} {
  read_def $::env(CLOCK_DEF)
} else {
  read_db $::env(CLOCK_DB)
}
set_layer_values
set ::clock_tree_built 1
read_constraints $::env(CLOCK_SDC)
set parasitics $::env(CLOCK_PARASITICS)
if {$parasitics eq "extracted"} {
  extract_parasitics -ext_model_file $extraction_rules -for_timing
} else {
  estimate_parasitics -$parasitics
}
set slew_limit $::env(CLOCK_SLEW_LIMIT)

set block [ord::get_db_block]
set lines {}
set errors {}

proc inputs_of {inst} {
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

proc percentile {sorted share} {
  set index [expr {min([llength $sorted] - 1, max(0, int(round($share * ([llength $sorted] - 1)))))}]
  return [lindex $sorted $index]
}

# the tree of each clock, walked from its port: cells by kind and depth, nets by fan-out and wire
set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach clock $clocks {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error_line "$clock has no port net"
    continue
  }
  set buffers($clock) 0
  set gates($clock) 0
  set nets($clock) 0
  set wire($clock) 0
  set fanout($clock) 0
  set unrouted($clock) 0
  set depths($clock) {}
  set net_slew($clock) 0.0
  set net_slew_pin($clock) ""
  set front [list [list [$port getNet] 0]]
  while {[llength $front] > 0} {
    set next {}
    foreach item $front {
      lassign $item net depth
      incr nets($clock)
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        set name [clean_name [$inst getName]]/[[$iterm getMTerm] getName]
        set slew [get_property [get_pins $name] slew_max]
        if {[is_time $slew] && $slew > $net_slew($clock)} {
          set net_slew($clock) $slew
          set net_slew_pin($clock) $name
        }
        set output [clock_output $inst]
        if {$output eq "NULL"} {
          dict incr depths($clock) $depth
          set sink_clock($name) $clock
          continue
        }
        if {[inputs_of $inst] == 1} {
          incr buffers($clock)
        } else {
          incr gates($clock)
        }
        lappend next [list [$output getNet] [expr {$depth + 1}]]
      }
      set fanout($clock) [expr {max($fanout($clock), $loads)}]
      set route [$net getWire]
      if {$route eq "NULL"} {
        incr unrouted($clock)
      } else {
        incr wire($clock) [$route getLength]
      }
    }
    set front $next
  }
}

# every register and SRAM clock pin must be reached from a clock port
set expected [sram_clock_pins]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [clock_output $inst] ne "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![$iterm isOutputSignal]} {
      lappend expected [clean_name [$inst getName]]/[[$iterm getMTerm] getName]
    }
  }
}
foreach name $expected {
  if {![info exists sink_clock($name)]} {
    error_line "$name is reached by no clock port"
  }
}

# arrival of the rising edge, late and early, at every sink
set dbu [$block getDbUnitsPerMicron]
lappend lines "clock tree at the $corner corner, $parasitics parasitics, times in ns"
foreach clock $clocks {
  if {![info exists depths($clock)]} {
    continue
  }
  set lates {}
  set earlies {}
  set register_lates {}
  set pin_slew 0.0
  set sram_pins [sram_clock_pins]
  foreach name [array names sink_clock] {
    if {$sink_clock($name) ne $clock} {
      continue
    }
    set pin [get_pins $name]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![is_time $late] || ![is_time $early]} {
      error_line "no clock arrival at $name"
      continue
    }
    lappend lates $late
    lappend earlies $early
    if {$name ni $sram_pins} {
      lappend register_lates $late
    }
    set pin_slew [expr {max($pin_slew, [get_property $pin slew_max])}]
  }
  if {[llength $lates] == 0} {
    error_line "$clock reaches no register"
    continue
  }
  set lates [lsort -real $lates]
  set earlies [lsort -real $earlies]
  set low [lindex $lates 0]
  set high [lindex $lates end]
  lappend lines ""
  lappend lines [format "%-34s %s" "clock" $clock]
  lappend lines [format "%-34s %d" "register and SRAM clock pins" [llength $lates]]
  lappend lines [format "%-34s %.3f" "late arrival, earliest" $low]
  lappend lines [format "%-34s %.3f" "late arrival, 1st percentile" [percentile $lates 0.01]]
  lappend lines [format "%-34s %.3f" "late arrival, median" [percentile $lates 0.5]]
  lappend lines [format "%-34s %.3f" "late arrival, mean" [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]]
  lappend lines [format "%-34s %.3f" "late arrival, 99th percentile" [percentile $lates 0.99]]
  lappend lines [format "%-34s %.3f" "late arrival, latest" $high]
  lappend lines [format "%-34s %.3f" "skew, latest less earliest" [expr {$high - $low}]]
  lappend lines [format "%-34s %.3f" "skew, 99th less 1st percentile" [expr {[percentile $lates 0.99] - [percentile $lates 0.01]}]]
  set register_lates [lsort -real $register_lates]
  set spread [expr {[lindex $register_lates end] - [lindex $register_lates 0]}]
  lappend lines [format "%-34s %.3f" "registers alone, latest less earliest" $spread]
  if {[info exists ::env(CLOCK_SPREAD_LIMIT)] && $::env(CLOCK_SPREAD_LIMIT) ne "" && $corner eq "slow"
      && $clock eq "clk_core" && $spread > $::env(CLOCK_SPREAD_LIMIT)} {
    error_line [format "%s: the registers' arrivals spread over %.3f ns, over %.3f ns" $clock $spread $::env(CLOCK_SPREAD_LIMIT)]
  }
  lappend lines [format "%-34s %.3f" "early arrival, earliest" [lindex $earlies 0]]
  lappend lines [format "%-34s %d" "buffers and inverters" $buffers($clock)]
  lappend lines [format "%-34s %d" "clock gates" $gates($clock)]
  lappend lines [format "%-34s %d" "nets" $nets($clock)]
  lappend lines [format "%-34s %d" "largest fan-out" $fanout($clock)]
  lappend lines [format "%-34s %s" "cells from port to sink" \
    [join [lmap depth [lsort -integer [dict keys $depths($clock)]] {format "%d:%d" $depth [dict get $depths($clock) $depth]}]]]
  if {$unrouted($clock) > 0} {
    lappend lines [format "%-34s %d nets unrouted" "wire um" $unrouted($clock)]
  } else {
    lappend lines [format "%-34s %.0f" "wire um" [expr {$wire($clock) / double($dbu)}]]
  }
  lappend lines [format "%-34s %.3f at %s" "largest transition on the tree" $net_slew($clock) $net_slew_pin($clock)]
  lappend lines [format "%-34s %.3f" "largest transition at a sink" $pin_slew]
  if {$net_slew($clock) > $slew_limit} {
    error_line [format "%s: a transition of %.3f ns at %s is over %.3f ns" $clock $net_slew($clock) \
      $net_slew_pin($clock) $slew_limit]
  }
}

# SRAM clock pins launched early (a level's setting): each pin against the earliest capture register
# of its macro, in its window over the need of the macro's reads at the slow corner, with the parts
# of the slowest read: the macro's clock-to-output at the pin's transition and the capture load,
# the wire after it, and the capture register's setup; every corner reports the pin's transition,
# which stays within the tree's limit at the typical corner
if {$::sram_early} {
  lappend lines ""
  lappend lines "SRAM clock pins launched early, $corner corner"
  lappend lines [format "%-13s %-5s %7s %7s %7s %7s %7s %7s %7s %7s %7s" macro pin slew load_fF clk_out wire capture \
    need offset low high]
  foreach inst [sram_instances] {
    set key [macro_key $inst]
    set path [find_timing_paths -from [get_pins [clean_name [$inst getName]]/A_CLK] -path_delay max -group_path_count 1]
    set points [get_property $path points]
    set output_pin [get_property [lindex $points 0] pin]
    set clock_time [latency [clean_name [$inst getName]]/A_CLK]
    set output_time [get_property [lindex $points 0] arrival]
    set end_time [get_property [lindex $points end] arrival]
    set need [sram_need $inst]
    set load [expr {1000.0 * [get_property [get_nets -of_objects $output_pin] capacitance]}]
    foreach port {A_CLK B_CLK} {
      if {[$inst findITerm $port] eq "NULL" || [[$inst findITerm $port] getNet] eq "NULL"} {
        continue
      }
      set pin [clean_name [$inst getName]]/$port
      set offset [expr {[earliest_capture $inst] - [latency $pin]}]
      set slew [get_property [get_pins $pin] slew_max]
      set low [expr {$need + $::sram_early_margin}]
      set high [expr {$low + $::sram_early_window}]
      lappend lines [format "%-13s %-5s %7.3f %7.1f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f" $key $port $slew $load \
        [expr {$output_time - $clock_time}] [expr {$end_time - $output_time}] \
        [expr {$need - ($end_time - $clock_time) - $::setup_uncertainty + [get_property [get_clocks clk_core] period]}] \
        $need $offset $low $high]
      if {$corner eq "slow" && ($offset < $low || $offset > $high)} {
        error_line [format "%s: early by %.3f ns, outside its window of %.3f to %.3f ns" $pin $offset $low $high]
      }
      if {$corner eq "typ" && $slew > $::cts_slew_limit} {
        error_line [format "%s: a transition of %.3f ns at the typical corner is over %.3f ns" $pin $slew $::cts_slew_limit]
      }
    }
  }
  lappend lines "slew at the pin and load on the slowest output; clk_out and wire: the slowest read, late-derated;"
  lappend lines "capture: the need less the read, less the 0.2 ns uncertainty, plus the period, so the capture register's"
  lappend lines "setup and the derates of the clock paths that the pin and that register do not share; offset: the"
  lappend lines "earliest capture register's late arrival less the pin's; low and high: the need plus 0.05 and 0.2 ns"
}

# power under the default activity, by group
report_power -corner $corner > $report.power
set file [open $report.power]
set power [read $file]
close $file
file delete $report.power
lappend lines ""
lappend lines "power at the $corner corner, default activity, W"
foreach group {Sequential Combinational Clock Macro Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $power -> internal switching leakage total]} {
    error_line "no $group line in the power report"
    continue
  }
  lappend lines [format "%-34s %.3e" $group $total]
}

set file [open $report w]
puts $file [join $lines \n]
foreach message $errors {
  puts $file "error: $message"
}
close $file
puts [join $lines \n]
if {[llength $errors] > 0} {
  puts "CLOCK TREE FAIL: [llength $errors] errors"
  exit 1
}
puts "CLOCK TREE DONE"
