source [file join [file dirname [info script]] setup.tcl]

load_stage 6_place
read_constraints $::env(SDC_FUNC)
set_dont_use $dont_use
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# a node of the tree is {x y input_iterm}
proc extent {nodes} {
  set xs [lsort -real [lmap node $nodes {lindex $node 0}]]
  set ys [lsort -real [lmap node $nodes {lindex $node 1}]]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

# groups of at most size nodes within span um (width plus height), cut across the longer side
# into as many equal shares as the count needs
proc clusters {nodes size span} {
  set count [llength $nodes]
  set parts [expr {($count + $size - 1) / $size}]
  lassign [extent $nodes] width height
  if {$parts <= 1 && $width + $height <= $span} {
    return [list $nodes]
  }
  set parts [expr {max($parts, 2)}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $nodes]
  set cut [expr {round(double($count) * ($parts / 2) / $parts)}]
  return [concat [clusters [lrange $sorted 0 $cut-1] $size $span] [clusters [lrange $sorted $cut end] $size $span]]
}

proc centre {nodes} {
  set x 0.0
  set y 0.0
  foreach node $nodes {
    set x [expr {$x + [lindex $node 0]}]
    set y [expr {$y + [lindex $node 1]}]
  }
  return [list [expr {$x / [llength $nodes]}] [expr {$y / [llength $nodes]}]]
}

# a buffer at x y that drives the nodes on a net of its own; returns its input as a node
proc add_buffer {clock level cell nodes x y} {
  set index [incr ::tree_cells($clock)]
  set inst [odb::dbInst_create $::block [$::db findMaster $cell] clkbuf_${clock}_${level}_$index]
  set net [odb::dbNet_create $::block clknet_${clock}_${level}_$index]
  $net setSigType CLOCK
  place_cell $inst $x $y
  [$inst findITerm X] connect $net
  foreach node $nodes {
    set iterm [lindex $node 2]
    $iterm disconnect
    $iterm connect $net
  }
  if {$level ne "trunk"} {
    dict lappend ::tree_levels $level $inst
  }
  return [list $x $y [$inst findITerm A]]
}

# one level of buffers over the nodes; leaves group the registers, upper levels the buffers
proc add_level {clock level nodes} {
  if {$level == 1} {
    set groups [clusters $nodes $::cts_leaf_size $::cts_leaf_span]
  } else {
    set groups [clusters $nodes $::cts_fanout $::cts_branch_span]
  }
  set found {}
  foreach group $groups {
    lassign [centre $group] x y
    lappend found [add_buffer $clock $level [lindex $::cts_buffers 0] $group $x $y]
  }
  return $found
}

# load on a clock gate that drives its leaf buffers itself, in fF, with the wire taken as
# the width plus height of the group
proc gate_load {top x y} {
  lassign [extent [concat $top [list [list $x $y]]]] width height
  return [expr {[llength $top] * $::cts_leaf_input + ($width + $height) * $::cts_wire_cap}]
}

# the tree of one net, levels counted from the registers; a clock gate that can drive its leaf
# buffers stands in the place of a level buffer, and any other drives a buffer beside it, which
# drives its own subtree, and enters the tree above at the level after that buffer
proc build_tree {clock net} {
  set waiting {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [clock_output $inst]
    if {$output eq "NULL"} {
      dict lappend waiting 0 [list {*}[pin_point $iterm] $iterm]
      continue
    }
    lassign [build_tree $clock [$output getNet]] level top
    lassign [centre $top] x y
    incr ::tree_gates($clock)
    if {$level == 1 && [gate_load $top $x $y] <= $::cts_gate_load} {
      place_cell $inst $x $y
      foreach node $top {
        [lindex $node 2] connect [$output getNet]
      }
      dict lappend waiting [expr {$level + 1}] [list {*}[pin_point $iterm] $iterm]
      incr ::tree_gate_nodes($clock)
      continue
    }
    set driver [add_buffer $clock [expr {$level + 1}] $::cts_gate_buffer $top $x $y]
    place_cell $inst [expr {$x - [um [[$::db findMaster $::cts_gate_buffer] getWidth]]}] $y
    [lindex $driver 2] connect [$output getNet]
    dict lappend waiting [expr {$level + 2}] [list {*}[pin_point $iterm] $iterm]
  }
  set level 0
  set nodes {}
  while {1} {
    if {[dict exists $waiting $level]} {
      lappend nodes {*}[dict get $waiting $level]
      dict unset waiting $level
    }
    if {[llength $nodes] <= $::cts_fanout && [dict size $waiting] == 0 && $level > 0} {
      return [list $level $nodes]
    }
    incr level
    if {[llength $nodes] > 0} {
      set nodes [add_level $clock $level $nodes]
    }
  }
}

# the trunk from the pin to the root, in equal legs no longer than the spacing, with a buffer at the pin
proc build_trunk {clock root} {
  set port [$::block findBTerm $clock]
  lassign [pin_point [lindex [$port getBPins] 0]] pin_x pin_y
  set core [$::block getCoreArea]
  set margin [um [[$::db findMaster $::cts_trunk_buffer] getWidth]]
  set start_x [expr {min(max($pin_x, [um [$core xMin]] + $margin), [um [$core xMax]] - $margin)}]
  set start_y [expr {min(max($pin_y, [um [$core yMin]] + $margin), [um [$core yMax]] - $margin)}]
  lassign $root end_x end_y
  set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  set legs [expr {max(1, int(ceil($length / $::cts_trunk_spacing)))}]
  set node $root
  for {set leg [expr {$legs - 1}]} {$leg >= 0} {incr leg -1} {
    set along [expr {$length * $leg / $legs}]
    set dx [expr {abs($end_x - $start_x)}]
    if {$along <= $dx} {
      set x [expr {$start_x + ($end_x > $start_x ? $along : -$along)}]
      set y $start_y
    } else {
      set x $end_x
      set y [expr {$start_y + ($end_y > $start_y ? $along - $dx : $dx - $along)}]
    }
    set node [add_buffer $clock trunk $::cts_trunk_buffer [list $node] $x $y]
  }
  [lindex $node 2] connect [$port getNet]
}

set tree_levels {}
foreach clock $cts_clocks {
  set tree_cells($clock) 0
  set tree_gates($clock) 0
  set tree_gate_nodes($clock) 0
  lassign [build_tree $clock [[$block findBTerm $clock] getNet]] level top
  lassign [centre $top] x y
  set root [add_buffer $clock [expr {$level + 1}] $cts_trunk_buffer $top $x $y]
  build_trunk $clock $root
  puts [format "%s: %d levels below the root at %.0f %.0f, %d buffers, %d clock gates, %d of them level nodes" \
    $clock [expr {$level + 1}] $x $y $tree_cells($clock) $tree_gates($clock) $tree_gate_nodes($clock)]
}
global_connect
detailed_placement
check_placement -verbose

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement

# buffers sized from the registers up, each the smallest that keeps the transition at its loads
# within the aim, on the wires of the placement
proc output_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      set pin [get_pins [clean_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

foreach level [lsort -integer [dict keys $tree_levels]] {
  set aim [expr {$level == 1 ? $cts_leaf_slew_aim : $cts_branch_slew_aim}]
  set open [dict get $tree_levels $level]
  foreach cell $cts_buffers {
    foreach inst $open {
      $inst swapMaster [$db findMaster $cell]
    }
    set open [lmap inst $open {expr {[output_slew $inst] > $aim ? $inst : [continue]}}]
  }
  set sizes {}
  foreach inst [dict get $tree_levels $level] {
    dict incr sizes [[$inst getMaster] getName]
  }
  puts "level $level: $sizes, [llength $open] over [format %.3f $aim] ns"
}

balance_clock_trees $cts_clocks pad
detailed_placement
estimate_parasitics -placement

# macro clock pins against the registers that capture their outputs
proc sram_balance {} {
  set report {}
  foreach inst [sram_instances] {
    set captures [capture_clock_pins $inst]
    set sum 0.0
    foreach pin $captures {
      set sum [expr {$sum + [latency $pin]}]
    }
    set mean [expr {$sum / max(1, [llength $captures])}]
    foreach port {A_CLK B_CLK} {
      set iterm [$inst findITerm $port]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [clean_name [$inst getName]]/$port
      lappend report [list [macro_key $inst] $pin [latency $pin] $mean [llength $captures]]
    }
  }
  return $report
}

# the clock buffer that drives an SRAM clock pin
proc leaf_buffer {pin} {
  lassign [split $pin /] name port
  foreach inst [sram_instances] {
    if {[clean_name [$inst getName]] eq $name} {
      set net [[$inst findITerm $port] getNet]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# an SRAM clock pin that comes early gets a buffer in front of it, and a late one a larger leaf
# buffer while that helps; one still off stops the flow
proc check_sram_balance {mend} {
  foreach item [sram_balance] {
    lassign $item key pin pin_latency capture_latency count
    set skew [expr {$pin_latency - $capture_latency}]
    puts [format "%-13s %-5s clock %.3f ns, %4d capture registers at %.3f ns, skew %+.3f" \
      $key [lindex [split $pin /] end] $pin_latency $count $capture_latency $skew]
    if {$mend && $skew < -$::sram_skew_limit} {
      set name [string map {. _ / _} $pin]_delay
      insert_buffer -load_pins [get_pins $pin] -buffer_cell $::sram_clock_delay \
        -buffer_name $name -net_name $name
      puts "  delayed by $::sram_clock_delay"
    } elseif {$mend && $skew > $::sram_skew_limit} {
      set leaf [leaf_buffer $pin]
      while {$skew > $::sram_skew_limit && $leaf ne "NULL"} {
        set size [lsearch $::cts_buffers [[$leaf getMaster] getName]]
        if {$size < 0 || $size == [llength $::cts_buffers] - 1} {
          break
        }
        set larger [lindex $::cts_buffers $size+1]
        $leaf swapMaster [[ord::get_db] findMaster $larger]
        estimate_parasitics -placement
        set skew [expr {[latency $pin] - $capture_latency}]
        puts [format "  leaf buffer %s resized to %s, skew %+.3f" [$leaf getName] $larger $skew]
      }
      if {$skew > $::sram_skew_limit} {
        fail "the clock at $pin is [format %+.3f $skew] ns off its capture registers"
      }
    } elseif {abs($skew) > $::sram_skew_limit} {
      fail "the clock at $pin is [format %+.3f $skew] ns off its capture registers"
    }
  }
}
if {$sram_early} {
  set ::early_parasitics placement
  early_sram_pins
  detailed_placement
} else {
  check_sram_balance 1
}
estimate_parasitics -placement

report_clock_skew > $results/reports/cts_skew.rpt
write_figures cts_tree

# timing repair
enter_repair_mode
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

# back to the functional mode for the figures
leave_repair_mode
estimate_parasitics -placement
if {!$sram_early} {
  check_sram_balance 0
}
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $results/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $results/reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/cts_drv.rpt
write_figures cts

save_stage 7_cts
