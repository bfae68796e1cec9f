source [file join [file dirname [info script]] setup.tcl]

read_physical
read_timing
read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# area of cells and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "netlist: %d instances, cell area %.0f um2, macro area %.0f um2" \
  [llength [$block getInsts]] $cell_area $macro_area]
if {$core_cell_area eq "netlist"} {
  set sizing_area $cell_area
} else {
  set sizing_area $core_cell_area_frozen
  puts [format "core sized from the frozen netlist's %.0f um2 of cells" $sizing_area]
}

# core and die
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $site]] ne "NULL"} {
    set core_site $found
  }
}
set site_w [$core_site getWidth]
set row_h [$core_site getHeight]
if {$core_sites ne ""} {
  set core_w [expr {$core_sites * $site_w}]
  set core_h [expr {$core_rows * $row_h}]
  puts "core of $core_sites sites by $core_rows rows"
} else {
  set core_um2 [expr {($sizing_area + $macro_area) / $core_utilization}]
  set core_w [expr {round(sqrt($core_um2 * $core_aspect) * $dbu / $site_w) * $site_w}]
  set core_h [expr {round(sqrt($core_um2 / $core_aspect) * $dbu / $row_h) * $row_h}]
}
set core_x [expr {round($core_margin * $dbu / $site_w) * $site_w}]
set core_y [expr {round($core_margin * $dbu / $row_h) * $row_h}]
set die_w [expr {$core_w + 2 * $core_x}]
set die_h [expr {$core_h + 2 * $core_y}]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um" \
  [expr {$core_w / double($dbu)}] [expr {$core_h / double($dbu)}] \
  [expr {$die_w / double($dbu)}] [expr {$die_h / double($dbu)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 [um $die_w] [um $die_h]] \
  -core_area [list [um $core_x] [um $core_y] [um [expr {$core_x + $core_w}]] [um [expr {$core_y + $core_h}]]]

foreach layer $routing_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# macro orientation from the side of its signal pins
proc pin_side {master} {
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
  set dx [expr {($x0 + $x1) / 2.0 - [$master getWidth] / 2.0}]
  set dy [expr {($y0 + $y1) / 2.0 - [$master getHeight] / 2.0}]
  return [list $dx $dy]
}

proc facing {vector orient} {
  lassign $vector x y
  switch $orient {
    R0 { set v [list $x $y] }
    MX { set v [list $x [expr {-$y}]] }
    MY { set v [list [expr {-$x}] $y] }
    R180 { set v [list [expr {-$x}] [expr {-$y}]] }
    R90 { set v [list [expr {-$y}] $x] }
    R270 { set v [list $y [expr {-$x}]] }
  }
  lassign $v x y
  if {abs($x) > abs($y)} {
    return [expr {$x > 0 ? "east" : "west"}]
  }
  return [expr {$y > 0 ? "north" : "south"}]
}

proc orientation_for {master side} {
  set vector [pin_side $master]
  foreach orient {R0 MX MY R180 R270 R90} {
    if {[facing $vector $orient] eq $side} {
      return $orient
    }
  }
  error "no orientation of [$master getName] faces $side"
}

foreach inst [sram_instances] {
  set macro([macro_key $inst]) $inst
}
foreach {key side} $macro_facing {
  if {![info exists macro($key)]} {
    fail "no macro in wrapper $key"
  }
  set orient($key) [orientation_for [$macro($key) getMaster] $side]
  set master [$macro($key) getMaster]
  if {$orient($key) in {R90 R270}} {
    set width($key) [$master getHeight]
    set height($key) [$master getWidth]
  } else {
    set width($key) [$master getWidth]
    set height($key) [$master getHeight]
  }
}

# macro places
proc snap {value grid} {
  return [expr {int(floor($value / double($grid))) * $grid}]
}

proc place_sram {key x y} {
  set x [snap $x [expr {round($::track_pitch_x * $::dbu)}]]
  set y [snap $y 5]
  place_inst -name [$::macro($key) getName] -location [list [um $x] [um $y]] \
    -orientation $::orient($key) -status FIRM
  set ::origin($key) [list $x $y]
  puts [format "%-13s %-5s at %9.3f %9.3f" $key $::orient($key) [um $x] [um $y]]
}

set west [expr {$core_x + round($west_offset * $dbu)}]
set north [expr {$core_y + $core_h}]
set east [expr {$core_x + $core_w}]
set channel [expr {round($sum_channel * $dbu)}]

# sum pairs in the west, each pair around its channel
place_sram sums_i1 $west [expr {$north - $height(sums_i1)}]
place_sram sums_q1 $west [expr {$north - $height(sums_i1) - $channel - $height(sums_q1)}]
place_sram sums_i2 $west $core_y
place_sram sums_q2 $west [expr {$core_y + $height(sums_i2) + $channel}]

# unwrap_state stands upright in the north-east, frame_buffer in the south-east
place_sram unwrap_state [expr {$east - $width(unwrap_state)}] [expr {$north - $height(unwrap_state)}]
place_sram frame_buffer [expr {$east - $width(frame_buffer)}] $core_y

# cal_curve centred between the north pair and unwrap_state
set sums_east [expr {$west + $width(sums_i1)}]
set free [expr {$east - $width(unwrap_state) - $sums_east - $width(cal_curve)}]
if {$free < 4 * $macro_halo * $dbu} {
  fail "the core is too narrow for the north row"
}
place_sram cal_curve [expr {$sums_east + $free / 2}] [expr {$north - $height(cal_curve)}]

# cal_carrier next to the south pair, leaving the ring and test pins a gap before frame_buffer
set carrier_x [expr {$sums_east + round($carrier_gap * $dbu)}]
if {$carrier_x + $width(cal_carrier) + 4 * $macro_halo * $dbu > $east - $width(frame_buffer)} {
  fail "no room for cal_carrier"
}
place_sram cal_carrier $carrier_x $core_y

# keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
proc ports_like {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
  }
  return [lsort -unique $found]
}

set halo [expr {round($macro_halo * $dbu)}]
set band_low [expr {[lindex $origin(sums_q2) 1] + $height(sums_q2)}]
set band_high [lindex $origin(sums_q1) 1]
set strobe_low [expr {$sums_east + $halo}]
set strobe_high [expr {[lindex $origin(cal_curve) 0] - $halo}]
set frame_low [expr {$core_y + $height(frame_buffer) + $halo}]
set frame_high [expr {[lindex $origin(unwrap_state) 1] - $halo}]
set ring_low [expr {[lindex $origin(cal_carrier) 0] + $width(cal_carrier) + $halo}]
set ring_high [expr {[lindex $origin(frame_buffer) 0] - $halo}]

set region(west) "left:[um $band_low]-[um $band_high]"
set region(north) "top:[um $strobe_low]-[um $strobe_high]"
set region(east) "right:[um $frame_low]-[um $frame_high]"
set region(south) "bottom:[um $ring_low]-[um $ring_high]"

# the signal pins of a layout in DEF, each as {name layer x y width height} in um, x y its centre
proc def_pins {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> section]} {
    fail "$file has no PINS section"
  }
  set entries {}
  foreach line [split $section \n] {
    if {[string match "    - *" $line]} {
      lappend entries [string range $line 6 end]
    } elseif {[llength $entries] > 0} {
      lset entries end "[lindex $entries end] [string trim $line]"
    }
  }
  set pins {}
  foreach entry $entries {
    if {[string match "*USE POWER*" $entry] || [string match "*USE GROUND*" $entry]} {
      continue
    }
    if {![regexp {^\s*(\S+) .*\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)\s+\+ PLACED \( (-?[0-9]+) (-?[0-9]+) \) N ;} \
          $entry -> name layer x1 y1 x2 y2 px py]} {
      fail "$file: a pin that is not one shape placed N: [string range $entry 0 80]"
    }
    lappend pins [list $name $layer [um [expr {$px + ($x1 + $x2) / 2.0}]] [um [expr {$py + ($y1 + $y2) / 2.0}]] \
      [um [expr {$x2 - $x1}]] [um [expr {$y2 - $y1}]]]
  }
  return $pins
}

if {[info exists ::env(PIN_DEF)] && $::env(PIN_DEF) ne ""} {
  # a level that takes another's socket places each pin where that layout has it
  set count 0
  foreach pin [def_pins $::env(PIN_DEF)] {
    lassign $pin name layer x y pin_width pin_height
    if {[$block findBTerm $name] eq "NULL"} {
      fail "$::env(PIN_DEF) has a pin $name that this design lacks"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $pin_width $pin_height] -placed_status
    incr count
  }
  puts "$count pins placed as in $::env(PIN_DEF)"
} else {
  foreach {side patterns} $pin_sides {
    set names [ports_like $patterns]
    puts "$side pins ([llength $names]) in $region($side)"
    set_io_pin_constraint -pin_names $names -region $region($side)
  }
  place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v -min_distance $pin_spacing
}

save_stage 1_floorplan
