source [file join [file dirname [info script]] setup.tcl]

load_stage 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]

set enable_port [$block findBTerm $scan_enable]
if {$enable_port eq "NULL"} {
  fail "no port $scan_enable"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable]
  $enable_port connect $enable_net
}

# the swap must come before the power grid, so instances are rebuilt rather than resized
foreach {plain scan} $scan_flops {
  set scan_master($plain) [$db findMaster $scan]
}

set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![info exists scan_master($plain)]} {
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master($plain) $name]
  foreach {pin net} $pins {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $enable_net
  incr swapped
}
puts "swapped $swapped flops to scan flops"

# every register left must already be a scan flop
set scan_names [dict values $scan_flops]
set plain_left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isBlock] || $master in $scan_names || [string match *lgcp* $master]} {
    continue
  }
  if {[[$inst getMaster] isSequential]} {
    lappend plain_left "[clean_name [$inst getName]] ($master)"
  }
}
foreach item $plain_left {
  puts "not a scan flop: $item"
}
if {[llength $plain_left] > 0} {
  fail "[llength $plain_left] flops have no scan twin"
}

# clock gates take their test enable from scan_en too, through the buffers and inverter pairs of synthesis
proc buffered_source {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net $inversions]
}

set loose_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lassign [buffered_source [[$inst findITerm SCE] getNet]] net inversions
    if {$net eq "NULL" || [$net getName] ne [$enable_net getName] || $inversions % 2} {
      puts "clock gate without scan_en: [clean_name [$inst getName]]"
      incr loose_gates
    }
  }
}
if {$loose_gates > 0} {
  fail "$loose_gates clock gates lack the test enable"
}

save_stage 2_scan
