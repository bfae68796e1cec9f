source [file join [file dirname [info script]] setup.tcl]

load_stage 4_global

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# rows that standard cells may use, shrunk by the cluster's half size
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_h [expr {[lindex $row_boxes 0 3] - [lindex $row_boxes 0 1]}]
set reach_x [dbu [expr {$spare_cluster_width / 2.0 + $spare_clearance}]]
set reach_y [expr {$spare_rows * $row_h + [dbu $spare_clearance]}]

proc is_free {x y} {
  set below 0
  set above 0
  foreach box $::row_boxes {
    lassign $box x0 y0 x1 y1
    if {$x - $::reach_x < $x0 || $x + $::reach_x > $x1} {
      continue
    }
    if {$y0 <= $y - $::reach_y && $y - $::reach_y < $y1} {
      set below 1
    }
    if {$y0 < $y + $::reach_y && $y + $::reach_y <= $y1} {
      set above 1
    }
  }
  return [expr {$below && $above}]
}

# the nearest point on rows, searched on rings of growing radius
proc free_point {x y} {
  if {[is_free $x $y]} {
    return [list $x $y]
  }
  set step [dbu 10.0]
  for {set radius $step} {$radius < [dbu 400.0]} {incr radius $step} {
    for {set turn 0} {$turn < 32} {incr turn} {
      set angle [expr {$turn * 3.14159265 / 16}]
      set px [expr {round($x + $radius * cos($angle))}]
      set py [expr {round($y + $radius * sin($angle))}]
      if {[is_free $px $py]} {
        return [list $px $py]
      }
    }
  }
  fail "no free place for a spare cluster near [um $x] [um $y]"
}

# of instances or instance pins
proc centroid {objects} {
  set sum_x 0.0
  set sum_y 0.0
  foreach object $objects {
    set box [$object getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $objects]
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

set clusters {}

# outside each SRAM's pin edge, at the middle of its address and control pins
foreach inst [sram_instances] {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  lassign [centroid $pins] pin_x pin_y
  set box [$inst getBBox]
  set distance [list \
    [expr {$pin_x - [$box xMin]}] west \
    [expr {[$box xMax] - $pin_x}] east \
    [expr {$pin_y - [$box yMin]}] south \
    [expr {[$box yMax] - $pin_y}] north]
  set edge [lindex [lsort -real -stride 2 -index 0 $distance] 1]
  set offset [expr {[dbu $macro_halo] + $reach_y}]
  switch $edge {
    west { set x [expr {[$box xMin] - [dbu $macro_halo] - $reach_x}]; set y $pin_y }
    east { set x [expr {[$box xMax] + [dbu $macro_halo] + $reach_x}]; set y $pin_y }
    south { set x $pin_x; set y [expr {[$box yMin] - $offset}] }
    north { set x $pin_x; set y [expr {[$box yMax] + $offset}] }
  }
  lappend clusters [macro_key $inst] {*}[free_point $x $y]
}

# beside the registers of each port group, clocks and scan left out
foreach {side patterns} $pin_sides {
  set cells {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match clk_* $name] || [string match scan_* $name]} {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      lappend cells [$iterm getInst]
    }
  }
  if {[llength $cells]} {
    lappend clusters port_$side {*}[free_point {*}[centroid [lsort -unique $cells]]]
  }
}

# in the middle of each refinement lane
set lanes {}
foreach inst [$block getInsts] {
  if {[regexp {gen_lane\[(\d+)\]} [clean_name [$inst getName]] -> lane]} {
    dict lappend lanes $lane $inst
  }
}
dict for {lane cells} $lanes {
  lappend clusters lane_$lane {*}[free_point {*}[centroid $cells]]
}

# a regular grid, each point moved onto the nearest rows, where no cluster stands already
proc clear_of_clusters {x y} {
  foreach {name cx cy} $::clusters {
    if {abs($cx - $x) + abs($cy - $y) < [dbu [expr {$::spare_pitch / 3.0}]]} {
      return 0
    }
  }
  return 1
}

set placed_clusters [expr {[llength $clusters] / 3}]
set core [$block getCoreArea]
set columns [expr {max(1, round([um [$core dx]] / $spare_pitch))}]
set grid_rows [expr {max(1, round([um [$core dy]] / $spare_pitch))}]
set step_x [expr {[$core dx] / double($columns)}]
set step_y [expr {[$core dy] / double($grid_rows)}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $grid_rows} {incr row} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $step_y)}]
    lassign [free_point $x $y] x y
    if {[clear_of_clusters $x $y]} {
      lappend clusters [format "grid_%02d_%02d" $column $row] $x $y
    }
  }
}
set grid_clusters [expr {[llength $clusters] / 3 - $placed_clusters}]

# registers by clock port, for the clock of each cluster's flop
set registers {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {[[$inst getMaster] isSequential] && $clock_pin ne "NULL" && ![[$inst getMaster] isBlock]} {
    set root [clock_root $clock_pin]
    if {$root ne ""} {
      lappend registers [list {*}[$inst getLocation] $root]
    }
  }
}

proc nearest_clock {x y} {
  set best ""
  set best_distance 1e18
  foreach entry $::registers {
    lassign $entry rx ry root
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $root
    }
  }
  return $best
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::spare_nets $net
  return $net
}

# the cells of one cluster in rows, centred on its point
proc place_cluster {name x y} {
  set cells {}
  foreach {kind master count} $::spare_cells {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list spare_${name}_${kind}_$index $master]
    }
  }
  set low_pins 0
  foreach cell $cells {
    foreach mterm [[$::db findMaster [lindex $cell 1]] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND CLOCK} && [$mterm getName] ne "RESET_B"} {
        incr low_pins
      }
    }
  }
  set low_ties [expr {($low_pins + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
  for {set index 0} {$index < $low_ties} {incr index} {
    lappend cells [list spare_${name}_tie_lo_$index sg13g2_tielo]
  }
  lappend cells [list spare_${name}_tie_hi_0 sg13g2_tiehi]

  set row_width [expr {[dbu $::spare_cluster_width]}]
  set origin_x [expr {$x - $row_width / 2}]
  set site_w [dbu $::track_pitch_x]
  set origin_y [expr {($y - $::spare_rows * $::row_h / 2) / $::row_h * $::row_h}]
  set cursor 0
  set row 0
  set insts {}
  foreach cell $cells {
    lassign $cell inst_name master_name
    set master [$::db findMaster $master_name]
    if {$cursor + [$master getWidth] > $row_width && $cursor > 0} {
      incr row
      set cursor 0
    }
    set inst [odb::dbInst_create $::block $master $inst_name]
    set px [expr {($origin_x + $cursor) / $site_w * $site_w}]
    $inst setLocation $px [expr {$origin_y + $row * $::row_h}]
    $inst setPlacementStatus PLACED
    incr cursor [$master getWidth]
    lappend insts $inst
  }
  if {$row >= $::spare_rows} {
    fail "cluster $name takes [expr {$row + 1}] rows, more than $::spare_rows"
  }

  # inputs low from the low ties, the flop's reset held off from the high tie
  set high [new_net spare_${name}_high]
  [[$::block findInst spare_${name}_tie_hi_0] findITerm L_HI] connect $high
  set low_index -1
  set low_loads $::spare_tie_fanout
  set clock [nearest_clock $x $y]
  foreach inst $insts {
    set master [$inst getMaster]
    if {[string match sg13g2_tie* [$master getName]]} {
      $inst setDoNotTouch 1
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getName] eq "CLK"} {
        $iterm connect [[$::block findBTerm $clock] getNet]
      } elseif {[$mterm getName] eq "RESET_B"} {
        $iterm connect $high
      } else {
        if {$low_loads == $::spare_tie_fanout} {
          incr low_index
          set low [new_net spare_${name}_low_$low_index]
          [[$::block findInst spare_${name}_tie_lo_$low_index] findITerm L_LO] connect $low
          set low_loads 0
        }
        $iterm connect $low
        incr low_loads
      }
    }
    # the tree builder stops on a flop that may not be touched
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  return [list [llength $insts] $clock]
}

set spare_nets {}
set count 0
foreach {name x y} $clusters {
  lassign [place_cluster $name $x $y] cells clock
  incr count $cells
  puts [format "spare cluster %-14s at %8.1f %8.1f um, %2d cells, flop on %s" $name [um $x] [um $y] $cells $clock]
}
# repair may neither buffer the ties nor resize the spares
foreach net $spare_nets {
  $net setDoNotTouch 1
}
puts "spares: [expr {[llength $clusters] / 3}] clusters ($grid_clusters on the grid), $count cells with their ties"

global_connect
save_stage 4_spares
