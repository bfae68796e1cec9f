source [file join [file dirname [info script]] setup.tcl]
set_thread_count $::env(VIEW_THREADS)

read_physical
read_db $::env(VIEW_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
