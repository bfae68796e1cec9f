source [file normalize [file join [file dirname [info script]] .. flow setup.tcl]]
set report $::env(ENABLE_REPORT)
file delete $report

# one corner a session, both modes in it, each with a scene of its own; the first set_mode renames
# the default mode, so func keeps the corner's scene
set corner $::env(ENABLE_CORNER)
read_corner $corner
read_def $::env(ENABLE_DEF)
set_layer_values
set ::clock_tree_built 1
set_mode func
read_constraints $::env(ENABLE_SDC_FUNC)
set scene(func) $corner
set_mode shift
define_scene shift -mode shift -liberty [lmap library [get_libs *] {get_name $library}]
read_constraints $::env(ENABLE_SDC_SHIFT)
set scene(shift) shift

set parasitics $::env(ENABLE_PARASITICS)
if {$parasitics eq "extracted"} {
  extract_parasitics -ext_model_file $extraction_rules -for_timing
} else {
  read_spef $parasitics/$::lib_corner($corner).spef
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach $::env(ENABLE_REACH)
set fanout_limit $::env(ENABLE_FANOUT_LIMIT)
set errors {}

# a scene that missed the parasitics would time bare pins
foreach mode {func shift} {
  with_output_to_variable text [list report_net -scene $scene($mode) $::scan_enable]
  if {![regexp {Wire capacitance: ([0-9.eE+-]+)} $text -> wire] || $wire <= 0} {
    error_line "the $mode scene has no wire capacitance on $::scan_enable"
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc box_distance {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {hypot(max($x0 - $x, 0.0, $x - $x1), max($y0 - $y, 0.0, $y - $y1))}]
}

# the wire of a net as {layer box} pairs, a via under its cut layer
proc route_shapes {net} {
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
          set layer [$box getTechLayer]
        }
      }
    } else {
      set layer [$shape getTechLayer]
    }
    lappend found [list $layer [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]]
  }
  return $found
}

proc route_layers {shapes} {
  set layers {}
  foreach item $shapes {
    set layer [lindex $item 0]
    dict set layers [$layer getNumber] [$layer getName]
  }
  return [lmap number [lsort -integer [dict keys $layers]] {dict get $layers $number}]
}

# worst slack of the mode's checks at a pin, from the timer's endpoint report
proc pin_slack {pin mode delay {from {}}} {
  set start [expr {$from eq "" ? {} : [list -from [get_ports $from]]}]
  with_output_to_variable text [list report_checks {*}$start -to [get_pins $pin] -path_delay $delay \
    -scenes $::scene($mode) -format end -digits 4 -no_line_splits]
  set worst ""
  foreach {line slack} [regexp -all -inline -line {^\S+ \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return "-"
  }
  return [format %.3f $worst]
}

# worst transition at a net's loads in shift
proc worst_transition {loads} {
  set worst 0.0
  foreach iterm $loads {
    set pin [clean_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    with_output_to_variable text [list report_slews -scenes $::scene(shift) -digits 4 [get_pins $pin]]
    if {![regexp {\^ \S+:(\S+) v \S+:(\S+)} $text -> rise fall]} {
      return 0.0
    }
    set worst [expr {max($worst, $rise, $fall)}]
  }
  return $worst
}

# the twelve enables, their nets, drivers, routes and slacks
set enable_pins {
  sums_i1.u_macro/A_MEN sums_i1.u_macro/B_MEN sums_q1.u_macro/A_MEN sums_q1.u_macro/B_MEN
  sums_i2.u_macro/A_MEN sums_i2.u_macro/B_MEN sums_q2.u_macro/A_MEN sums_q2.u_macro/B_MEN
  cal_carrier.u_macro/A_MEN cal_curve.u_macro/A_MEN unwrap_state.u_macro/A_MEN frame_buffer.u_macro/A_MEN
}
set pin_rows {}
set macros {}
foreach pin $enable_pins {
  lassign [split $pin /] name port
  set inst [$block findInst $name]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $port]}]
  if {$iterm eq "NULL"} {
    error_line "$pin is not in the layout"
    continue
  }
  if {$inst ni $macros} {
    lappend macros $inst
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error_line "$pin is on no net"
    continue
  }
  set driver NULL
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq "NULL"} {
    error_line "[$net getName] at $pin has no driver"
    set driven "-"
    set master "-"
  } else {
    set driven [clean_name [[$driver getInst] getName]]/[[$driver getMTerm] getName]
    set master [[[$driver getInst] getMaster] getName]
  }
  set layers [route_layers [route_shapes $net]]
  if {[llength $layers] == 0} {
    error_line "[$net getName] at $pin has no route"
  }
  set slacks [list [pin_slack $pin func max] [pin_slack $pin func min] [pin_slack $pin shift max] [pin_slack $pin shift min]]
  foreach slack [lrange $slacks 0 1] delay {setup hold} {
    if {$slack eq "-"} {
      error_line "$pin has no $delay check in func"
    }
  }
  lappend pin_rows [list $pin [clean_name [$net getName]] [llength [$net getITerms]] $driven $master [join $layers] \
    {*}$slacks]
}

# the spare cluster at each macro's pin edge
set spare_kinds [concat [lmap {kind master count} $spare_cells {set kind}] tie_lo tie_hi]
set spares {}
foreach inst [$block getInsts] {
  if {[regexp "^spare_(.+)_([join $spare_kinds |])_\\d+\$" [$inst getName] -> key kind]} {
    dict lappend spares $key [list $inst $kind]
  }
}
set cluster_rows {}
foreach macro $macros {
  set key [macro_key $macro]
  if {![dict exists $spares $key]} {
    error_line "no spare cluster for $key"
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set counts {}
  set used {}
  foreach item [dict get $spares $key] {
    lassign $item inst kind
    lassign [box_of $inst] x0 y0 x1 y1
    set sum_x [expr {$sum_x + ($x0 + $x1) / 2}]
    set sum_y [expr {$sum_y + ($y0 + $y1) / 2}]
    dict incr counts $kind
    # a spare is in use once an input leaves the cluster's ties
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {[$iterm getNet] eq "NULL" || ![string match spare_${key}_* [[$iterm getNet] getName]]} {
        lappend used [$inst getName]
        break
      }
    }
  }
  set kinds [join [lmap kind $spare_kinds {expr {[dict exists $counts $kind] ? "$kind [dict get $counts $kind]" : "$kind 0"}}]]
  set count [llength [dict get $spares $key]]
  set centre($key) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  lappend cluster_rows [list $key $count {*}$centre($key) [expr {[llength $used] ? [join $used ,] : "none"}] $kinds]
}

# the scan_en tree, through buffers and inverters, with the polarity of each net
set port [$block findBTerm $::scan_enable]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "no $::scan_enable net"
}
set tree {}
set sinks 0
set front [list [list [$port getNet] 0]]
while {[llength $front] > 0} {
  set next {}
  foreach item $front {
    lassign $item net inverted
    if {[dict exists $tree [$net getName]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lappend loads $iterm
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
        incr sinks
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [list [$output getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]]
        }
      }
    }
    dict set tree [$net getName] [list $net $inverted $loads]
  }
  set front $next
}
set largest [tcl::mathfunc::max {*}[lmap {name item} $tree {llength [lindex $item 2]}]]

# nets within reach of each cluster centre, by their wire or a load
set near {}
dict for {name item} $tree {
  lassign $item net inverted loads
  set boxes [lmap shape [route_shapes $net] {lindex $shape 1}]
  foreach iterm $loads {
    lappend boxes [box_of $iterm]
  }
  if {[llength $boxes] == 0} {
    continue
  }
  foreach key [array names centre] {
    set distance [tcl::mathfunc::min {*}[lmap box $boxes {box_distance {*}$centre($key) $box}]]
    if {$distance <= $reach} {
      dict lappend near $key [list $distance $name]
    }
  }
}

# transitions with scan_en free in shift, because its constant stops the timer's slews at the first buffer
set_mode shift
unset_case_analysis [get_ports $::scan_enable]

# an enable that scan_en holds low in shift has no check there with the constant, so the path from
# scan_en is timed with it free, on the tester's budget of the other core inputs; every pin needs
# one or the other
set_input_delay {*}$::core -max $::tester_delay [get_ports $::scan_enable]
set_input_delay {*}$::core -min 0.0 [get_ports $::scan_enable]
set rows {}
foreach row $pin_rows {
  set pin [lindex $row 0]
  set from_scan [list [pin_slack $pin shift max $::scan_enable] [pin_slack $pin shift min $::scan_enable]]
  foreach slack [lrange $row 8 9] scan_slack $from_scan delay {setup hold} {
    if {$slack eq "-" && $scan_slack eq "-"} {
      error_line "$pin has no $delay check in shift, from its enable or from $::scan_enable"
    }
  }
  lappend rows [concat $row $from_scan]
}
set pin_rows $rows
set near_rows {}
foreach macro $macros {
  set key [macro_key $macro]
  if {![dict exists $near $key]} {
    lappend near_rows [list $key none - - - -]
    continue
  }
  foreach item [lsort -real -index 0 [dict get $near $key]] {
    lassign $item distance name
    lassign [dict get $tree $name] net inverted loads
    set transition [worst_transition $loads]
    if {$transition <= 0} {
      error_line "no transition on [clean_name $name] in shift"
    }
    lappend near_rows [list $key [clean_name $name] [expr {$inverted ? "inverted" : "true"}] \
      [llength $loads]/$fanout_limit [format %.3f $transition] [format %.1f $distance]]
  }
}

set lines {}
lappend lines "enable pins of $::env(ENABLE_DEF)"
lappend lines "corner $corner, [expr {$parasitics eq "extracted" ? "extracted parasitics" : "parasitics of $parasitics"}],\
  slacks and transitions in ns, distances in um; the scan columns time the path from $::scan_enable in shift\
  with it free, and a dash is a check that the mode has not"
lappend lines ""
set format "%-26s %-12s %4s  %-18s %-22s %-44s %11s %11s %11s %11s %11s %11s"
lappend lines [format $format pin net pins driver master layers "setup func" "hold func" "setup shift" "hold shift" \
  "setup scan" "hold scan"]
foreach row $pin_rows {
  lappend lines [format $format {*}$row]
}
lappend lines ""
set format "%-14s %5s %10s %10s  %-10s %s"
lappend lines [format $format cluster cells "centre x" "centre y" "in use" kinds]
foreach row $cluster_rows {
  lassign $row key count x y used kinds
  lappend lines [format $format $key $count [format %.1f $x] [format %.1f $y] $used $kinds]
}
lappend lines ""
lappend lines [format "%s tree: %d nets, %d sinks, largest fan-out %d of %d" $::scan_enable \
  [dict size $tree] $sinks $largest $fanout_limit]
lappend lines [format "nets within %.1f um of a cluster centre, transitions in shift with %s free" $reach $::scan_enable]
set format "%-14s %-24s %-9s %6s %11s %9s"
lappend lines [format $format cluster net polarity loads transition distance]
foreach row $near_rows {
  lappend lines [format $format {*}$row]
}

set file [open $report w]
puts $file [join $lines \n]
foreach message $errors {
  puts $file "error: $message"
}
close $file
puts [join $lines \n]
if {[llength $errors] > 0} {
  puts "ENABLE PINS FAIL: [llength $errors] errors"
  exit 1
}
puts "ENABLE PINS DONE"
