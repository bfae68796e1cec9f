# setup endpoints of a layout by class of path, at the slow corner: for each
# class, the endpoints that fail, those within CLASS_NEAR ns of failing, all that it has, and the
# worst slack with its path; the layout is a DEF (CLASS_DEF) or a stage database (CLASS_DB), timed with
# CLASS_SDC on extracted wires or those of global route (CLASS_PARASITICS)
source [file normalize [file join [file dirname [info script]] .. flow setup.tcl]]

set corners slow
if {[info exists ::env(CLASS_DB)]} {
  read_physical
  read_timing
  read_db $::env(CLASS_DB)
  set_layer_values
} else {
  read_physical
  read_timing
  read_def $::env(CLASS_DEF)
  set_layer_values
}
set ::clock_tree_built 1
read_constraints $::env(CLASS_SDC)
switch $::env(CLASS_PARASITICS) {
  global { estimate_parasitics -global_routing }
  extracted { extract_parasitics -ext_model_file $extraction_rules -for_timing }
}

set near $::env(CLASS_NEAR)
set report $::env(CLASS_REPORT)

# the macros by instance, each read's class named by its wrapper
set macro_of {}
foreach inst [sram_instances] {
  dict set macro_of [clean_name [$inst getName]] [macro_key $inst]
}

proc owner {pin} {
  return [get_full_name [get_cells -of_objects $pin]]
}

# the register that a pin belongs to, without its bit and the synthesis suffix
proc register_base {instance} {
  regsub {\$.*$} $instance {} base
  regsub {\[[0-9]+\]$} $base {} base
  return $base
}

proc classify {start end start_clock end_clock} {
  set start_port [expr {[llength [get_ports -quiet [get_full_name $start]]] > 0}]
  set end_port [expr {[llength [get_ports -quiet [get_full_name $end]]] > 0}]
  set start_cell [expr {$start_port ? "" : [owner $start]}]
  set end_cell [expr {$end_port ? "" : [owner $end]}]
  set end_pin [lindex [split [get_full_name $end] /] end]
  if {$start_clock ne $end_clock && $start_clock ne "" && $end_clock ne ""} {
    return "crossing $start_clock to $end_clock"
  }
  if {$start_port || $end_port} {
    set port [expr {$start_port ? [get_full_name $start] : [get_full_name $end]}]
    regsub {\[[0-9]+\]$} $port {} port
    return "port [expr {$start_port ? {in} : {out}}] $port"
  }
  if {[dict exists $::macro_of $start_cell]} {
    return "read [dict get $::macro_of $start_cell]"
  }
  if {[dict exists $::macro_of $end_cell]} {
    return "into [dict get $::macro_of $end_cell]"
  }
  if {[string match u_rst_core.* $start_cell] || $end_pin eq "RESET_B"} {
    return "core reset"
  }
  # the samples and references from the reference generator to the four accumulate slices
  if {[regexp {^u_accum_[iq][12]\.(sample|reference)_s8} $end_cell]} {
    return "sample broadcast"
  }
  if {[string match gen_lane* $end_cell]} {
    return "lane [register_base $end_cell]"
  }
  if {[string match u_accum_* $end_cell]} {
    regsub {^u_accum_[iq][12]} [register_base $end_cell] {u_accum_*} base
    return "accumulate $base"
  }
  return "other [lindex [split $end_cell .] 0]"
}

set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
set classes {}
foreach path $ends {
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]
  set end_clock [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]
  set class [classify $start $end $start_clock $end_clock]
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 0 0 $slack [get_full_name $start] [get_full_name $end]]
  }
  lassign [dict get $classes $class] failing close count worst from to
  incr count
  if {$slack < 0} {
    incr failing
  } elseif {$slack < $near} {
    incr close
  }
  if {$slack < $worst} {
    set worst $slack
    set from [get_full_name $start]
    set to [get_full_name $end]
  }
  dict set classes $class [list $failing $close $count $worst $from $to]
}

set channel [open $report w]
puts $channel "# setup at the slow corner, $::env(CLASS_PARASITICS) wires, [get_property [get_clocks clk_core] period] ns clk_core"
puts $channel [format "%-48s %7s %5s %5s %8s  %s" class failing near all worst "worst path"]
set total 0
foreach class [lsort [dict keys $classes]] {
  lassign [dict get $classes $class] failing close count worst from to
  incr total $failing
  puts $channel [format "%-48s %7d %5d %5d %+8.3f  %s -> %s" $class $failing $close $count $worst $from $to]
}
puts $channel "failing endpoints: $total; near: endpoints within $near ns of failing; all: endpoints of the class"
close $channel
puts "path classes: $total failing endpoints, see $report"
