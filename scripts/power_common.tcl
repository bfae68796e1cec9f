# procs of the power estimates; each script defines its own fail

proc require_inputs {names paths} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
  foreach path $paths {
    if {![file readable $path]} {
      fail "cannot read $path"
    }
  }
}

proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    fail "$command: $message"
  }
  return $text
}

# libraries, database, constraints on the routed clock tree and parasitics
proc read_layout {libs db sdc spef} {
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $db
  set ::clock_tree_built 1
  read_sdc $sdc
  foreach clock [all_clocks] {
    puts [format "clock %-9s %.1f ns" [get_name $clock] [get_property $clock period]]
  }
  read_spef $spef
  puts [string trim [captured report_parasitic_annotation]]
}

# the dump holds the nets of the flat netlist, so each net's signal is given to its pins
proc read_activity {vcd scope} {
  if {[catch {read_vcd -nets -scope $scope $vcd} message]} {
    fail "activity not read: $message"
  }
  set annotation [captured report_activity_annotation]
  puts [string trim $annotation]
  if {![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
    fail "no count of unannotated pins in the activity report"
  }
  if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated] || $annotated == 0} {
    fail "no pin took its activity from $vcd under scope $scope"
  }
  if {$unannotated > 0} {
    fail "$unannotated pins have no activity from the dump"
  }
}

# the clock network runs from the clock ports through every cell up to the registers and macros
proc clock_network {block registers} {
  set cells [dict create]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend nets [[$block findBTerm [get_full_name $source]] getNet]
    }
  }
  while {$nets ne ""} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [string map {\\ {}} [$inst getName]]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [dict exists $registers $name]
          || [dict exists $cells $name]} {
        continue
      }
      dict set cells $name 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $cells
}

# power by group, in W
proc power_groups {} {
  set report [captured {report_power -digits 6}]
  puts $report
  set found {}
  foreach group {Sequential Combinational Clock Macro Total} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> watts]} {
      fail "no $group group in the power report"
    }
    lappend found $group $watts
  }
  return $found
}

# duty of an SRAM port's MEN, REN and WEN, as the power tool takes them from the activity
proc enable_duties {name port} {
  set duty {}
  foreach enable {MEN REN WEN} {
    set pin [get_pins -quiet $name/${port}_$enable]
    if {$pin eq ""} {
      fail "no pin $name/${port}_$enable"
    }
    lappend duty [lindex [get_property $pin activity] 1]
  }
  return $duty
}
