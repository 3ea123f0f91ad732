# DEF of a saved stage

source [file join [file dirname [info script]] common.tcl]

read_libraries slow
read_db $::env(DB)
write_def $::env(OUT)
