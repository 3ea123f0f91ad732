# Scan shift hold stage

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scripts checks.tcl]

# Repair hold in scan shift
#
# The functional constraints hold scan_en at 0, so the paths into the scan
# inputs are timed only here, where both clocks run from one tester clock.
load_stage 4_1_cts 1 $::env(SHIFT_SDC)

step "hold repair in scan shift"
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_supplies

save_stage 4_2_shift
