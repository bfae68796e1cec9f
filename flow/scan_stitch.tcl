source [file join [file dirname [info script]] setup.tcl]

load_stage 4_spares

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_names [dict values $scan_flops]

proc is_first_stage {inst} {
  set name [clean_name [$inst getName]]
  foreach pattern $::sync_first_stage {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_names} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  switch $root {
    clk_core { lappend core_flops $entry }
    clk_ring { lappend ring_flops $entry }
    default { fail "no clock port found for [clean_name [$inst getName]] ($root)" }
  }
}
puts "scan flops: [llength $core_flops] on clk_core, [llength $ring_flops] on clk_ring"

# serpentine through bands of the group, from the south
proc order_group {flops} {
  set band [expr {round($::scan_band * $::dbu)}]
  set keyed {}
  foreach entry $flops {
    lassign $entry inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  # a synchronizer's first stage never closes a chain
  set last [expr {[llength $ordered] - 1}]
  while {$last > 0 && [is_first_stage [lindex $ordered $last]]} {
    set ordered [lreplace $ordered $last-1 $last [lindex $ordered $last] [lindex $ordered $last-1]]
    incr last -1
  }
  if {[is_first_stage [lindex $ordered end]]} {
    fail "chain of synchronizer stages only"
  }
  return $ordered
}

# clk_core flops in a grid of columns and rows, one chain a cell
proc split_sorted {flops parts index} {
  set sorted [lsort -integer -index $index $flops]
  set count [llength $sorted]
  set groups {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set next [expr {($part + 1) * $count / $parts}]
    lappend groups [lrange $sorted $first [expr {$next - 1}]]
  }
  return $groups
}

set columns [expr {$scan_chains_core / 2}]
set chains {}
foreach column [split_sorted $core_flops $columns 1] {
  foreach group [split_sorted $column 2 2] {
    lappend chains [order_group $group]
  }
}
lappend chains [order_group $ring_flops]

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_q_[incr ::new_nets]"]
    $q connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# the output port leaves its tie cell for the chain's last flop
proc drive_port {name net} {
  set bterm [$::block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      set loads 0
      set ties {}
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend ties [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach tie $ties {
          if {[string match *tie* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
          }
        }
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}

set new_nets 0
set index 0
foreach chain $chains {
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} {
      fail "[clean_name [$inst getName]] is already stitched"
    }
    $scd connect $previous
    set previous [output_net $inst]
  }
  drive_port "scan_out\[$index\]" $previous
  puts [format "chain %d: %5d flops, first %s, last %s" $index [llength $chain] \
    [clean_name [[lindex $chain 0] getName]] [clean_name [[lindex $chain end] getName]]]
  incr index
}

save_stage 5_stitch

# the scan netlist for the equivalence check
write_verilog $results/frdemod_stitched.v
