source [file normalize [file join [file dirname [info script]] .. flow setup.tcl]]
set_thread_count $::env(VIEW_THREADS)
set report $::env(VIEW_REPORT)
file delete $report

# one corner a session, because with several corners loaded the arrivals of the corners mix;
# the flow's settings name the slow and fast libraries only
set corner $::env(VIEW_CORNER)
read_corner $corner
read_db $::env(VIEW_DB)

set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
extract_parasitics -ext_model_file $extraction_rules -for_timing

set errors {}

# edges of a clock pin that its register acts on
proc active_edges {pin} {
  set found {}
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      foreach arc [$edge timing_arcs] {
        lappend found [$arc from_edge_name]
      }
    }
  }
  $edges finish
  return [lsort -unique $found]
}

# early and late arrival of the rising edge, or nothing
proc rise_arrival {pin} {
  set times {}
  foreach side {min max} {
    set time [get_property $pin arrival_${side}_rise]
    if {![is_time $time]} {
      return {}
    }
    lappend times $time
  }
  return $times
}

# registers of each clock
# the driving cell that the constraints put on a clock port stands for the top's tree, so arrivals count
# from the cell that the pin drives, and the wire of about 1 ps from the pin to that cell is left out too;
# a rising register's arrival is read at the rising edge of its clock pin, so other kinds stop the run
set clock_names {}
set arrivals {}
set drives {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  lappend clock_names $name
  set loads {}
  foreach pin [get_fanout -from [get_property $clock sources] -pin_levels 1] {
    if {![get_property $pin is_port]} {
      lappend loads $pin
    }
  }
  if {[llength $loads] != 1} {
    error_line "the pin of $name drives [llength $loads] cells, not one"
    continue
  }
  set origin [rise_arrival [lindex $loads 0]]
  if {$origin eq ""} {
    error_line "no arrival of $name at [get_full_name [lindex $loads 0]]"
    continue
  }
  lappend drives [format "%s %.3f" $name [expr {[tcl::mathop::+ {*}$origin] / 2.0}]]
  foreach pin [all_registers -fall_clock $clock -clock_pins] {
    error_line "[get_full_name $pin] acts on the falling edge of $name"
  }
  # a clock gate's enable check counts like a register, since a port may reach its enable
  set gate_pins {}
  foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
    set pin [get_pins [get_full_name $gate]/CLK]
    if {[lsearch -exact [lmap clocked [get_property $pin clocks] {get_name $clocked}] $name] >= 0} {
      lappend gate_pins $pin
    }
  }
  foreach pin [concat [all_registers -rise_clock $clock -clock_pins] $gate_pins] {
    set label [get_full_name $pin]
    if {$pin in $gate_pins} {
      set times [rise_arrival $pin]
      if {$times ne ""} {
        lassign $times early late
        dict set arrivals $label [list $name [expr {$early - [lindex $origin 0]}] [expr {$late - [lindex $origin 1]}]]
      }
      continue
    }
    if {[active_edges $pin] ne "rise"} {
      error_line "$label acts on a falling pin edge"
      continue
    }
    set times [rise_arrival $pin]
    if {$times eq ""} {
      error_line "no clock arrival at $label"
      continue
    }
    lassign $times early late
    set early [expr {$early - [lindex $origin 0]}]
    set late [expr {$late - [lindex $origin 1]}]
    dict set arrivals $label [list $name $early $late]
    lappend members($name) $label
    if {[get_property [$pin instance] is_memory]} {
      lappend memories($name) $label
    }
  }
  if {![info exists members($name)]} {
    error_line "$name reaches no register"
  }
}

# the clock pins that an endpoint is checked against
proc checking_clock_pins {pin} {
  set found {}
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {setup recovery}} {
      lappend found [get_full_name [$edge from_pin]]
    }
  }
  $edges finish
  return [lsort -unique $found]
}

# port groups
# the walks stop at register data and clock pins, so only combinational logic lies between a port and its registers
set interface_groups {
  in  {smp_* ramp_strobe frm_ready}
  out {frm_valid frm_flux[*] frm_chan[*]}
  in  {ring_in_*}
  out {ring_out_*}
}
set scan_groups {
  in  {scan_in[*]}
  out {scan_out[*]}
}
set bare_ports {}
set feedthroughs {}
set constants {}
foreach {direction patterns} [concat $interface_groups $scan_groups] {
  set found {}
  foreach port [get_ports $patterns] {
    set port_name [get_full_name $port]
    set registers {}
    if {$direction eq "in"} {
      foreach pin [get_fanout -from $port -endpoints_only] {
        if {[get_property $pin is_port]} {
          lappend feedthroughs "$port_name to [get_full_name $pin]"
          continue
        }
        set clock_pins [checking_clock_pins $pin]
        if {$clock_pins eq ""} {
          error_line "$port_name reaches [get_full_name $pin], which no clock checks"
        }
        lappend registers {*}$clock_pins
      }
    } else {
      foreach pin [get_fanin -to $port -startpoints_only] {
        set label [get_full_name $pin]
        if {[get_property $pin is_port]} {
          lappend feedthroughs "[get_full_name $pin] to $port_name"
        } elseif {[get_property $pin is_register_clock]} {
          lappend registers $label
        } else {
          lappend constants "$label to $port_name"
        }
      }
    }
    foreach label $registers {
      if {![dict exists $arrivals $label]} {
        error_line "$port_name: $label is no measured register"
      }
    }
    if {$registers eq ""} {
      lappend bare_ports $port_name
    }
    lappend found {*}$registers
  }
  set found [lsort -unique $found]
  if {$found eq ""} {
    error_line "no register found for $patterns"
  }
  dict set group_registers $patterns $found
}

# figures of a set of register clock pins: count, min, mean, max, skew, earliest early, latest late
proc figures {labels} {
  set middles {}
  set earlies {}
  set lates {}
  foreach label $labels {
    lassign [dict get $::arrivals $label] clock early late
    lappend middles [expr {($early + $late) / 2.0}]
    lappend earlies $early
    lappend lates $late
  }
  set low [tcl::mathfunc::min {*}$middles]
  set high [tcl::mathfunc::max {*}$middles]
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  return [list [llength $labels] $low $mean $high [expr {$high - $low}] \
    [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$lates]]
}

proc table_line {clock what numbers} {
  return [format "%-9s %-34s %9d %6.3f %6.3f %6.3f %6.3f %6.3f %6.3f" $clock $what {*}$numbers]
}

# a group's registers of one clock, as a line of the table
proc group_row {clock patterns} {
  set own {}
  foreach label [dict get $::group_registers $patterns] {
    if {[lindex [dict get $::arrivals $label] 0] eq $clock} {
      lappend own $label
    }
  }
  if {$own ne ""} {
    lappend ::lines [table_line $clock $patterns [figures $own]]
  }
}

if {[llength $errors] > 0} {
  fail "no report written after [llength $errors] errors"
}

# table
set lines {}
lappend lines "clock arrival at the port registers of $design, $corner corner"
lappend lines "database     $::env(VIEW_DB)"
lappend lines "constraints  $::env(VIEW_SDC)"
lappend lines "libraries    $lib_corner($corner), parasitics extracted"
lappend lines ""
lappend lines "Times are in ns from the clock pin, without the port driver that the constraints assume. Each"
lappend lines "register's arrival is taken midway between its early and late arrival, and min, mean, max and"
lappend lines "skew are taken over these. The early and late columns give the extremes with the derates applied."
lappend lines ""
set heading [format "%-9s %-34s %9s %6s %6s %6s %6s %6s %6s" clock ports registers min mean max skew early late]
lappend lines $heading
lappend lines [string repeat - [string length $heading]]
foreach name $clock_names {
  foreach {direction patterns} $interface_groups {
    group_row $name $patterns
  }
  lappend lines [table_line $name "all registers" [figures $members($name)]]
  if {[info exists memories($name)]} {
    lappend lines [table_line $name "SRAM clock pins" [figures $memories($name)]]
  }
}
lappend lines ""
lappend lines "scan ports, functional mode"
lappend lines $heading
lappend lines [string repeat - [string length $heading]]
foreach name $clock_names {
  foreach {direction patterns} $scan_groups {
    group_row $name $patterns
  }
}
lappend lines ""
foreach {title items} [list "port driver left out, ns" $drives \
                           "ports without a register" $bare_ports \
                           "paths from port to port" $feedthroughs \
                           "outputs driven by a constant" $constants] {
  lappend lines [format "%-30s %s" $title [expr {$items eq "" ? "none" : [join $items ", "]}]]
}

set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
