# D: B1's constraints, since scan shift keeps its 40 ns period in D
source [file join [file dirname [info script]] frdemod_b1_shift.sdc]
