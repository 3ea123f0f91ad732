# Layout tool options beyond OpenROAD's

# Bound the clock tree's skew, because the tree builder otherwise spends skew on timing, and the port registers
# must stay within 30 ps of the mean arrival that the port budgets count from.
set tool_options(cts) {-max_skew 30}

# Bound the detailed router by wall time where the level's settings ask for it, because it counts its passes
# anew at each new start, so a pass bound alone did not end the top's routing.
if {[info exists detailed_route_seconds] && $detailed_route_seconds > 0} {
  set tool_options(detailed_route) [list -droute_time_limit $detailed_route_seconds]
}

# Let the repair on the routed database spend area on the last setup misses, because at 42% utilization the
# partition has room, and the default price of area stopped the repair with 660 endpoints still failing
# (RSZ-9933); high effort runs more rounds.
set tool_settings(eco) {{set_opt_config -area_per_period 20 -effort high -keep_port_buffers 1}}

# Keep every port's own buffer through later repairs, because setup repair took out the one of lane_req_grant
# and sign-off's electrical check then found a port that meets logic with no buffer.
# Price a 1% of period at 20% of area and close the ends within reach, because with the default price the repair
# behind the tree stopped at -58.9 ps with 17,410 um2 free (RSZ-9933), and only from a price of 10 does it tune the
# clock tree for a miss of up to 8%. High effort runs more rounds of setup repair.
set tool_settings(place) {
  {set_opt_config -keep_port_buffers 1 -area_per_period 20 -close_reachable 1}
  {set_effort high}
}
set tool_settings(cts) $tool_settings(place)
set tool_settings(route) $tool_settings(place)

# In the routed-database ECOs, pad only the ends that miss the hold margin. In shift the ECO padded 553 ends that
# met hold "for coupling and variation", and 385 of its buffers landed on functional paths that it does not time,
# which took the partition from +0.1 to -46.2 ps in function. In function a round that found 29 ends under the
# margin put in 1,182 hold buffers, and the routes of what they touched undid the round's setup repair.
set tool_options(eco_hold) {-hold_missed_only}

# Trials for the routed-database ECO's rounds: a round that ends worse on its routed wires is taken back, wires
# and all, because rerouted nets came out up to ten times as long as their pins lie apart
proc eco_trial {action} {
  switch -- $action {
    begin {begin_trial}
    keep {end_trial -keep}
    undo {end_trial -undo}
  }
}

# The layout tool's own repair of a routed database, in place of the flow's rounds: it repairs on the extraction,
# routes what it changed, extracts again and takes back a round that ends worse, and it routes late nets that
# went round anew. On the 46% partition's routed database the flow's rounds took setup from -11.2 to -24.2 ps
# and were taken back with 31 slew violations left; this repair ended at +1.5 ps with none, in a minute at six
# threads (runs/partition-density.rst).
proc eco_tool_repair {stage} {
  repair_routed_timing -rounds $::eco_rounds -more_rounds -all_gains \
    -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
    -extract_args [list -ext_model_file [file join $::platform_dir rcx_patterns.rules]] \
    -hold_args $::tool_options(eco_hold) \
    -design_args [list -slew_margin $::slew_margin -cap_margin $::cap_margin] \
    -route_args [list -droute_end_iter $::detailed_route_iterations]
}
