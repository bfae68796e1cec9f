source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_physical
read_def $::env(B1_SCRATCH_DEF)
set block [ord::get_db_block]

# the plan: kind of each changed net, and the pin that each kept wire must reach
set kinds [dict create]
set targets [dict create]
set file [open $::env(B1_PLAN)]
foreach line [split [read $file] \n] {
  switch [lindex $line 0] {
    net { dict set kinds [lindex $line 1] [lindex $line 2] }
    tap - gate { dict set targets [lindex $line 1] [list [lindex $line 2] [lindex $line 3]] }
  }
}
close $file

# a net's wires turned into fixed shapes of its own, which the router neither moves nor rips up;
# with bare_pins, a via onto a cell pin keeps only its cut and upper metal, because the pin
# itself is taken off the net for the session and a via bottom on it would read as a short
proc hold_wires {net {bare_pins 0}} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set count 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      if {$bare_pins && [[$via getBottomLayer] getName] eq "Metal1"} {
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getName] ne "Metal1"} {
            odb::dbSBox_create $swire $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] NONE
          }
        }
      } else {
        odb::dbSBox_create $swire $via $x $y NONE
      }
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $kinds [$net getName]]} {
    continue
  }
  incr held_shapes [hold_wires $net]
  $net setSpecial
  incr held_nets
}
puts "held: $held_nets nets, $held_shapes shapes"

# a tapped scan_en net keeps its wires, and the router adds the branch to the new pin; a cut
# enable reaches Metal4 at times, which the router would draw again on the low layers, so its
# kept wires are held fixed and the router starts from a port at the cut end, with the driver
# taken off the net for the session
set file [open $::env(B1_ANCHORS)]
set anchors [split [string trim [read $file]] \n]
close $file
foreach anchor $anchors {
  lassign $anchor name layer_name x y
  if {[dict get $kinds $name] ne "cut"} {
    continue
  }
  set net [$block findNet $name]
  hold_wires $net 1
  lassign [dict get $targets $name] inst_name pin
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] ne $inst_name || [[$iterm getMTerm] getName] ne $pin} {
      $iterm disconnect
    }
  }
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set bterm [odb::dbBTerm_create $net b1_end_$name]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  $bpin setPlacementStatus FIRM
}

# only the changed nets are left to route, on the layers that B1 may change, or on every signal
# layer for a derived level, which has no frozen masks
set route_layers $b1_route_layers
if {[info exists ::env(RING_ANY_LAYER)]} {
  set route_layers [join $signal_layers -]
}
set_routing_layers -signal $route_layers
global_route -verbose
detailed_route -bottom_routing_layer Metal1 -top_routing_layer [lindex [split $route_layers -] 1] \
  -droute_end_iter 30 -output_drc $::env(FLOW_RESULTS)/b1_route_drc.rpt -verbose 1

# the fixed shapes served the router only, and a DEF can't carry some of them as special wires
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $::env(B1_ROUTED_DEF)
puts "B1 ROUTE DONE"
