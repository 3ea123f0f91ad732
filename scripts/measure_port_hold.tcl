# Earliest arrival at each partition input, flat at the fast corner
#
# Sourced by measure_flat.tcl in the functional mode at the fast corner, to confirm the partition's minimum input
# delays (constraints/bgu_bank.func.sdc) at every instance.

# Mean early clock arrival at each partition's registers, the reference of its port budgets
proc early {pin} {
  set times {}
  foreach property {arrival_min_rise arrival_min_fall} {
    set time [get_property $pin $property]
    if {$time ne "" && $time ne "INF" && $time ne "-INF"} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}$times]
}
set reference [dict create]
foreach index {0 1 2 3} {
  set times {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match "u_bank$index/*" [get_full_name $pin]]} {
      set time [get_property $pin arrival_min_rise]
      if {$time ne "" && $time ne "INF"} {
        lappend times $time
      }
    }
  }
  dict set reference $index [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "      u_bank%d: %d register clock pins, mean early arrival %.1f ps" $index [llength $times] \
          [dict get $reference $index]]
}

# Earliest arrival at the loads inside each instance, against that partition's reference
set minimum_budgets {
  {lane_req_grant lane_rsp_* lane_sct_grant bank_req_* bank_sct_*} 100
  {lane_term_*} 20
  {rst_n ctl_* bank_load_* bank_drain_ready} 12
}
set stream [open $::env(REPORT_PREFIX).port_hold.csv w]
puts $stream "port,instance,earliest_ps,budget_ps"
set unmeasured 0
set below 0
foreach {patterns budget} $minimum_budgets {
  foreach port [get_pins -quiet [lmap pattern $patterns {string cat u_bank0/ $pattern}]] {
    if {[get_property $port direction] ne "input"} {
      continue
    }
    set name [lindex [split [get_full_name $port] /] end]
    foreach index {0 1 2 3} {
      set earliest ""
      set loads 0
      foreach load [get_pins -quiet -of_objects [get_nets -quiet u_bank$index/$name] -filter "direction == input"] {
        if {[get_property $load is_hierarchical] || ![string match "u_bank$index/*" [get_full_name $load]]} {
          continue
        }
        # Skip the inputs that the top ties
        if {[sta::pin_sim_logic_value $load] in {0 1}} {
          continue
        }
        incr loads
        set time [early $load]
        if {$time ne "" && ($earliest eq "" || $time < $earliest)} {
          set earliest $time
        }
      }
      # Skip the inputs that the partition does not read or the top ties
      if {$loads == 0} {
        continue
      }
      if {$earliest eq ""} {
        incr unmeasured
        continue
      }
      set earliest [expr {$earliest - [dict get $reference $index]}]
      puts $stream [format "%s,u_bank%d,%.1f,%d" $name $index $earliest $budget]
      if {$earliest < $budget} {
        incr below
        puts [format "      u_bank%d/%s arrives %.1f ps after the reference, under its budget of %d ps" \
                $index $name $earliest $budget]
      }
    }
  }
}
close $stream
puts [format "FIGURE flat_fast_inputs_under_minimum_budget %d" $below]
if {$unmeasured > 0} {
  puts "MISS  $unmeasured partition inputs without a timed load"
  set missed 1
}
if {$below > 0} {
  puts "MISS  partition inputs arrive before their minimum budget"
  set missed 1
}
