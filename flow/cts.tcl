source [file join [file dirname [info script]] setup.tcl]

load_stage 6_place
read_constraints $::env(SDC_FUNC)
set_dont_use $dont_use
estimate_parasitics -placement

set block [ord::get_db_block]

clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
  -distance_between_buffers $cts_buffer_distance -max_skew $cts_max_skew -no_tree_balance

# a clock with only a few registers can be left without a tree
foreach clock_port {clk_core clk_ring} {
  set net [[$block findBTerm $clock_port] getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
      incr buffered
    }
  }
  if {$buffered == 0} {
    puts "$clock_port has no tree: one buffer inserted at its port"
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 \
      -buffer_name ${clock_port}_root -net_name ${clock_port}_root
  }
}

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement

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

# macro clock pins against the registers that capture their outputs
proc sram_balance {} {
  set report {}
  foreach inst [sram_instances] {
    set captures [capture_clock_pins $inst]
    set sum 0.0
    foreach pin $captures {
      set sum [expr {$sum + [latency $pin]}]
    }
    set mean [expr {$sum / max(1, [llength $captures])}]
    foreach port {A_CLK B_CLK} {
      set iterm [$inst findITerm $port]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [clean_name [$inst getName]]/$port
      lappend report [list [macro_key $inst] $pin [latency $pin] $mean [llength $captures]]
    }
  }
  return $report
}

# an SRAM clock pin that comes early gets a buffer in front of it; a late one stops the flow
proc check_sram_balance {mend} {
  foreach item [sram_balance] {
    lassign $item key pin pin_latency capture_latency count
    set skew [expr {$pin_latency - $capture_latency}]
    puts [format "%-13s %-5s clock %.3f ns, %4d capture registers at %.3f ns, skew %+.3f" \
      $key [lindex [split $pin /] end] $pin_latency $count $capture_latency $skew]
    if {$mend && $skew < -$::sram_skew_limit} {
      set name [string map {. _ / _} $pin]_delay
      insert_buffer -load_pins [get_pins $pin] -buffer_cell $::sram_clock_delay \
        -buffer_name $name -net_name $name
      puts "  delayed by $::sram_clock_delay"
    } elseif {abs($skew) > $::sram_skew_limit} {
      fail "the clock at $pin is [format %+.3f $skew] ns off its capture registers"
    }
  }
}
check_sram_balance 1
estimate_parasitics -placement

report_clock_skew > $results/reports/cts_skew.rpt
write_figures cts_tree

# timing repair
enter_repair_mode
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

# back to the functional mode for the figures
leave_repair_mode
estimate_parasitics -placement
check_sram_balance 0
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $results/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $results/reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/cts_drv.rpt
write_figures cts

save_stage 7_cts
