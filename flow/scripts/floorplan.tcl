# Floorplan stage

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scripts checks.tcl]
source [file join $flow_dir scripts dft.tcl]

step "read the netlist and constraints"
read_libraries
read_verilog $::env(NETLIST)
link_design $top_module
read_checked_sdc $::env(SDC)
check_constrained

step "outline and macros"
source [file join $flow_dir $design floorplan.tcl]
check_macros

step "taps"
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

step "power grid"
source [file join $flow_dir $design pdn.tcl]
check_supplies

step "pins"
source [file join $flow_dir $design pins.tcl]

save_stage 2_1_floorplan
