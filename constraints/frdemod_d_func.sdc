# D: B1's constraints with clk_core at 5.787 ns (172.8 MHz), the only change. The files that B1's
# constraints source are read as text, with each line that sources a file of this folder replaced
# by that file's text, and the one line that sets the period of clk_core changed; every budget that
# they derive from the period (the scan ports, the reset and crossing bounds) follows it.
proc d_expand {folder name} {
  set channel [open [file join $folder $name]]
  set lines [split [read $channel] \n]
  close $channel
  set text {}
  foreach line $lines {
    if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> inner]} {
      append text [d_expand $folder $inner] \n
    } else {
      append text $line \n
    }
  }
  return $text
}
set d_text [d_expand [file dirname [info script]] frdemod_b1_func.sdc]
if {[regsub -all -line {^set core_period 6\.944$} $d_text {set core_period 5.787} d_text] != 1} {
  error "frdemod_d_func.sdc: B1's constraints do not set the period of clk_core in one line"
}
eval $d_text
