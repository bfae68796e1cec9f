# C: B's constraints, since C is held to the limits of B
source [file join [file dirname [info script]] frdemod_b_shift.sdc]
