# Timing ECO on a routed database
#
# A repair on the extracted parasitics of the routed layout is followed by a route of only the nets that it
# touched. An instance counts as touched when it is new, has another master or has moved; its nets lose their
# wires and the router draws them anew, while every other wire stays as routed.

proc instance_snapshot {block} {
  set snapshot [dict create]
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

# Extract the routed wires
proc eco_extract {stage} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_extraction_rules_file [file join $::platform_dir rcx_patterns.rules]
  extract_parasitics -for_timing
  reread_constraints
  report_stage ${stage}_before
}

# Run a repair script, then route what it touched
proc eco_repair_and_route {stage repair} {
  set block [ord::get_db_block]
  set before [instance_snapshot $block]
  global_route -start_incremental
  uplevel #0 $repair
  detailed_placement
  check_placement -verbose

  # Strip the wires of every net on a new, changed or moved instance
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
  dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts [format "eco: %s, %d instances new, changed or moved, %d nets to route again" \
          $stage $touched [dict size $touched_nets]]

  # Route the touched nets
  global_route -end_incremental -congestion_report_file [file join $::report_dir ${stage}_congestion.rpt]
  set iteration_options {}
  if {$::detailed_route_iterations > 0} {
    set iteration_options [list -droute_end_iter $::detailed_route_iterations]
  }
  detailed_route {*}$iteration_options {*}[tool_options detailed_route] \
    -output_drc [file join $::report_dir ${stage}_drc.rpt] \
    -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
    -top_routing_layer [lindex [split $::signal_layers -] 1] \
    -verbose 1
  check_antennas -report_file [file join $::report_dir ${stage}_antennas.rpt]
  return $touched
}

# Score of the routed design on its extraction: slew and capacitance violations, then the worst slack of setup
# and hold, in ps
proc eco_score {} {
  set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set slack [expr {min([sta::worst_slack_cmd max], [sta::worst_slack_cmd min]) / 1e-12}]
  return [list $violations $slack]
}

# Whether score a is worse than score b in either of its parts
#
# A round that took the slew violations from 4 to 2 took the worst slack from -1.1 to -17.1 ps, so a round must
# lose in neither.
proc eco_worse {a b} {
  lassign $a violations_a slack_a
  lassign $b violations_b slack_b
  return [expr {$violations_a > $violations_b || $slack_a < $slack_b - 0.5}]
}

# Rounds of repair and route, each judged on a new extraction of its routed wires
#
# The router drew some of the nets that a round touched far longer than their pins lie apart (a 23 um hop of a
# scan chain as 243 um of wire, a memory address as 250 um), so a round can end worse on its routed wires than
# its own extraction foretold. Each round is judged on the extraction after its routing: a round that ends
# worse is taken back where the layout tool offers trials (eco_trial in the tool hooks), and the rounds stop.
# The first round always runs, since its repairs include limits that the score does not count (the slew of
# the scan enable's tree, which the constraints hold constant); later ones run while something fails and the
# last round touched something. A scan hop of 25 um that the router drew as 168 um kept one slew violation
# through a round that buffered it once.
proc eco_rounds {stage repair rounds} {
  set trials [llength [info procs ::eco_trial]]
  set score [eco_score]
  puts "eco: $stage before the rounds: [lindex $score 0] slew and capacitance violations, worst slack [format %.1f [lindex $score 1]] ps"
  for {set round 1} {$round <= $rounds} {incr round} {
    if {$round > 1 && [lindex $score 0] == 0 && [lindex $score 1] >= 0} {
      puts "eco: $stage meets its checks, no round $round"
      return
    }
    if {$trials} {
      eco_trial begin
    }
    set ::eco_round $round
    set touched [eco_repair_and_route ${stage} $repair]
    extract_parasitics -for_timing
    reread_constraints
    report_stage ${stage}_round$round
    set new [eco_score]
    puts "eco: $stage round $round touched $touched instances: [lindex $new 0] slew and capacitance violations, worst slack [format %.1f [lindex $new 1]] ps"
    if {$trials && [eco_worse $new $score]} {
      eco_trial undo
      puts "eco: $stage round $round taken back"
      return
    }
    if {$trials} {
      eco_trial keep
    }
    if {$touched == 0} {
      return
    }
    set score $new
  }
}
