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
#
# Where a stage names ::eco_free_controls (ports and the values that its constraints hold them at), the
# violations are counted with those ports free: sign-off counts the slew of the scan enable's tree in every mode,
# and a shift round that left one of its buffers at 333.6 ps against 320 counted none with the enable held.
proc eco_score {} {
  set slack [expr {min([sta::worst_slack_cmd max], [sta::worst_slack_cmd min]) / 1e-12}]
  if {[info exists ::eco_free_controls]} {
    unset_case_analysis [get_ports [dict keys $::eco_free_controls]]
  }
  set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {[info exists ::eco_free_controls]} {
    dict for {port value} $::eco_free_controls {
      set_case_analysis $value [get_ports $port]
    }
  }
  return [list $violations $slack]
}

# Timing of the database at hand in another mode, from a session of its own
#
# The shift ECO times shift alone. At 46% utilization its slew repair put buffers on functional paths, which took
# the partition's functional setup from -11.2 to -70.9 ps unseen (runs/partition-density.rst). A session holds one
# mode's constraints, and the functional ones read into the shift session would leave their hold exceptions (the
# top's reset pins) in force for shift's hold repair. So a second session of the same program reads the database
# with the other mode's constraints, extracts it and times it. Returns the worst setup and hold slack, in ps; a
# session that fails or prints no result stops the stage.
proc eco_judge {stage sdc} {
  set name ${stage}_judge
  set database [file join $::build_dir $name.odb]
  set log [file join $::report_dir $name.log]
  write_db $database
  set ::env(JUDGE_STAGE) $name
  set ::env(JUDGE_SDC) $sdc
  set command [list [info nameofexecutable] -no_init -no_splash -exit -threads [thread_count] \
                 [file join $::flow_dir scripts eco_judge.tcl]]
  set failed [catch {exec {*}$command > $log 2>@1} message]
  file delete $database
  if {$failed} {
    error "eco: judging $stage in $sdc failed ($message); see $log"
  }
  set stream [open $log]
  set text [read $stream]
  close $stream
  if {![regexp -line {^judge: setup (\S+) ps, hold (\S+) ps$} $text -> setup hold] ||
      ![string is double -strict $setup] || ![string is double -strict $hold]} {
    error "eco: judging $stage in $sdc gave no result; see $log"
  }
  return [list $setup $hold]
}

# Score of the routed design, judged also in the mode of ::eco_judge_sdc where a stage names one
proc eco_judged_score {stage} {
  set score [eco_score]
  if {[info exists ::eco_judge_sdc]} {
    lassign [eco_judge $stage $::eco_judge_sdc] setup hold
    puts [format "eco: %s judged in %s: setup %.1f ps, hold %.1f ps" $stage [file tail $::eco_judge_sdc] $setup $hold]
    lset score 1 [expr {min([lindex $score 1], $setup, $hold)}]
  }
  return $score
}

# Whether score a is worse than score b in either of its parts
#
# A round that took the slew violations from 4 to 2 took the worst slack from -1.1 to -17.1 ps, so a round must
# lose in neither. A slack that stays met counts as met: in the release layout the shift round padded shift hold
# from 3.5 to 6.5 ps and left functional setup at 1.7 ps, where it had been 2.4.
proc eco_worse {a b} {
  lassign $a violations_a slack_a
  lassign $b violations_b slack_b
  return [expr {$violations_a > $violations_b || min($slack_a, 0.0) < min($slack_b, 0.0) - 0.5}]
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
  set score [eco_judged_score ${stage}_before]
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
    set new [eco_judged_score ${stage}_round$round]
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

# Nets of the trees that the named ports drive, through buffers and inverters
proc test_control_nets {ports} {
  set block [ord::get_db_block]
  set found [dict create]
  set queue {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "no port $port"
    }
    lappend queue [$bterm getNet]
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict values $found]
}

# Hold every signal net but the given ones as it is, and return those held
proc hold_nets_except {nets} {
  set keep [dict create]
  foreach net $nets {
    dict set keep [$net getName] 1
  }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [dict exists $keep [$net getName]]} {
      continue
    }
    $net setDoNotTouch 1
    lappend held $net
  }
  return $held
}

proc release_nets {nets} {
  foreach net $nets {
    $net setDoNotTouch 0
  }
}
