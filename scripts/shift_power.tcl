proc fail {message} {
  puts "SHIFT POWER FAIL: $message"
  exit 1
}

source [file join [file dirname [info script]] power_common.tcl]
require_inputs {SHIFT_OUT SHIFT_LIBS SHIFT_DB SHIFT_SPEF SHIFT_SDC SHIFT_VCD SHIFT_SCOPE SHIFT_ACCESSES SHIFT_TECH_LEF SHIFT_MACRO_MW SHIFT_RUN} \
  [list {*}$::env(SHIFT_LIBS) $::env(SHIFT_DB) $::env(SHIFT_SPEF) $::env(SHIFT_SDC) $::env(SHIFT_VCD) \
     $::env(SHIFT_ACCESSES) $::env(SHIFT_TECH_LEF)]
set out $::env(SHIFT_OUT)
set run $::env(SHIFT_RUN)
file mkdir $out

# typical corner, shift constraints
read_layout $::env(SHIFT_LIBS) $::env(SHIFT_DB) $::env(SHIFT_SDC) $::env(SHIFT_SPEF)
set block [ord::get_db_block]
read_activity $::env(SHIFT_VCD) $::env(SHIFT_SCOPE)

array set watts [power_groups]

# instances by group, in the power tool's order: macros, clock network, registers, the rest
foreach group {macros clock_buffers clock_gates registers combinational hold_cells} {
  set count($group) 0
}
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

set clock_cells [clock_network $block $registers]

set macro_names {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[dict exists $macro_masters $master]} {
    incr count(macros)
    lappend macro_names $name
  } elseif {[string match sg13g2_tie* $master] || [get_pins -quiet -of_objects $cell -filter "direction==output"] eq ""} {
    continue
  } elseif {[dict exists $clock_cells $name]} {
    if {[string match *lgcp* $master]} {
      incr count(clock_gates)
    } else {
      incr count(clock_buffers)
    }
  } elseif {[dict exists $registers $name]} {
    incr count(registers)
  } else {
    incr count(combinational)
    if {[string match sg13g2_dlygate* $master]} {
      incr count(hold_cells)
    }
  }
}
puts "instances: [array get count]"

# pessimistic macro power, added to the Liberty's as the sign-off power check adds it
set report [captured {report_power -digits 9 -instances [get_cells $macro_names]}]
set liberty_w {}
foreach line [split $report \n] {
  if {[regexp {^\s*\S+\s+\S+\s+\S+\s+([0-9.e+-]+)\s+(\S+)$} $line -> total name] && $name in $macro_names} {
    dict set liberty_w $name $total
  }
}
if {[dict size $liberty_w] != [llength $macro_names]} {
  fail "the power report gave [dict size $liberty_w] of [llength $macro_names] macros"
}
set added_mw 0.0
foreach name $macro_names {
  set master [get_property [get_cells $name] ref_name]
  if {![dict exists $::env(SHIFT_MACRO_MW) $master]} {
    fail "no pessimistic power for $master"
  }
  set pessimistic_mw($name) [dict get $::env(SHIFT_MACRO_MW) $master]
  set added_mw [expr {$added_mw + $pessimistic_mw($name)}]
}

# SRAM port accesses, counted in the simulation and as the power tool reckons them from the enables' duty
set file [open $::env(SHIFT_ACCESSES)]
set access_lines [split [string trim [read $file]] \n]
close $file
set access_rows {}
set accesses 0
foreach line $access_lines {
  lassign $line name port hits cycles
  lassign [enable_duties $name $port] men ren wen
  set reckoned [expr {$men * (1.0 - (1.0 - $ren) * (1.0 - $wen))}]
  lappend access_rows [list $name $port $hits $cycles $reckoned]
  incr accesses $hits
}
if {$access_rows eq ""} {
  fail "no SRAM port accesses in $::env(SHIFT_ACCESSES)"
}

# static drop, with the supply voltage and layer resistances of sign-off's ir check; the solver feeds each net at its pins
proc layer_resistances {lef} {
  set file [open $lef]
  set layer ""
  set found {}
  foreach line [split [read $file] \n] {
    set line [regsub {#.*} $line {}]
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {$layer ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set found $layer $ohms
    }
  }
  close $file
  return $found
}

# the flow's wire estimates left lower resistances in the database, so the LEF's are put back
set tech [ord::get_db_tech]
dict for {name ohms} [layer_resistances $::env(SHIFT_TECH_LEF)] {
  set layer [$tech findLayer $name]
  if {$layer ne "NULL"} {
    $layer setResistance $ohms
  }
}
set file [open [lindex $::env(SHIFT_LIBS) 0]]
set head [read $file 20000]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> supply]} {
  fail "no nom_voltage in [lindex $::env(SHIFT_LIBS) 0]"
}
set supply_nets {}
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER {
      set_pdnsim_net_voltage -net [$net getName] -voltage $supply
      dict set supply_nets [$net getName] $supply
    }
    GROUND {
      set_pdnsim_net_voltage -net [$net getName] -voltage 0.0
      dict set supply_nets [$net getName] 0.0
    }
  }
}

# cells without outputs (fill, decap, taps) take no current and are not judged
set judged [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set judged [$inst getName] 1
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set judged [$inst getName] 1
      break
    }
  }
}

proc worst_drop {csv nominal} {
  set file [open $csv]
  gets $file
  set worst {0.0 none 0 0}
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    if {![dict exists $::judged $inst]} {
      continue
    }
    set drop [expr {abs($volts - $nominal)}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop [string map {\\ {}} $inst] $x $y]
    }
  }
  close $file
  if {[lindex $worst 1] eq "none"} {
    fail "no instance voltages in $csv"
  }
  return $worst
}

proc solve {label} {
  foreach net [dict keys $::supply_nets] {
    set csv $::out/${net}_$label.csv
    file delete $csv
    analyze_power_grid -net $net -voltage_file $csv
    if {![file exists $csv]} {
      fail "no voltages for $net ($label)"
    }
    set ::drop($label,$net) [worst_drop $csv [dict get $::supply_nets $net]]
    lassign $::drop($label,$net) volts inst x y
    puts [format "drop %-11s %-4s %.3f mV, %.4f%% at %s (%s, %s)" $label $net [expr {$volts * 1e3}] \
            [expr {100.0 * $volts / $::supply}] $inst $x $y]
  }
}

solve liberty
foreach name $macro_names {
  set_pdnsim_inst_power -inst $name -power [expr {[dict get $liberty_w $name] + 1e-3 * $pessimistic_mw($name)}]
}
solve pessimistic

# tables
proc mw {watts} {
  return [format %.2f [expr {1e3 * $watts}]]
}
proc thousands {number} {
  regsub -all {\d(?=(\d{3})+$)} $number {&,} number
  return $number
}
proc drop_text {label net} {
  lassign $::drop($label,$net) volts
  return [format "%.3g mV, %.3f%%" [expr {$volts * 1e3}] [expr {100.0 * $volts / $::supply}]]
}
set rule "=====================  ============================================  ===============  ================="
set total_pessimistic [expr {$watts(Total) + 1e-3 * $added_mw}]
set macro_pessimistic [expr {$watts(Macro) + 1e-3 * $added_mw}]
puts ""
puts "shift power table, run $run"
puts $rule
puts [format "%-21s  %-44s  %-15s  %s" group instances "mW, run $run" "mW, pessimistic"]
puts $rule
puts [format "%-21s  %-44s  %-15s  %s" registers "[thousands $count(registers)] flip-flops" \
        [mw $watts(Sequential)] [mw $watts(Sequential)]]
puts [format "%-21s  %-44s  %-15s  %s" "clock network" \
        "[thousands $count(clock_buffers)] buffers and inverters, $count(clock_gates) clock gates" \
        [mw $watts(Clock)] [mw $watts(Clock)]]
puts [format "%-21s  %-44s  %-15s  %s" "combinational logic" \
        "[thousands $count(combinational)] cells, [thousands $count(hold_cells)] of them hold delay cells" \
        [mw $watts(Combinational)] [mw $watts(Combinational)]]
puts [format "%-21s  %-44s  %-15s  %s" "SRAM macros" $count(macros) "[mw $watts(Macro)] (est.)" "[mw $macro_pessimistic] (est.)"]
puts [format "%-21s  %-44s  %-15s  %s" total "" "[mw $watts(Total)] (est.)" "[mw $total_pessimistic] (est.)"]
puts $rule

set rule "========================  ===========  ===========  ==============  ==============="
puts ""
puts "shift access table, run $run"
puts $rule
puts [format "%-24s  %-11s  %-11s  %-14s  %s" instance port accesses "per cycle" "by duty"]
puts $rule
foreach row $access_rows {
  lassign $row name port hits cycles reckoned
  puts [format "%-24s  %-11s  %-11s  %-14.3f  %.3f" "``[lindex [split $name .] 0]``" $port $hits \
          [expr {double($hits) / $cycles}] $reckoned]
}
puts [format "%-24s  %-11s  %-11s  %.2f" "all ports" "" $accesses [expr {double($accesses) / $cycles}]]
puts $rule

set rule "====================================  ==================  =================="
puts ""
puts "shift drop table, run $run"
puts $rule
puts [format "%-36s  %-18s  %s" figure "Liberty" "pessimistic SRAM"]
puts $rule
puts [format "%-36s  %-18s  %s" "power, shift" "[mw $watts(Total)] mW (est.)" "[mw $total_pessimistic] mW (est.)"]
puts [format "%-36s  %-18s  %s" "supply current at $supply V" \
        "[format %.1f [expr {1e3 * $watts(Total) / $supply}]] mA (est.)" \
        "[format %.1f [expr {1e3 * $total_pessimistic / $supply}]] mA (est.)"]
foreach net [dict keys $supply_nets] {
  puts [format "%-36s  %-18s  %s" "worst static drop, ``$net``" [drop_text liberty $net] [drop_text pessimistic $net]]
}
puts $rule
puts "pessimistic macro power added: [format %.1f $added_mw] mW"
puts "SHIFT POWER DONE"
