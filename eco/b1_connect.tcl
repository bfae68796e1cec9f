source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] spares.tcl]

# B's routed design at the slow corner, scan_en left free so that its tree has transitions
set ::corners slow
read_physical
read_timing
read_def $::env(B1_START_DEF)
set_layer_values
set ::clock_tree_built 1
read_constraints $::env(B1_SDC_SHIFT)
unset_case_analysis [get_ports $scan_enable]
extract_parasitics -ext_model_file $extraction_rules -for_timing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set name [clean_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    set slew [get_property [get_pins $name] slew_max]
    if {[is_time $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# an input of a spare must sit on a tie net, and its output on no net
proc free_input {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
    fail "[$inst getName]/$pin is not tied low"
  }
  return $iterm
}

proc free_output {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    fail "[$inst getName]/$pin is already used"
  }
  return $iterm
}

# nets of the scan_en tree in true polarity, through buffers and inverter pairs
set tree {}
set queue [list [list [[$block findBTerm $scan_enable] getNet] 0]]
while {[llength $queue]} {
  lassign [lindex $queue 0] net inverted
  set queue [lrange $queue 1 end]
  if {!$inverted} {
    lappend tree $net
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
      continue
    }
    set out [[$iterm getInst] findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
    if {[$out getNet] ne "NULL"} {
      lappend queue [list [$out getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]]
    }
  }
}
puts "scan_en tree: [llength $tree] nets"

# the nearest point of a net's wires on the tap layers to a point, as {distance layer x y}
proc nearest_wire {net x y} {
  set best {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if {$layer ni $::b1_tap_layers} {
      continue
    }
    set half [expr {[[$shape getTechLayer] getWidth] / 2}]
    set x0 [expr {[$shape xMin] + $half}]
    set x1 [expr {[$shape xMax] - $half}]
    set y0 [expr {[$shape yMin] + $half}]
    set y1 [expr {[$shape yMax] - $half}]
    if {$x0 > $x1 || $y0 > $y1} {
      continue
    }
    set px [expr {min(max($x, $x0), $x1)}]
    set py [expr {min(max($y, $y0), $y1)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $layer $px $py]
    }
  }
  return $best
}

# a tapped net keeps every wire and the router only adds its branch, which it can do where
# the net stays below Via3
proc low_wires {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set name [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
      if {![regexp {^Via[12]_} $name]} {
        return 0
      }
    } elseif {[[$shape getTechLayer] getName] ni {Metal1 Metal2 Metal3}} {
      return 0
    }
  }
  return 1
}

# pins, clusters and taps
set plan {}
set tapped {}
set tap_report {}
set changed {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [sram_instances]] {
  set key [macro_key $inst]
  set pins {}
  foreach pin {A_MEN B_MEN} {
    if {[$inst findITerm $pin] ne "NULL"} {
      lappend pins $pin
    }
  }

  # the cluster's first inverter takes scan_en, the nearest tree net with a free load and slew room
  set inverter [cell spare_${key}_inverter_0]
  set inverter_in [free_input $inverter A]
  lassign [pin_centre $inverter_in] ix iy
  set best {}
  foreach net $tree {
    if {[lsearch -exact $tapped [$net getName]] >= 0} {
      continue
    }
    set fanout [loads $net]
    if {$fanout >= $b1_tap_fanout} {
      continue
    }
    if {![low_wires $net]} {
      continue
    }
    set near [nearest_wire $net $ix $iy]
    if {$near eq "" || [lindex $near 0] > $b1_tap_reach * $dbu} {
      continue
    }
    set slew [worst_slew $net]
    if {$slew > $b1_tap_slew} {
      continue
    }
    if {$best eq "" || [lindex $near 0] < [lindex $best 1]} {
      set best [list $net [lindex $near 0] [lrange $near 1 end] $fanout $slew]
    }
  }
  if {$best eq ""} {
    fail "no scan_en net with a free load within $b1_tap_reach um of $key"
  }
  lassign $best tap distance point fanout slew
  lappend tapped [$tap getName]
  lappend tap_report [format "%-14s %-28s %4d  %8.2f  %6.3f" $key [$tap getName] $fanout [um $distance] $slew]

  # the cluster's cells, checked free before anything is rewired
  set gates {}
  foreach pin $pins {
    if {$pin eq "A_MEN"} {
      lappend gates $pin [list and2 [cell spare_${key}_and2_0]]
    } else {
      lappend gates $pin [list nand2 [cell spare_${key}_nand2_0] [cell spare_${key}_inverter_1]]
    }
  }
  free_output $inverter Y
  dict for {pin gate} $gates {
    set first [lindex $gate 1]
    free_input $first A
    free_input $first B
    free_output $first [expr {[lindex $gate 0] eq "and2" ? "X" : "Y"}]
    if {[lindex $gate 0] eq "nand2"} {
      free_input [lindex $gate 2] A
      free_output [lindex $gate 2] Y
    }
  }

  # scan_en inverted once a cluster
  set tie_nets [list [[$inverter_in getNet] getName]]
  $inverter_in disconnect
  $inverter_in connect $tap
  set inverse [odb::dbNet_create $block b1_${key}_scan_en_n]
  [$inverter findITerm Y] connect $inverse
  lappend changed [$inverse getName] new
  lappend changed [$tap getName] tap
  lappend plan [list tap [$tap getName] [$inverter getName] A {*}$point]
  lappend plan [list use [$inverter getName]]

  # each enable cut at its pin and gated
  dict for {pin gate} $gates {
    set men [$inst findITerm $pin]
    set enable [$men getNet]
    set box [$men getBBox]
    lappend plan [list cut [$enable getName] [[$men getInst] getName] $pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $men disconnect
    lassign $gate kind first second
    foreach input {A B} {
      set iterm [$first findITerm $input]
      lappend tie_nets [[$iterm getNet] getName]
      $iterm disconnect
    }
    [$first findITerm A] connect $enable
    [$first findITerm B] connect $inverse
    set gated [odb::dbNet_create $block b1_${key}_[string tolower $pin]]
    lappend changed [$enable getName] cut [$gated getName] new
    if {$kind eq "and2"} {
      [$first findITerm X] connect $gated
    } else {
      set inverted [odb::dbNet_create $block b1_${key}_[string tolower $pin]_n]
      [$first findITerm Y] connect $inverted
      set second_in [$second findITerm A]
      lappend tie_nets [[$second_in getNet] getName]
      $second_in disconnect
      $second_in connect $inverted
      [$second findITerm Y] connect $gated
      lappend changed [$inverted getName] new
    }
    $men connect $gated
    lappend plan [list gate [$enable getName] [$first getName] A]
    lappend plan [list use [$first getName]]
    if {$kind eq "nand2"} {
      lappend plan [list use [$second getName]]
    }
  }
  foreach net [lsort -unique $tie_nets] {
    lappend changed $net tie
  }
}

# the ring node's change, from the spares of the free cluster nearest its core reset synchronizer
source [file join [file dirname [info script]] ring_connect.tcl]

write_plan $::env(B1_PLAN) $plan $changed

set file [open $::env(B1_TAP_REPORT) w]
puts $file "scan_en taps before the change, slow corner, router's extraction, transition in ns"
puts $file [format "%-14s %-28s %4s  %8s  %6s" cluster net loads "wire um" slew]
foreach line $tap_report {
  puts $file $line
}
close $file
puts [join $tap_report \n]

write_def $::env(B1_CONNECT_DEF)
puts "B1 CONNECT DONE"
