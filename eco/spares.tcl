proc cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no spare cell $name"
  }
  return $inst
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the plan for the router's session and the splice: its lines, then each changed net with its kind
proc write_plan {path plan changed} {
  set file [open $path w]
  foreach line $plan {
    puts $file $line
  }
  dict for {net kind} $changed {
    puts $file [list net $net $kind]
  }
  close $file
}
