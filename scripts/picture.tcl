set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  foreach dir [list $platform_dir/lef $sram_dir/lef] {
    if {[file exists $dir/$master.lef]} {
      read_lef $dir/$master.lef
      break
    }
  }
}
read_def $::env(PICTURE_DEF)

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1000}]

# without a GUI the display controls are fixed, so the grid is left out of the database instead
if {!([info exists ::env(PICTURE_GRID)] && $::env(PICTURE_GRID))} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
    }
  }
}

save_image -width $width $::env(PICTURE_PNG)
