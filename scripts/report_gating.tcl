source [file join [file dirname [info script]] .. flow setup.tcl]
set_thread_count $::env(VIEW_THREADS)

# one corner and mode a session, as sign-off times them, because the timer cannot drop a mode's
# constraints and each mode's port budgets take their reference registers from that corner's arrivals
set corner $::env(GATING_CORNER)
set mode $::env(GATING_MODE)
read_corner $corner
read_def $::env(GATING_DEF)
set spef $::env(GATING_SPEF)
read_spef -corner $corner $spef

# constraints as sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(GATING_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
# the budgets above asked for arrivals, after which the timer keeps its reduced wire models, so the
# parasitics are read again as sign-off reads them
read_spef -corner $corner $spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  fail "no sg13g2_slgcp_1 in $::env(GATING_DEF)"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# flip-flops, SRAM clock pins and clock nets below a gate, through the tree's buffers and inverters
proc fanout {gate} {
  set flops 0
  set srams 0
  set nets 0
  set sum_x 0.0
  set sum_y 0.0
  set waiting [list [[$gate findITerm GCLK] getNet]]
  while {[llength $waiting] > 0} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    if {$net eq "NULL"} {
      continue
    }
    incr nets
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        lappend waiting [[$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]] getNet]
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        set x [expr {$x / double($::dbu)}]
        set y [expr {$y / double($::dbu)}]
      } else {
        lassign [center $inst] x y
      }
      if {[[$inst getMaster] isBlock]} {
        incr srams
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        incr flops
      } else {
        continue
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  return [list $flops $srams $nets $sum_x $sum_y]
}

# worst slack of the Liberty check on a pin, with the role of the check, or none
proc gate_check {pin side} {
  set worst none
  set role none
  foreach end [find_timing_paths -to [get_pins $pin] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
      set role [$end check_role]
    }
  }
  return [list $worst $role]
}

proc measure {gates} {
  set rows {}
  foreach gate $gates {
    set name [clean_name [$gate getName]]
    lassign [gate_check $name/GATE max] setup setup_role
    lassign [gate_check $name/GATE min] hold hold_role
    lassign [fanout $gate] flops srams nets sum_x sum_y
    lassign [center $gate] x y
    set sinks [expr {$flops + $srams}]
    if {$sinks > 0} {
      set distance [expr {hypot($sum_x / $sinks - $x, $sum_y / $sinks - $y)}]
    } else {
      set distance none
    }
    lappend rows [list $name $setup $setup_role $hold $hold_role $flops $srams $nets $x $y $distance]
  }
  return $rows
}

# a row fails without a setup and a hold check on GATE, or with a negative slack
proc verdicts {rows label} {
  set failures {}
  foreach row $rows {
    lassign $row name setup setup_role hold hold_role
    if {$setup eq "none" || $setup_role ne "setup"} {
      lappend failures "$label $name: no setup check on GATE (found $setup_role)"
    } elseif {$setup < 0} {
      lappend failures [format "%s %s: setup slack %.3f ns" $label $name $setup]
    }
    if {$hold eq "none" || $hold_role ne "hold"} {
      lappend failures "$label $name: no hold check on GATE (found $hold_role)"
    } elseif {$hold < 0} {
      lappend failures [format "%s %s: hold slack %.3f ns" $label $name $hold]
    }
  }
  return $failures
}

proc slack_text {value} {
  return [expr {$value eq "none" ? "none" : [format %+.3f $value]}]
}

proc table {rows label} {
  set lines [list [format "%-44s %-11s %9s %9s %6s %6s %5s %9s %9s %9s" \
    gate "mode corner" "setup ns" "hold ns" flops srams nets "x um" "y um" "sinks um"]]
  set worst_setup none
  set worst_hold none
  foreach row $rows {
    lassign $row name setup setup_role hold hold_role flops srams nets x y distance
    lappend lines [format "%-44s %-11s %9s %9s %6d %6d %5d %9.1f %9.1f %9s" $name $label \
      [slack_text $setup] [slack_text $hold] $flops $srams $nets $x $y \
      [expr {$distance eq "none" ? "none" : [format %.1f $distance]}]]
    foreach {kind value} [list setup $setup hold $hold] {
      set worst [set worst_$kind]
      if {$value ne "none" && ($worst eq "none" || $value < [lindex $worst 0])} {
        set worst_$kind [list $value $name]
      }
    }
  }
  foreach kind {setup hold} {
    set worst [set worst_$kind]
    lappend lines [format "worst clock-gating %s slack %s %s (%s)" $kind $label \
      [slack_text [lindex $worst 0]] [lindex $worst 1]]
  }
  return $lines
}

set label [format "%-5s %-5s" $mode $corner]
set rows [measure $gates]
set lines [table $rows $label]
set failures [verdicts $rows $label]
puts [join $lines \n]
set report [open $::env(GATING_REPORT).part w]
puts $report [join $lines \n]
foreach failure $failures {
  puts $report "FAIL  $failure"
}
close $report
file rename -force $::env(GATING_REPORT).part $::env(GATING_REPORT)

# the same report must fail with the first gate's enable held constant, which takes its checks away,
# and with setup and hold uncertainty on the last gate's clock pin beyond its slacks
if {[info exists ::env(GATING_TEST)]} {
  set first [clean_name [[lindex $gates 0] getName]]
  set_case_analysis 0 [get_pins $first/GATE]
  set tested [verdicts [measure [lrange $gates 0 0]] $label]
  unset_case_analysis [get_pins $first/GATE]
  set last [clean_name [[lindex $gates end] getName]]
  lassign [lindex [measure [lrange $gates end end]] 0] name setup setup_role hold
  set_clock_uncertainty -setup [expr {max($setup, 0) + 1.0}] [get_pins $last/CLK]
  set_clock_uncertainty -hold [expr {max($hold, 0) + 1.0}] [get_pins $last/CLK]
  set tested [concat $tested [verdicts [measure [lrange $gates end end]] $label]]
  foreach failure $tested {
    puts "TEST FAIL  $failure"
  }
  foreach expected [list "$first: no setup check" "$first: no hold check" "$last: setup slack -" "$last: hold slack -"] {
    if {[lsearch -exact [lmap failure $tested { expr {[string first $expected $failure] >= 0} }] 1] < 0} {
      fail "the gating test did not see \"$expected\""
    }
  }
  puts "GATING TEST PASS: a gate without its checks and a gate with negative slack both failed"
  exit 0
}

if {[llength $failures] > 0} {
  puts [join [lmap failure $failures { string cat "FAIL  " $failure }] \n]
  fail "[llength $failures] clock-gating checks failed at $label"
}
puts "GATING PASS $label: [llength $gates] gates"
