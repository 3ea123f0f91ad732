# Clock tree stage

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scripts checks.tcl]
source [file join $flow_dir scripts clock_lib.tcl]

load_stage 3_2_place
tool_settings cts

step "clock tree"
set held [hold_memory_clocks]
source [file join $flow_dir $design clock.tcl]
hang_memory_clocks $held $memory_clock_buffer
detailed_placement
set_propagated_clock [all_clocks]

step "constraints behind the tree"
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency > [file join $report_dir 4_clock_latency.rpt]

step "timing repair"
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_supplies

save_stage 4_1_cts
