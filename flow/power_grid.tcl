source [file join [file dirname [info script]] setup.tcl]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

load_stage 2_scan

# supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# rows: Metal1 rails, sparse Metal5 straps, TopMetal1 straps as the block's pins
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $core_strap_width -pitch $core_strap_pitch \
  -offset [expr {$core_strap_pitch / 4}]
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset $top_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

set macro_masters {}
foreach inst [sram_instances] {
  lappend macro_masters [[$inst getMaster] getName]
}
set macro_masters [lsort -unique $macro_masters]

# lying macros: Metal5 straps across their upright Metal4 pins
define_pdn_grid -name sram_lying -macro -cells $macro_masters -orient {R0 MX MY R180} -halo $macro_grid_halo -grid_over_boundary
add_pdn_stripe -grid sram_lying -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram_lying -layers {Metal4 Metal5}
add_pdn_connect -grid sram_lying -layers {Metal5 TopMetal1}

# a turned macro has its Metal4 pins west to east, parallel to Metal5, so its Metal5 straps
# lie on top of those pins, at their pitch, and cross the core's TopMetal1
proc bars_of {inst pin} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set bars {}
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "Metal4"} {
        if {[$inst getOrient] eq "R270"} {
          lappend bars [list [expr {$width - [$box xMax]}] [expr {$width - [$box xMin]}]]
        } else {
          lappend bars [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  return [lsort -unique -real -index 0 $bars]
}

set upright {}
foreach inst [sram_instances] {
  if {[$inst getOrient] in {R90 R270}} {
    lappend upright [$inst getName]
    set power_bars [bars_of $inst VDD!]
    set ground_bars [bars_of $inst VSS!]
  }
}
if {[llength $upright] > 0} {
  lassign [lindex $power_bars 0] power_low power_high
  set power_next [lindex $power_bars 1 0]
  foreach bar $ground_bars {
    if {[lindex $bar 0] > $power_high} {
      set ground_low [lindex $bar 0]
      break
    }
  }
  set bar_width [um [expr {$power_high - $power_low}]]
  set bar_pitch [um [expr {$power_next - $power_low}]]
  set bar_gap [um [expr {$ground_low - $power_high}]]
  set bar_offset [um $power_low]
  puts "upright macro straps: width $bar_width, pitch $bar_pitch, gap $bar_gap, offset $bar_offset"
  define_pdn_grid -name sram_upright -macro -cells $macro_masters -orient {R90 R270 MXR90 MYR90} -halo $macro_grid_halo -grid_over_boundary
  add_pdn_stripe -grid sram_upright -layer Metal5 -width $bar_width -pitch $bar_pitch -spacing $bar_gap \
    -offset $bar_offset -starts_with POWER
  add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
  add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}
}

pdngen

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $results/reports/grid_$net.rpt} message]} {
    fail "power grid $net: $message"
  }
}

save_stage 3_grid
