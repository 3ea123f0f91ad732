# Placement stage

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scripts checks.tcl]

load_stage 3_1_gplace
tool_settings place

step "port buffers"
buffer_ports -inputs -buffer_cell $port_buffer
buffer_ports -outputs -buffer_cell $output_port_buffer

# Free the test controls while the nets are repaired
#
# The functional constraints hold scan_en and test_mode constant, and repair leaves such nets as they are, so
# scan_en would reach thousands of scan enables without a buffer tree.
step "electrical repair"
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 $test_controls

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
