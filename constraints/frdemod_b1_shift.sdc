# B1 stepping: B's constraints, since B1 keeps the limits of B
source [file join [file dirname [info script]] frdemod_b_shift.sdc]
