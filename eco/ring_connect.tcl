# the ring node's core reset view on a routed design: every functional load of core_up moves to
# core_up | (br_req && ack_low == 3), built from the spares of the nearest free cluster;
# the changed nets go to the plan as nets to route again whole, and the spares as used
if {![info exists plan]} {
  set plan {}
}
if {![info exists changed]} {
  set changed {}
}
set block [ord::get_db_block]
source [file join [file dirname [info script]] spares.tcl]

proc register_q {name} {
  set prefix "$name\$_"
  foreach inst [$::block getInsts] {
    if {[string equal -length [string length $prefix] $prefix [clean_name [$inst getName]]]} {
      return [[$inst findITerm Q] getNet]
    }
  }
  fail "no register $name"
}

proc spare_free {inst inputs output} {
  foreach pin $inputs {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
      return 0
    }
  }
  return [expr {[[$inst findITerm $output] getNet] eq "NULL"}]
}

set core_up [register_q u_ring.u_core_sync.q]
set request [register_q u_ring.br_req]
set ack_low_0 [register_q {u_ring.ack_low[0]}]
set ack_low_1 [register_q {u_ring.ack_low[1]}]
lassign [pin_centre [net_driver $core_up]] sync_x sync_y

# each net that gains a load stays within the library's fan-out of 8
foreach net [list $request $ack_low_0 $ack_low_1] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads >= $b1_tap_fanout} {
    fail "[$net getName] has $loads loads, and the ring node's change would add one"
  }
}

# kind, input pins and output pin of each spare that the change takes
set ring_gates {and2_0 {A B} X aoi21_0 {A1 A2 B1} Y inverter_0 {A} Y}
set ring_cluster ""
set nearest {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_aoi21_0$} [$inst getName] -> key]} {
    lassign [pin_centre [$inst findITerm Y]] x y
    lappend nearest [list [expr {abs($x - $sync_x) + abs($y - $sync_y)}] $key]
  }
}
foreach candidate [lsort -integer -index 0 $nearest] {
  set key [lindex $candidate 1]
  set free 1
  foreach {kind inputs output} $ring_gates {
    if {![spare_free [cell spare_${key}_$kind] $inputs $output]} {
      set free 0
    }
  }
  if {$free} {
    set ring_cluster $key
    puts [format "ring node: spares of cluster %s, %.3f um from the core reset synchronizer" $key [expr {[lindex $candidate 0] / double([$block getDbUnitsPerMicron])}]]
    break
  }
}
if {$ring_cluster eq ""} {
  fail "no cluster with a free and2, a21oi and inverter for the ring node"
}

set ring_loads {}
foreach iterm [$core_up getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
    lappend ring_loads $iterm
  }
}
if {![llength $ring_loads]} {
  fail "core_up drives no functional load"
}

# usage: ring_gate kind {input_net ...} output_name
proc ring_gate {kind inputs output_name} {
  upvar tie_nets tie_nets changed changed plan plan
  set inst [cell spare_${::ring_cluster}_$kind]
  foreach {gate pins output_pin} $::ring_gates {
    if {$gate eq $kind} {
      break
    }
  }
  foreach pin $pins net $inputs {
    set iterm [$inst findITerm $pin]
    lappend tie_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $net
    lappend changed [$net getName] new
  }
  set output [odb::dbNet_create $::block $output_name]
  [$inst findITerm $output_pin] connect $output
  lappend changed $output_name new
  lappend plan [list use [$inst getName]]
  return $output
}

set tie_nets {}
set bridge_free [ring_gate and2_0 [list $ack_low_1 $ack_low_0] b1_ring_bridge_free]
set core_down [ring_gate aoi21_0 [list $request $bridge_free $core_up] b1_ring_core_down]
set core_ready [ring_gate inverter_0 [list $core_down] b1_ring_core_ready]
foreach iterm $ring_loads {
  $iterm disconnect
  $iterm connect $core_ready
}
foreach net [lsort -unique $tie_nets] {
  lappend changed $net tie
}
puts "ring node: [llength $ring_loads] loads of [$core_up getName] moved to [$core_ready getName]"
