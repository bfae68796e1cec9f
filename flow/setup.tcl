set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
if {[info exists ::env(FLOW_LEVEL)] && $::env(FLOW_LEVEL) ne ""} {
  source $flow_dir/level_$::env(FLOW_LEVEL).tcl
}

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set results $::env(FLOW_RESULTS)
file mkdir $results $results/reports

set_thread_count $threads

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

# the platform's SRAM views give the read data's capacitance limit in farads where the unit is pF,
# so a mended copy is read, as in sign-off
proc liberty_view {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regsub -all {(max_capacitance\s*:\s*)"6\.4e-14"} $text {\10.064} text]} {
    return $path
  }
  file mkdir $::results/liberty
  set copy $::results/liberty/[file tail $path]
  # sessions side by side read the same copy, so it is written under another name and renamed
  set partial $copy.[pid]
  set file [open $partial w]
  puts -nonewline $file $text
  close $file
  file rename -force $partial $copy
  return $copy
}

proc read_timing {} {
  define_corners {*}$::corners
  foreach corner $::corners {
    set suffix $::lib_corner($corner)
    read_liberty -corner $corner $::platform_dir/lib/sg13g2_stdcell_$suffix.lib
    foreach master $::sram_masters {
      read_liberty -corner $corner [liberty_view [sram_view $master lib _[string map {_m40C _m55C} $suffix].lib]]
    }
  }
}

# one corner a session, with the typical libraries that the flow's corners leave out
proc read_corner {corner} {
  set ::lib_corner(typ) typ_1p20V_25C
  if {![info exists ::lib_corner($corner)]} {
    fail "no libraries for corner $corner"
  }
  set ::corners [list $corner]
  read_physical
  read_timing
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

# a report's errors, kept in ::errors and printed as they come
proc error_line {message} {
  puts "error: $message"
  lappend ::errors $message
}

proc is_time {value} {
  return [expr {[string is double -strict $value] && ![string match -nocase *inf* $value]}]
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

# size and slack of a stage, in reports/NAME.rpt
proc write_figures {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set fill_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match sg13g2_fill_* [$master getName]]} {
      set fill_area [expr {$fill_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set lines {}
  lappend lines [format "placed cells       %d" $cells]
  lappend lines [format "cell area um2      %.0f" $cell_area]
  lappend lines [format "macro area um2     %.0f" $macro_area]
  lappend lines [format "core area um2      %.0f" $core_area]
  lappend lines [format "utilization        %.3f" [expr {($cell_area + $macro_area) / $core_area}]]
  if {$fill_area > 0} {
    lappend lines [format "fill area um2      %.0f" $fill_area]
  }
  foreach corner $::corners {
    lappend lines [format "%-5s setup wns ns  %.3f" $corner [worst_negative_slack -max -corner $corner]]
    lappend lines [format "%-5s setup tns ns  %.3f" $corner [total_negative_slack -max -corner $corner]]
    lappend lines [format "%-5s hold wns ns   %.3f" $corner [worst_negative_slack -min -corner $corner]]
    lappend lines [format "%-5s hold tns ns   %.3f" $corner [total_negative_slack -min -corner $corner]]
  }
  lappend lines [format "worst setup slack  %.3f" [worst_slack -max]]
  lappend lines [format "worst hold slack   %.3f" [worst_slack -min]]
  set report [open $::results/reports/$name.rpt w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
}

# the clock port behind a register, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# the output of a clock gate or clock buffer carries a clock; a register's output does not
proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
        && [sta::is_clock [get_pins [clean_name [$inst getName]]/[[$iterm getMTerm] getName]]]} {
      return $iterm
    }
  }
  return NULL
}

# branches balanced from the root down: a branch whose latest register is early by a step against
# the latest of its net, as it was before this level was balanced, gets a delay buffer at its input,
# one a round, so that no branch is made later than the latest; the drivers of early SRAM clock pins
# stay out of it
proc tree_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [clock_output [$iterm getInst]] ne "NULL"
        && ![string match clkbuf_early_* [[$iterm getInst] getName]]} {
      lappend children $iterm
    }
  }
  return $children
}

proc latest_below {net} {
  if {[info exists ::latest([$net getName])]} {
    return $::latest([$net getName])
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set output [clock_output [$iterm getInst]]
    if {$output eq "NULL"} {
      set pin [get_pins [clean_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin arrival_max_rise])}]
    } else {
      set worst [expr {max($worst, [latest_below [$output getNet]])}]
    }
  }
  set ::latest([$net getName]) $worst
  return $worst
}

# the delay buffer is sized from the weakest up until the branch is no later than the target;
# one that makes it late even at its strongest is taken out again
proc pad_branch {name iterm target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$iterm getInst]
  set pin [get_pins [clean_name [$inst getName]]/[[$iterm getMTerm] getName]]
  set parent [$iterm getNet]
  set below [[clock_output $inst] getNet]
  lassign [$inst getLocation] x y
  set pad [insert_buffer -load_pins $pin -buffer_cell [lindex $::cts_pad_buffers 0] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clkbuf_$name -net_name clknet_$name]
  set pad [$block findInst [get_full_name $pad]]
  foreach cell $::cts_pad_buffers {
    $pad swapMaster [[ord::get_db] findMaster $cell]
    array unset ::latest
    if {[latest_below $below] <= $target + $::cts_pad_tolerance} {
      return 1
    }
  }
  set net [$iterm getNet]
  $iterm disconnect
  [$pad findITerm A] disconnect
  [$pad findITerm X] disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  $iterm connect $parent
  array unset ::latest
  return 0
}

# a branch early by less than a delay buffer takes a weaker buffer at its head, while its
# transition stays within the limit and the branch no later than the target
proc trim_branch {iterm target} {
  set inst [$iterm getInst]
  set index [lsearch -exact $::cts_buffers [[$inst getMaster] getName]]
  if {$index <= 0} {
    return 0
  }
  set cell [[$inst getMaster] getName]
  set output [clock_output $inst]
  $inst swapMaster [[ord::get_db] findMaster [lindex $::cts_buffers $index-1]]
  array unset ::latest
  set slew 0.0
  foreach load [[$output getNet] getITerms] {
    if {![$load isOutputSignal]} {
      set pin [get_pins [clean_name [[$load getInst] getName]]/[[$load getMTerm] getName]]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  if {$slew <= $::cts_slew_limit && [latest_below [$output getNet]] <= $target + $::cts_pad_tolerance} {
    return 1
  }
  $inst swapMaster [[ord::get_db] findMaster $cell]
  array unset ::latest
  return 0
}

proc balance_clock_trees {clocks tag} {
  set block [ord::get_db_block]
  set count 0
  foreach clock $clocks {
    set nets [list [[$block findBTerm $clock] getNet]]
    while {[llength $nets] > 0} {
      array unset ::latest
      set targets {}
      foreach net $nets {
        dict set targets [$net getName] [latest_below $net]
      }
      for {set round 0} {$round < $::cts_pad_rounds} {incr round} {
        array unset ::latest
        set padded 0
        foreach net $nets {
          set children [tree_children $net]
          set times [lmap iterm $children {latest_below [[clock_output [$iterm getInst]] getNet]}]
          set target [dict get $targets [$net getName]]
          foreach iterm $children time $times {
            if {$target - $time >= $::cts_pad_step} {
              incr padded [pad_branch ${clock}_${tag}_[incr count] $iterm $target]
            } elseif {$target - $time >= $::cts_trim_step} {
              incr padded [trim_branch $iterm $target]
            }
          }
        }
        if {$padded == 0} {
          break
        }
      }
      set next {}
      foreach net $nets {
        foreach iterm [tree_children $net] {
          lappend next [[clock_output [$iterm getInst]] getNet]
        }
      }
      set nets $next
    }
  }
  set pads 0
  foreach inst [$block getInsts] {
    if {[string match clkbuf_*_${tag}_* [$inst getName]]} {
      incr pads
    }
  }
  puts "delay buffers between branches ($tag): $pads"
}

proc sram_clock_pins {} {
  set pins {}
  foreach inst [sram_instances] {
    foreach port {A_CLK B_CLK} {
      if {[$inst findITerm $port] ne "NULL"} {
        lappend pins [clean_name [$inst getName]]/$port
      }
    }
  }
  return $pins
}

# latency of the rising clock edge at a pin, slow corner
proc latency {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# registers that take a macro's read data, through repair buffers
proc capture_clock_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$iterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach load [$net getITerms] {
          if {[$load isOutputSignal]} {
            continue
          }
          set cell [$load getInst]
          set clock [$cell findITerm CLK]
          if {[[$cell getMaster] isSequential] && $clock ne "NULL"} {
            lappend pins [clean_name [$cell getName]]/CLK
          } elseif {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
            lappend next [[$cell findITerm X] getNet]
          }
        }
      }
      set nets $next
    }
  }
  return [lsort -unique $pins]
}

# SRAM clock pins launched early (a level's setting): the arrival at the earliest of a macro's
# capture registers, and its need, the offset of its read clock pin against that register less
# the worst setup slack of its reads, so the offset at which the slowest read just meets setup;
# both at the slow corner, whose late arrivals include the derates of the clock paths
proc earliest_capture {inst} {
  set earliest {}
  foreach pin [capture_clock_pins $inst] {
    set time [latency $pin]
    if {$earliest eq "" || $time < $earliest} {
      set earliest $time
    }
  }
  return $earliest
}

proc read_slack {inst} {
  set path [find_timing_paths -from [get_pins [clean_name [$inst getName]]/A_CLK] -path_delay max -group_path_count 1]
  return [get_property $path slack]
}

proc sram_need {inst} {
  set offset [expr {[earliest_capture $inst] - [latency [clean_name [$inst getName]]/A_CLK]}]
  return [expr {$offset - [read_slack $inst]}]
}

# the driver of a net, or NULL where a port drives it
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the nets of the tree above a net, nearest first, up to the net that the trunk's first buffer drives
proc nets_above {net} {
  set found {}
  while {[set driver [net_driver $net]] ne "NULL"} {
    set inst [$driver getInst]
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
          && [sta::is_clock [get_pins [clean_name [$inst getName]]/[[$iterm getMTerm] getName]]]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [net_driver $net] eq "NULL"} {
      break
    }
    lappend found $net
  }
  return $found
}

# placement helpers of the clock tree steps, in um on the block's grid; ::dbu is the step's
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc place_cell {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $::dbu - [$master getWidth] / 2)}] \
    [expr {round($y * $::dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# the delay buffers of an early pin, from its driver towards the tap
proc early_chain {name} {
  set chain {}
  for {set index 1} {[set cell [$::block findInst ${name}_d$index]] ne "NULL"} {incr index} {
    lappend chain $cell
  }
  return $chain
}

# an early pin's cells: its driver of the given size, fed from the tap through a chain of delay
# buffers, all beside the pin; the chain is built anew for each trial
proc early_configure {name pin_iterm tap size count} {
  set driver [$::block findInst $name]
  if {$driver eq "NULL"} {
    set old [$pin_iterm getNet]
    set driver [odb::dbInst_create $::block [$::db findMaster $size] $name]
    set net [odb::dbNet_create $::block [string map {clkbuf_ clknet_} $name]]
    $net setSigType CLOCK
    lassign [pin_point $pin_iterm] x y
    place_cell $driver $x $y
    $pin_iterm disconnect
    $pin_iterm connect $net
    [$driver findITerm X] connect $net
    # a leaf buffer left without loads goes
    if {[llength [$old getITerms]] == 1} {
      set leaf [[net_driver $old] getInst]
      foreach iterm [$leaf getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $old
    }
  }
  $driver swapMaster [$::db findMaster $size]
  foreach cell [early_chain $name] {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      $iterm disconnect
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $cell
  }
  [$driver findITerm A] disconnect
  lassign [pin_point $pin_iterm] x y
  set input [$driver findITerm A]
  for {set index 1} {$index <= $count} {incr index} {
    set cell [odb::dbInst_create $::block [$::db findMaster $::sram_early_delay] ${name}_d$index]
    set net [odb::dbNet_create $::block [string map {clkbuf_ clknet_} $name]_d$index]
    $net setSigType CLOCK
    place_cell $cell $x $y
    [$cell findITerm X] connect $net
    $input connect $net
    set input [$cell findITerm A]
  }
  $input connect $tap
  estimate_parasitics -$::early_parasitics
}

# the offset of a pin against the earliest capture register of its macro, and its transition
proc early_offset {inst port} {
  set pin [clean_name [$inst getName]]/$port
  return [list [expr {[earliest_capture $inst] - [latency $pin]}] [get_property [get_pins $pin] slew_max]]
}

# the driver size and delay chain at a tap: the fewest cells that bring the pin inside its window
# with the guard on both sides, and of those the nearest the middle; else the nearest the middle;
# returns {miss size count}, or nothing where no driver keeps the transition within the limit
proc early_choose {name pin_iterm tap inst port need} {
  set best {}
  for {set count 0} {$count <= $::sram_early_delays} {incr count} {
    foreach size $::sram_early_drivers {
      early_configure $name $pin_iterm $tap $size $count
      if {$port eq "A_CLK"} {
        set need [sram_need $inst]
      }
      lassign [early_offset $inst $port] offset slew
      if {$slew > $::cts_slew_limit} {
        continue
      }
      set low [expr {$need + $::sram_early_margin + $::sram_early_guard}]
      set high [expr {$need + $::sram_early_margin + $::sram_early_window - $::sram_early_guard}]
      set middle [expr {$need + $::sram_early_margin + $::sram_early_window / 2.0}]
      set inside [expr {$offset >= $low && $offset <= $high}]
      set rank [list [expr {!$inside}] [expr {$inside ? $count : 0}] [expr {abs($offset - $middle)}]]
      if {$best eq "" || [rank_less $rank [lindex $best 0]]} {
        set best [list $rank $size $count]
      }
    }
  }
  if {$best eq ""} {
    return {}
  }
  return [list [lindex $best 0 2] [lindex $best 1] [lindex $best 2]]
}

proc rank_less {a b} {
  foreach x $a y $b {
    if {$x < $y} {
      return 1
    }
    if {$x > $y} {
      return 0
    }
  }
  return 0
}

# an early pin's driver set to the choice of early_choose, reported against its window; one
# outside it stops the flow
proc early_settle {key name pin_iterm tap inst port need} {
  set best [early_choose $name $pin_iterm $tap $inst $port $need]
  if {$best eq ""} {
    fail "$key $port: no driver keeps the transition at the pin within $::cts_slew_limit ns"
  }
  lassign $best miss size count
  early_configure $name $pin_iterm $tap $size $count
  if {$port eq "A_CLK"} {
    set need [sram_need $inst]
  }
  lassign [early_offset $inst $port] offset slew
  set low [expr {$need + $::sram_early_margin}]
  set high [expr {$low + $::sram_early_window}]
  puts [format "%-13s %-5s early %.3f ns for a need of %.3f (window %.3f to %.3f), tap %s, %s, %d delay buffers, transition %.3f" \
    $key $port $offset $need $low $high [$tap getName] $size $count $slew]
  if {$offset < $low || $offset > $high} {
    fail [format "%s %s: early by %.3f ns, outside its window of %.3f to %.3f" $key $port $offset $low $high]
  }
  return $need
}

# nets that may feed an early pin: those of the tree above the leaves in the pin's own branch below
# its nearest clock gate, reached from there through buffers alone, each with room under the
# fan-out limit and a pin within the span of the macro's, the nearest first
proc early_taps {pin_iterm name} {
  set above [nets_above [$pin_iterm getNet]]
  set start [lindex $above end]
  foreach net $above {
    set driver [[net_driver $net] getInst]
    if {[llength [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? 1 : [continue]}}]] > 1} {
      set start $net
      break
    }
  }
  lassign [pin_point $pin_iterm] px py
  set taps {}
  set front [list $start]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      set loads 0
      set sinks 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match ${name}* [$inst getName]]} {
          continue
        }
        incr loads
        set output [clock_output $inst]
        if {$output eq "NULL"} {
          incr sinks
        } elseif {[llength [lmap term [$inst getITerms] {expr {[$term isInputSignal] && [$term getNet] ne "NULL" ? 1 : [continue]}}]] == 1
                  && ![string match clkbuf_early_* [$inst getName]]} {
          lappend next [$output getNet]
        }
      }
      # the stub from the net's nearest pin to the macro's, which the tap adds to the net's load
      set stub {}
      foreach iterm [$net getITerms] {
        lassign [pin_point $iterm] x y
        set length [expr {abs($x - $px) + abs($y - $py)}]
        if {$stub eq "" || $length < $stub} {
          set stub $length
        }
      }
      if {$sinks == 0 && $loads < $::cts_fanout && $stub <= $::sram_early_span} {
        lappend taps [list $net $stub]
      }
    }
    set front $next
  }
  return [lmap tap [lsort -real -index 1 $taps] {lindex $tap 0}]
}

# each SRAM clock pin gets a driver of its own at the nearest tap that, with the driver and delay
# chain of early_choose, brings it inside its window; the read pin of a macro sets the need, and its
# write pin keeps the same window
proc early_sram_pins {} {
  foreach inst [sram_instances] {
    set key [macro_key $inst]
    set need [sram_need $inst]
    foreach port {A_CLK B_CLK} {
      set pin_iterm [$inst findITerm $port]
      if {$pin_iterm eq "NULL" || [$pin_iterm getNet] eq "NULL"} {
        continue
      }
      set name clkbuf_early_${key}_[string tolower $port]
      set chosen {}
      foreach tap [early_taps $pin_iterm $name] {
        set best [early_choose $name $pin_iterm $tap $inst $port $need]
        if {$best ne "" && [lindex $best 0] <= $::sram_early_window / 2.0 - $::sram_early_guard} {
          set chosen $tap
          break
        }
      }
      if {$chosen eq ""} {
        fail [format "%s %s: no tap of the tree within reach brings it inside its window over a need of %.3f ns" $key $port $need]
      }
      set need [early_settle $key $name $pin_iterm $chosen $inst $port $need]
    }
  }
}

# the same choice again at the same taps, once the tree is balanced on the routes
proc early_retune {} {
  foreach inst [sram_instances] {
    set key [macro_key $inst]
    set need [sram_need $inst]
    foreach port {A_CLK B_CLK} {
      set name clkbuf_early_${key}_[string tolower $port]
      set driver [$::block findInst $name]
      if {$driver eq "NULL"} {
        continue
      }
      set chain [early_chain $name]
      set first [expr {[llength $chain] ? [lindex $chain end] : $driver}]
      set tap [[$first findITerm A] getNet]
      set need [early_settle $key $name [$inst findITerm $port] $tap $inst $port $need]
    }
  }
}
# repairs run with scan_en free, so that the shift paths into SCD get hold repair too, and with extra
# hold uncertainty at the SRAM clock pins, whose hold at the slow corner is near 1 ns
proc enter_repair_mode {} {
  unset_case_analysis [get_ports $::scan_enable]
  set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::sram_hold_margin}] [get_pins [sram_clock_pins]]
}

proc leave_repair_mode {} {
  set_case_analysis 0 [get_ports $::scan_enable]
  unset_clock_uncertainty -hold [get_pins [sram_clock_pins]]
}
