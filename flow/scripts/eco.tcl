# Timing ECO on the routed database

# Repair setup and hold on the extracted parasitics of the routed layout, then route again only the nets that
# the repair touched. An instance counts as touched when it is new, has another master or has moved; its nets
# lose their wires and the router draws them anew, while every other wire stays as routed.
source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scripts checks.tcl]

load_stage 5_route 1
set block [ord::get_db_block]

proc instance_snapshot {block} {
  set snapshot [dict create]
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

step "extraction before the ECO"
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file [file join $platform_dir rcx_patterns.rules]
extract_parasitics -for_timing
report_stage 5_eco_before

step "repair"
set before [instance_snapshot $block]
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Nets of every new, changed or moved instance lose their wires
set touched_nets [dict create]
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts [format "eco: %d instances new, changed or moved, %d nets to route again" $touched $rerouted]

step "routing of the touched nets"
global_route -end_incremental -congestion_report_file [file join $report_dir 5_eco_congestion.rpt]
set iteration_options {}
if {$detailed_route_iterations > 0} {
  set iteration_options [list -droute_end_iter $detailed_route_iterations]
}
detailed_route {*}$iteration_options {*}[tool_options detailed_route] -output_drc [file join $report_dir 5_eco_drc.rpt] \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1
check_antennas -report_file [file join $report_dir 5_eco_antennas.rpt]

save_stage 5_eco
