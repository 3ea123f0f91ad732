# Layout tool options beyond OpenROAD's

# Bound the clock tree's skew, because the tree builder otherwise spends skew on timing, and the port registers
# must stay within 30 ps of the mean arrival that the port budgets count from.
set tool_options(cts) {-max_skew 30}

# Bound the detailed router by wall time where the level's settings ask for it, because it counts its passes
# anew at each new start, so a pass bound alone did not end the top's routing.
if {[info exists detailed_route_seconds] && $detailed_route_seconds > 0} {
  set tool_options(detailed_route) [list -droute_time_limit $detailed_route_seconds]
}
