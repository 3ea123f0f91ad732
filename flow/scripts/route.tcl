# Routing stage

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scripts checks.tcl]

load_stage 4_2_shift 1
tool_settings route

step "global route"
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set congestion_options {}
if {$route_allow_congestion} {
  set congestion_options -allow_congestion
}
global_route -congestion_report_file [file join $report_dir 5_congestion.rpt] -verbose {*}$congestion_options

step "repair on global routes"
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

step "antenna repair"
repair_antennas -ratio_margin 10
check_placement -verbose

step "detailed route"
set iteration_options {}
if {$detailed_route_iterations > 0} {
  set iteration_options [list -droute_end_iter $detailed_route_iterations]
}
detailed_route {*}$iteration_options {*}[tool_options detailed_route] -output_drc [file join $report_dir 5_route_drc.rpt] \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1
check_antennas -report_file [file join $report_dir 5_antennas.rpt]

save_stage 5_route
