proc fail {message} {
  puts "WORKLOAD POWER FAIL: $message"
  exit 1
}

source [file join [file dirname [info script]] power_common.tcl]
require_inputs {POWER_OUT POWER_RUN POWER_WINDOW POWER_LIBS POWER_DB POWER_SPEF POWER_SDC POWER_VCD POWER_SCOPE
                POWER_ACCESSES POWER_ACCESS_PJ POWER_PERIOD} \
  [list {*}$::env(POWER_LIBS) $::env(POWER_DB) $::env(POWER_SPEF) $::env(POWER_SDC) $::env(POWER_VCD) $::env(POWER_ACCESSES)]
set out $::env(POWER_OUT)
set run $::env(POWER_RUN)
set window $::env(POWER_WINDOW)
file mkdir $out

# typical corner, functional constraints
read_layout $::env(POWER_LIBS) $::env(POWER_DB) $::env(POWER_SDC) $::env(POWER_SPEF)
set block [ord::get_db_block]
read_activity $::env(POWER_VCD) $::env(POWER_SCOPE)

# a dump window read with the wrong duration shows in the clock's own toggle rate
set period $::env(POWER_PERIOD)
set clock_activity [get_property [get_ports clk_core] activity]
set toggles_per_cycle [expr {[lindex $clock_activity 0] * $period * 1e-9}]
puts [format "clk_core: %.4f toggles a cycle, duty %.4f" $toggles_per_cycle [lindex $clock_activity 1]]
if {abs($toggles_per_cycle - 2.0) > 0.01} {
  fail "clk_core toggles [format %.4f $toggles_per_cycle] times a cycle of $period ns, not 2"
}

array set watts [power_groups]

set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ {}} [$inst getName]] 1
  }
}
set registers [dict create]
foreach cell [all_registers -cells] {
  if {![dict exists $macros [get_full_name $cell]]} {
    dict set registers [get_full_name $cell] 1
  }
}

set clock_cells [clock_network $block $registers]

# the unit of an instance is its name's first level; repair buffers take the unit of the cell that drives them
proc name_unit {name} {
  if {[regexp {^(gen_lane\[\d+\]\.[^.]+)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^([^.]+)\.} $name -> unit]} {
    return $unit
  }
  switch -regexp -- $name {
    {^clk} {return "clock tree"}
    {^hold} {return "hold cells"}
    {^spare_} {return spares}
    {^(rebuffer|fanout|load_slew|remap)} {return repair}
  }
  return top
}

proc driver_unit {inst depth} {
  set name [string map {\\ {}} [$inst getName]]
  set unit [name_unit $name]
  if {$unit ne "repair"} {
    return $unit
  }
  if {$depth > 50} {
    return top
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          return [driver_unit [$driver getInst] [expr {$depth + 1}]]
        }
      }
      return top
    }
  }
  return top
}

# instances by unit and group
set instances [open $out/instances.tsv w]
puts $instances "instance\tcell\tunit\tgroup\tinternal_w\tswitching_w\tleakage_w\tpower_w"
set groups {registers clock combinational macros}
set units [dict create]
set repaired 0
set skipped 0
foreach group $groups {
  set group_w($group) 0.0
  set group_n($group) 0
}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  set has_output 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set has_output 1
      break
    }
  }
  if {!$has_output && ![dict exists $macros $name]} {
    incr skipped
    continue
  }
  if {[dict exists $macros $name]} {
    set group macros
  } elseif {[dict exists $clock_cells $name]} {
    set group clock
  } elseif {[dict exists $registers $name]} {
    set group registers
  } else {
    set group combinational
  }
  set unit [name_unit $name]
  if {$unit eq "repair"} {
    set unit [driver_unit $inst 0]
    incr repaired
  }
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    fail "no cell $name in the timing graph"
  }
  lassign [sta::instance_power $cell [sta::cmd_scene]] internal_w switching_w leakage_w inst_w
  set power($name) $inst_w
  set unit_of($name) $unit
  dict incr units $unit 0
  if {![info exists unit_w($unit,$group)]} {
    set unit_w($unit,$group) 0.0
    set unit_n($unit,$group) 0
  }
  set unit_w($unit,$group) [expr {$unit_w($unit,$group) + $inst_w}]
  incr unit_n($unit,$group)
  set group_w($group) [expr {$group_w($group) + $inst_w}]
  incr group_n($group)
  puts $instances [join [list $name $master $unit $group $internal_w $switching_w $leakage_w $inst_w] \t]
}
close $instances
puts "instances: $skipped without outputs left out, $repaired repair buffers given to the unit that drives them"

# the groups must add up to the power tool's own
foreach {group tool} {registers Sequential clock Clock combinational Combinational macros Macro} {
  set difference [expr {abs($group_w($group) - $watts($tool))}]
  puts [format "group %-14s %.6f mW by instance, %.6f mW reported" $group [expr {1e3 * $group_w($group)}] [expr {1e3 * $watts($tool)}]]
  if {$difference > 1e-3 * $watts(Total)} {
    fail "the $group group sums to [format %.4f [expr {1e3 * $group_w($group)}]] mW, the power tool reports [format %.4f [expr {1e3 * $watts($tool)}]] mW"
  }
}

# the gate or clock port behind a clock pin, through clock buffers and inverters
proc clock_root {net} {
  if {[info exists ::root_of($net)]} {
    return $::root_of($net)
  }
  set root "no driver"
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root "port [$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      set root "gate $name"
    } elseif {[dict exists $::clock_cells $name]} {
      set root "no input"
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set root [clock_root [$input getNet]]
          break
        }
      }
    } else {
      set root "logic $name"
    }
  }
  set ::root_of($net) $root
  return $root
}

# registers, with the clock gate or port behind each and the net that its Q or Q_N drives
set file [open $out/registers.tsv w]
puts $file "register\tcell\tunit\tclock\toutput\tnet\tpower_w"
set gated_units [dict create]
foreach name [lsort [dict keys $registers]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name in the database"
  }
  set clock_net ""
  set output ""
  set output_net ""
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "CLK" && [$iterm getNet] ne "NULL"} {
      set clock_net [$iterm getNet]
    }
    if {$pin eq "Q" && [$iterm getNet] ne "NULL"} {
      set output Q
      set output_net [[$iterm getNet] getName]
    } elseif {$pin eq "Q_N" && $output eq "" && [$iterm getNet] ne "NULL"} {
      set output Q_N
      set output_net [[$iterm getNet] getName]
    }
  }
  if {$clock_net eq ""} {
    fail "register $name has no clock net"
  }
  set root [clock_root $clock_net]
  if {![regexp {^(gate|port) } $root]} {
    fail "register $name: clock pin traces to $root"
  }
  if {$output eq ""} {
    set output none
    set output_net -
  }
  puts $file [join [list $name [[$inst getMaster] getName] $unit_of($name) $root $output $output_net $power($name)] \t]
}
close $file

# clock buffers and inverters are shared among the units whose registers, gates and macros they feed
proc clock_sinks {name} {
  if {[info exists ::sinks_of($name)]} {
    return $::sinks_of($name)
  }
  set found [dict create]
  set inst [$::block findInst $name]
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set sink [string map {\\ {}} [[$load getInst] getName]]
      if {[dict exists $::clock_cells $sink] && $::unit_of($sink) eq "clock tree"} {
        dict for {unit count} [clock_sinks $sink] {
          dict incr found $unit $count
        }
      } elseif {[info exists ::unit_of($sink)]} {
        dict incr found $::unit_of($sink)
      }
    }
  }
  set ::sinks_of($name) $found
  return $found
}

set tree_total 0.0
foreach name [dict keys $clock_cells] {
  if {$unit_of($name) ne "clock tree"} {
    continue
  }
  set sinks [clock_sinks $name]
  set count 0
  dict for {unit number} $sinks {
    incr count $number
  }
  if {$count == 0} {
    fail "clock cell $name feeds no register, gate or macro"
  }
  dict for {unit number} $sinks {
    if {![info exists tree_w($unit)]} {
      set tree_w($unit) 0.0
    }
    set tree_w($unit) [expr {$tree_w($unit) + $power($name) * $number / $count}]
  }
  set tree_total [expr {$tree_total + $power($name)}]
}

# by unit
set file [open $out/units.tsv w]
puts $file "unit\tregisters\tregisters_w\tclock_cells\tclock_w\tcombinational_cells\tcombinational_w\tmacros\tmacros_w\ttree_w\ttotal_w"
set rows {}
foreach unit [dict keys $units] {
  set total 0.0
  set row [list $unit]
  foreach group $groups {
    if {![info exists unit_w($unit,$group)]} {
      set unit_w($unit,$group) 0.0
      set unit_n($unit,$group) 0
    }
    lappend row $unit_n($unit,$group) $unit_w($unit,$group)
    set total [expr {$total + $unit_w($unit,$group)}]
  }
  if {![info exists tree_w($unit)]} {
    set tree_w($unit) 0.0
  }
  lappend row $tree_w($unit) $total
  lappend rows $row
}
set rows [lsort -real -decreasing -index end $rows]
foreach row $rows {
  puts $file [join $row \t]
}
close $file

proc mw {watts} {
  return [format %.3f [expr {1e3 * $watts}]]
}

set rule "=====================  ============  ============"
puts ""
puts "group power table, $window, run $run"
puts $rule
puts [format "%-21s  %-12s  %s" group instances "mW"]
puts $rule
foreach {group label tool} {registers registers Sequential clock "clock network" Clock
                            combinational "combinational" Combinational macros "SRAM macros" Macro} {
  set figure [mw $watts($tool)]
  if {$group eq "macros"} {
    append figure " (est.)"
  }
  puts [format "%-21s  %-12s  %s" $label $group_n($group) $figure]
}
puts [format "%-21s  %-12s  %s" "standard cells" "" [mw [expr {$watts(Sequential) + $watts(Clock) + $watts(Combinational)}]]]
puts [format "%-21s  %-12s  %s" total "" "[mw $watts(Total)] (est.)"]
puts $rule

set rule "====================  ========  ========  ========  ============  ========  ========"
puts ""
puts "unit power table, $window, run $run"
puts $rule
puts [format "%-20s  %-8s  %-8s  %-8s  %-12s  %-8s  %s" unit registers clock logic "macros" total "tree fed"]
puts $rule
foreach row $rows {
  lassign $row unit registers registers_w clock clock_w logic logic_w macro_count macro_w tree total
  set macro_text -
  if {$macro_count > 0} {
    set macro_text "[mw $macro_w] (est.)"
  }
  puts [format "%-20s  %-8s  %-8s  %-8s  %-12s  %-8s  %s" $unit [mw $registers_w] [mw $clock_w] [mw $logic_w] \
          $macro_text [mw $total] [mw $tree]]
}
puts $rule
puts "clock tree buffers and inverters: [mw $tree_total] mW, shared in the last column among the units they feed"

# SRAM port accesses counted in the simulation, with the access energies of the typical Liberty
set file [open $::env(POWER_ACCESSES)]
set access_lines [split [string trim [read $file]] \n]
close $file
set energies $::env(POWER_ACCESS_PJ)
set counted_w [dict create]
set rule "========================  ====  ==========  ==========  =============  ============"
puts ""
puts "SRAM access table, $window, run $run"
puts $rule
puts [format "%-24s  %-4s  %-10s  %-10s  %-13s  %s" instance port reads writes write-through "by duty"]
puts $rule
foreach line $access_lines {
  lassign $line name port reads writes both cycles
  set master [get_property [get_cells $name] ref_name]
  if {![dict exists $energies $master]} {
    fail "no access energies for $master"
  }
  lassign [dict get $energies $master] read_pj write_pj through_pj
  lassign [enable_duties $name $port] men ren wen
  set seconds [expr {$cycles * $period * 1e-9}]
  set joules [expr {1e-12 * ($reads * $read_pj + $writes * $write_pj + $both * $through_pj)}]
  if {![dict exists $counted_w $name]} {
    dict set counted_w $name 0.0
  }
  dict set counted_w $name [expr {[dict get $counted_w $name] + $joules / $seconds}]
  puts [format "%-24s  %-4s  %-10s  %-10s  %-13s  %.0f" $name $port $reads $writes $both [expr {$cycles * $men * ($ren + $wen)}]]
}
puts $rule

set rule "========================  ================  ================"
puts ""
puts "SRAM power table, $window, run $run"
puts $rule
puts [format "%-24s  %-16s  %s" instance "power tool" "counted accesses"]
puts $rule
set counted_total 0.0
set tool_total 0.0
dict for {name access_w} $counted_w {
  set tool [lindex [sta::instance_power [get_cells $name] [sta::cmd_scene]] 3]
  set counted_total [expr {$counted_total + $access_w}]
  set tool_total [expr {$tool_total + $tool}]
  puts [format "%-24s  %-16s  %s" $name "[mw $tool] (est.)" "[mw $access_w] (est.)"]
}
puts [format "%-24s  %-16s  %s" total "[mw $tool_total] (est.)" "[mw $counted_total] (est.)"]
puts $rule
puts "WORKLOAD POWER DONE"
