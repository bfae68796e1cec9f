source [file normalize [file join [file dirname [info script]] .. flow setup.tcl]]

set stage $::env(CHECK_STAGE)
set stages {floorplan scan grid global placed routed}
if {$stage ni $stages} {
  error "CHECK_STAGE must be one of $stages"
}
proc from {name} {
  return [expr {[lsearch $::stages $::stage] >= [lsearch $::stages $name]}]
}

read_physical
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set failures 0

proc pass {item message} {
  puts [format "PASS  %-12s %s" $item $message]
}
proc failed {item message} {
  puts [format "FAIL  %-12s %s" $item $message]
  incr ::failures
}
proc skipped {item message} {
  puts [format "----  %-12s %s" $item $message]
}
proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

set core [$block getCoreArea]
set die [$block getDieArea]

# die shape
set ratio [expr {double([$die dx]) / [$die dy]}]
set die_um2 [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]
lassign $die_aspect_range aspect_low aspect_high
if {$ratio < $aspect_low || $ratio > $aspect_high} {
  failed die [format "aspect %.3f:1 is outside %.1f:1 to %.1f:1" $ratio $aspect_low $aspect_high]
} else {
  pass die "[um [$die dx]] x [um [$die dy]] um, core [um [$core dx]] x [um [$core dy]] um, aspect [format %.3f $ratio]:1"
}
if {$die_area_max ne ""} {
  if {$die_um2 > $die_area_max} {
    failed die [format "area %.0f um2 is over %.0f um2" $die_um2 $die_area_max]
  } else {
    pass die [format "area %.0f um2, at most %.0f um2" $die_um2 $die_area_max]
  }
}

# a core given in sites and rows is held to them
if {$core_sites ne ""} {
  foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site]] ne "NULL"} {
      set core_site $found
    }
  }
  set sites [expr {double([$core dx]) / [$core_site getWidth]}]
  set rows [expr {double([$core dy]) / [$core_site getHeight]}]
  if {$sites != $core_sites || $rows != $core_rows} {
    failed core [format "%.2f sites by %.2f rows, not %d by %d" $sites $rows $core_sites $core_rows]
  } else {
    pass core "$core_sites sites by $core_rows rows"
  }
}

# macros: present, on grid, in the core, apart, facing their logic
proc facing_of {inst} {
  set master [$inst getMaster]
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
      }
    }
  }
  set x [expr {($x0 + $x1) / 2.0 - [$master getWidth] / 2.0}]
  set y [expr {($y0 + $y1) / 2.0 - [$master getHeight] / 2.0}]
  switch [$inst getOrient] {
    R0 { }
    MX { set y [expr {-$y}] }
    MY { set x [expr {-$x}] }
    R180 { set x [expr {-$x}]; set y [expr {-$y}] }
    R90 { lassign [list [expr {-$y}] $x] x y }
    R270 { lassign [list $y [expr {-$x}]] x y }
    default { return unknown }
  }
  if {abs($x) > abs($y)} {
    return [expr {$x > 0 ? "east" : "west"}]
  }
  return [expr {$y > 0 ? "north" : "south"}]
}

set grid [expr {round([$tech getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set by_key([macro_key $inst]) $inst
  }
}
foreach {key side} $macro_facing {
  if {![info exists by_key($key)]} {
    failed macro "$key has no macro"
    continue
  }
  set inst $by_key($key)
  set box [$inst getBBox]
  set problems {}
  if {![$inst isPlaced]} {
    lappend problems "not placed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid || [$box xMax] % $grid || [$box yMax] % $grid} {
    lappend problems "off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  set faces [facing_of $inst]
  if {$faces ne $side} {
    lappend problems "orientation [$inst getOrient] faces its pins $faces, not $side"
  }
  if {[llength $problems]} {
    failed macro "$key: [join $problems {, }]"
  } else {
    pass macro "$key [$inst getOrient] at [um [$box xMin]] [um [$box yMin]], pins face $side"
  }
}

# after an ECO, every macro keeps the place and orientation that it has in the start layout;
# the start's DEF names orientations as DEF does (FS), the database as transforms (MX)
if {[info exists ::env(CHECK_REFERENCE_DEF)]} {
  set file [open $::env(CHECK_REFERENCE_DEF)]
  set reference [read $file]
  close $file
  foreach inst $macros {
    set key [macro_key $inst]
    set pattern "\n\\s*- [regsub -all {[][{}()*+?.\\^$|]} [$inst getName] {\\&}] "
    set line ""
    if {[regexp -indices -- $pattern $reference found]} {
      set start [lindex $found 0]
      set line [string range $reference $start [string first ";" $reference $start]]
    }
    if {![regexp {\+ (?:FIXED|PLACED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)} $line -> x y orient]} {
      failed reference "$key is not placed in $::env(CHECK_REFERENCE_DEF)"
      continue
    }
    set orient [string map {FN MY FS MX FW MXR90 FE MYR90 N R0 S R180 W R90 E R270} $orient]
    lassign [$inst getLocation] here_x here_y
    if {$x != $here_x || $y != $here_y || $orient ne [$inst getOrient]} {
      failed reference "$key [$inst getOrient] at [um $here_x] [um $here_y], the start has $orient at [um $x] [um $y]"
    } else {
      pass reference "$key [$inst getOrient] at [um $here_x] [um $here_y], as in the start"
    }
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      failed overlap "[macro_key $first] and [macro_key $second] overlap"
    }
  }
}

# keep-outs: no row and no cell within the halo of a macro
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
set cut_rows 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && $x0 < [$r xMax] && [$r yMin] < $y1 && $y0 < [$r yMax]} {
      incr cut_rows
    }
  }
  if {[from placed]} {
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
        continue
      }
      set c [$cell getBBox]
      if {[$c xMin] < $x1 && $x0 < [$c xMax] && [$c yMin] < $y1 && $y0 < [$c yMax]} {
        incr intruders
      }
    }
  }
}
if {$cut_rows} {
  failed keepout "$cut_rows rows reach into a macro halo of $macro_halo um"
} else {
  pass keepout "no row within $macro_halo um of a macro"
}
if {[from placed]} {
  if {$intruders} {
    failed keepout "$intruders cells within $macro_halo um of a macro"
  } else {
    pass keepout "no cell within $macro_halo um of a macro"
  }
}

# pins on their sides and layers
proc side_of {box} {
  set die $::die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set misplaced 0
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  incr counted
  set pins [$bterm getBPins]
  if {$wanted eq "" || [llength $pins] == 0} {
    failed pin "$name has no side or no pin"
    incr misplaced
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set side [side_of $box]
      set layer [[$box getTechLayer] getName]
      set layers_wanted [expr {$wanted in {north south} ? $pin_layers_v : $pin_layers_h}]
      if {$side ne $wanted || $layer ni $layers_wanted} {
        failed pin "$name on $side $layer, not $wanted [join $layers_wanted { or }]"
        incr misplaced
      }
    }
  }
}
if {$misplaced == 0} {
  pass pins "$counted ports on their sides"
}

# routing layers and tracks
set top_signal [lindex $signal_layers 1]
if {[lsearch $routing_layers $top_signal] < 0 || [lsearch $routing_layers [lindex $clock_layers 1]] < 0} {
  failed layers "signal or clock layers leave Metal1 to Metal5"
} else {
  pass layers "signals [join $signal_layers -], clocks [join $clock_layers -]"
}
foreach layer_name $routing_layers {
  set grid_of [$block findTrackGrid [$tech findLayer $layer_name]]
  if {$grid_of eq "NULL"} {
    failed tracks "$layer_name has no tracks"
    continue
  }
  set pitches {}
  foreach axis {X Y} {
    set pattern [$grid_of getGrid${axis}]
    if {[llength $pattern] > 1} {
      lappend pitches [um [expr {[lindex $pattern 1] - [lindex $pattern 0]}]]
    }
  }
  if {$pitches ne [list [format %.3f $track_pitch_x] [format %.3f $track_pitch_y]]} {
    failed tracks "$layer_name pitches $pitches"
  }
}
set top_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_wires
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [lsearch $routing_layers [$layer getName]] < 0} {
        incr top_wires
      }
    }
  }
}
if {$top_wires} {
  failed layers "$top_wires wires above the allowed layers"
} else {
  pass layers "TopMetal2 is free"
}

# supplies
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {[from grid]} {
  if {$loose} {
    failed supply "$loose supply pins on no net"
  } else {
    pass supply "every supply pin is on a net"
  }
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      failed grid "no net $net_name"
      continue
    }
    set layers {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    if {[lsort -unique $layers] ne "TopMetal1"} {
      failed grid "$net_name pins on [lsort -unique $layers]"
    }
    set early [expr {[from placed] ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net_name {*}$early} message]} {
      failed grid "$net_name: $message"
    } else {
      pass grid "$net_name connected, pins on TopMetal1"
    }
  }
} else {
  skipped grid "not judged before the power grid stage"
}

# utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set measured [expr {($cell_area + $macro_area) / $core_area}]
lassign $utilization_range low high
if {$core_cell_area eq "netlist"} {
  set judged $measured
} else {
  set judged [expr {($core_cell_area_frozen + $macro_area) / $core_area}]
  puts [format "note: core sized from the frozen netlist's cell area; the placed design fills %.1f%%" [expr {100 * $measured}]]
}
if {$judged < $low || $judged > $high} {
  failed utilization [format "%.1f%% is outside %.0f%% to %.0f%%" [expr {100 * $judged}] [expr {100 * $low}] [expr {100 * $high}]]
} else {
  pass utilization [format "%.1f%%" [expr {100 * $judged}]]
}

# scan
set scan_names [dict values $scan_flops]
# buffers, delay cells and inverters pass a signal on; the count of inverters is kept
proc passes_through {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
    return X
  }
  if {[string match sg13g2_inv_* $master]} {
    return Y
  }
  return ""
}

proc driver_through_buffers {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set output [passes_through $inst]
        if {$output eq ""} {
          return [list [clean_name [$inst getName]] $inversions]
        }
        if {$output eq "Y"} {
          incr inversions
        }
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return {}
}

if {[from scan]} {
  set plain 0
  set spare 0
  set loose_enable 0
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_*df* [$master getName]]} {
      continue
    }
    # spare flops stay off the chains until a fix takes them
    if {[string match spare_* [clean_name [$inst getName]]]} {
      incr spare
      continue
    }
    if {[$master getName] ni $scan_names} {
      incr plain
      continue
    }
    lappend flops $inst
    lassign [driver_through_buffers [[$inst findITerm SCE] getNet]] driver inversions
    if {$driver ne $scan_enable || $inversions % 2} {
      incr loose_enable
    }
  }
  if {$plain} {
    failed scan "$plain flops are not scan flops"
  } else {
    pass scan "[llength $flops] scan flops, no plain flop"
  }
  if {$spare} {
    puts "note: $spare spare flops left out of the scan check"
  }
  if {$loose_enable} {
    failed scan "$loose_enable scan enables not driven from $scan_enable"
  } else {
    pass scan "every scan enable hangs on $scan_enable"
  }
} else {
  skipped scan "not judged before the swap"
}

# chains, traced from scan_in through buffers to scan_out
proc next_in_chain {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set output [passes_through $inst]
        if {$pin eq "SCD"} {
          lappend found [list flop $inst]
        } elseif {$output ne "" && $pin eq "A"} {
          lappend next [[$inst findITerm $output] getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

proc is_first_stage {inst} {
  foreach pattern $::sync_first_stage {
    if {[string match $pattern [clean_name [$inst getName]]]} {
      return 1
    }
  }
  return 0
}

if {[from placed]} {
  set chain_count [expr {$scan_chains_core + 1}]
  set in_chain 0
  for {set index 0} {$index < $chain_count} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set end ""
    set last ""
    set seen_here {}
    while {$length <= [llength $flops]} {
      set found [next_in_chain $net]
      if {[llength $found] != 1} {
        set end "a fork or an open after [llength $seen_here] flops"
        break
      }
      lassign [lindex $found 0] kind object
      if {$kind eq "port"} {
        set end $object
        break
      }
      incr length
      set last $object
      lappend seen_here $object
      set net [[$object findITerm Q] getNet]
    }
    set problems {}
    if {$end ne "scan_out\[$index\]"} {
      lappend problems "ends at $end"
    }
    if {$last ne "" && [is_first_stage $last]} {
      lappend problems "ends on the first stage [clean_name [$last getName]]"
    }
    if {[llength $problems]} {
      failed chain "$index: $length flops, [join $problems {, }]"
    } else {
      pass chain "$index: $length flops, scan_in\[$index\] to scan_out\[$index\]"
    }
    incr in_chain $length
  }
  if {$in_chain != [llength $flops]} {
    failed chain "$in_chain of [llength $flops] scan flops are in a chain"
  } else {
    pass chain "every scan flop is in a chain"
  }
} else {
  skipped chain "not judged before stitching"
}

puts "$failures failures"
exit [expr {$failures > 0}]
