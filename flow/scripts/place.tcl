# Placement stage

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scripts checks.tcl]

load_stage 3_1_gplace

step "electrical repair"
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

step "legalization"
detailed_placement
optimize_mirroring

step "setup repair"
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

step "checks"
check_macros
check_supplies

save_stage 3_2_place
write_def [file join $build_dir 3_2_place.def]
