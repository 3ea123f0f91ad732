# Scan flop stage

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scripts checks.tcl]
source [file join $flow_dir scripts dft.tcl]

load_stage 2_1_floorplan

step "scan flops"
scan_swap $scan_exclude_patterns
check_supplies 0

save_stage 2_2_scan
