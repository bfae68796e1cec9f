# E: B's constraints, since E is held to the limits of B
source [file join [file dirname [info script]] frdemod_b_shift.sdc]
