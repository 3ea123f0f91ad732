# Netlist of a saved stage

source [file join [file dirname [info script]] .. .. flow scripts common.tcl]

read_libraries slow
read_db $::env(DB)
write_verilog $::env(OUT)
puts "scan: netlist of $::env(DB) in $::env(OUT)"
