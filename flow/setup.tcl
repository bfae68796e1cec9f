set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set results $::env(FLOW_RESULTS)
file mkdir $results $results/reports

set_thread_count 4

# the platform's copy of a view goes first, as in sign-off
proc sram_view {master kind suffix} {
  foreach dir [list $::platform_dir/$kind $::sram_dir/$kind] {
    set path $dir/$master$suffix
    if {[file exists $path]} {
      return $path
    }
  }
  error "no $kind view of $master"
}

proc read_physical {} {
  read_lef $::platform_dir/lef/sg13g2_tech.lef
  read_lef $::platform_dir/lef/sg13g2_stdcell.lef
  foreach master $::sram_masters {
    read_lef [sram_view $master lef .lef]
  }
}

proc read_timing {} {
  define_corners {*}$::corners
  foreach corner $::corners {
    set suffix $::lib_corner($corner)
    read_liberty -corner $corner $::platform_dir/lib/sg13g2_stdcell_$suffix.lib
    foreach master $::sram_masters {
      read_liberty -corner $corner [sram_view $master lib _[string map {_m40C _m55C} $suffix].lib]
    }
  }
}

proc set_layer_values {} {
  set ::env(MIN_ROUTING_LAYER) [lindex $::signal_layers 0]
  set ::env(MAX_ROUTING_LAYER) [lindex $::signal_layers 1]
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
  set_global_routing_layer_adjustment [join $::signal_layers -] $::layer_adjustment
}

proc load_stage {name} {
  read_physical
  read_timing
  read_db $::results/$name.odb
  set_layer_values
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

proc fail {message} {
  puts "FLOW-ERROR: $message"
  exit 1
}

# every pattern in the constraints must match something, except lookups that say -quiet
proc read_constraints {sdc} {
  set ::sdc_misses {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command ::sdc_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::sdc_COMMAND {*}$args]
      if {$found eq "" && "-quiet" ni $args} {
        lappend ::sdc_misses "COMMAND $args"
      }
      return $found
    }]
  }
  set status [catch {read_sdc $sdc} message]
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command {}
    rename ::sdc_$command ::$command
  }
  if {$status} {
    fail "constraints $sdc: $message"
  }
  foreach miss $::sdc_misses {
    puts "constraint matches nothing: $miss"
  }
  if {[llength $::sdc_misses] > 0} {
    fail "[llength $::sdc_misses] constraint patterns in $sdc match nothing"
  }
  set_timing_derate -early [expr {1.0 - $::timing_derate}]
  set_timing_derate -late [expr {1.0 + $::timing_derate}]
}

# endpoints without a setup check; a pin that is timed only late (hold cut) is constrained,
# and scan data inputs count only once they are wired
proc unconstrained_endpoints {} {
  set listing $::results/reports/unconstrained.txt
  check_setup -unconstrained_endpoints -verbose > $listing
  set found {}
  set file [open $listing]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [get_ports -quiet $name] ne ""} {
      lappend found $name
    } elseif {$pin ne "" && [[sta::sta_to_db_pin $pin] getNet] ne "NULL"
              && [get_property $pin slack_max] eq "INF"} {
      lappend found $name
    }
  }
  close $file
  return $found
}

proc clean_name {name} {
  return [string map {\\ {}} $name]
}

proc sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# the wrapper name in front of u_macro, whichever hierarchy divider the netlist uses
proc macro_key {inst} {
  return [lindex [split [clean_name [$inst getName]] ./] end-1]
}
