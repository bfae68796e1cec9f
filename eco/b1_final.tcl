source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

# B1's database and netlist from the spliced DEF
set ::corners slow
read_physical
read_timing
read_def $::env(B1_DEF)
set block [ord::get_db_block]
write_db $::env(FLOW_RESULTS)/12_b1.odb
write_verilog $::env(FLOW_RESULTS)/final/$::env(DESIGN_TOP).v

# every changed net joins exactly the pins of the plan
set file [open $::env(B1_PLAN)]
set plan [split [string trim [read $file]] \n]
close $file
foreach line $plan {
  lassign $line kind net_name inst_name pin
  if {$kind ni {tap gate}} {
    continue
  }
  set iterm [[$block findInst $inst_name] findITerm $pin]
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
    fail "$inst_name/$pin is not on $net_name"
  }
}
foreach inst [sram_instances] {
  foreach pin {A_MEN B_MEN} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [[[$other getInst] getMaster] getName]
      }
    }
    if {$driver ni {sg13g2_and2_1 sg13g2_inv_2}} {
      fail "[$inst getName]/$pin is driven by '$driver', not by its gate"
    }
  }
}

# the tapped scan_en nets after the change, on the same extraction as before it
set_layer_values
set ::clock_tree_built 1
read_constraints $::env(B1_SDC_SHIFT)
unset_case_analysis [get_ports $scan_enable]
extract_parasitics -ext_model_file $extraction_rules -for_timing
set lines {}
foreach line $plan {
  lassign $line kind net_name
  if {$kind ne "tap"} {
    continue
  }
  set net [$block findNet $net_name]
  set loads 0
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set slew [get_property [get_pins [clean_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]] slew_max]
    if {[is_time $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  if {$loads > $b1_tap_fanout} {
    fail "$net_name has $loads loads"
  }
  lappend lines [format "%-28s %4d  %6.3f" $net_name $loads $worst]
}
set file [open $::env(B1_TAP_REPORT) w]
puts $file "scan_en taps after the change, slow corner, router's extraction, transition in ns"
puts $file [format "%-28s %4s  %6s" net loads slew]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
puts "B1 FINAL DONE"
