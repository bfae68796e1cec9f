# B stepping: the A constraints with a wider hold uncertainty and a tighter transition limit
source [file join [file dirname [info script]] frdemod_shift.sdc]

set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.8 [current_design]
