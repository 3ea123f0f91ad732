# Global placement stage

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scripts checks.tcl]
source [file join $flow_dir scripts dft.tcl]

load_stage 2_2_scan

set regions [file join $flow_dir $design regions.tcl]
if {[file exists $regions]} {
  step "placement regions"
  source $regions
}

step "global placement"
global_placement -timing_driven -density $place_density

step "scan chains"
source [file join $flow_dir $design scan.tcl]

step "checks"
check_constrained
check_macros
check_supplies 0

save_stage 3_1_gplace
write_def [file join $build_dir 3_1_gplace.def]
write_verilog [file join $build_dir 3_1_gplace.v]
