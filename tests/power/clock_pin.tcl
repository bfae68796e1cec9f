proc fail {message} {
  puts "CLOCK PIN POWER FAIL: $message"
  exit 1
}

foreach name {CLOCK_PIN_LIB CLOCK_PIN_LEFS CLOCK_PIN_PERIOD CLOCK_PIN_SLEW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach lef $::env(CLOCK_PIN_LEFS) {
  read_lef $lef
}
read_liberty $::env(CLOCK_PIN_LIB)
read_verilog [file join [file dirname [info script]] clock_pin.v]
link_design clock_pin

# idle flops: only the clock moves, with the data and reset pins and both outputs held
create_clock -name clock -period $::env(CLOCK_PIN_PERIOD) [get_ports clock]
set_clock_transition $::env(CLOCK_PIN_SLEW) [get_clocks clock]
foreach {port duty} {data 0 reset_n 1 scan_data 0 scan_enable 0} {
  set_power_activity -input_ports $port -density 0 -duty $duty
}
foreach {pin duty} {scan_flop/Q 0 plain_flop/Q 0 plain_flop/Q_N 1} {
  set_power_activity -pins $pin -density 0 -duty $duty
}

foreach name {scan_flop plain_flop} {
  set cell [get_cells $name]
  set activity [get_property [get_pins $name/CLK] activity]
  puts [format "clock pin %s %s %.6e W at %.6e toggles a second" $name [get_property $cell ref_name] \
          [lindex [sta::instance_power $cell [sta::cmd_scene]] 0] [lindex $activity 0]]
}
puts "CLOCK PIN POWER DONE"
