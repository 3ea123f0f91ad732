# Timing ECO of the top, with the partitions' inputs padded to their minimum budgets
#
# The top's hold repair sees only the hold arcs of the partition's timing view, not the minimum input delays that
# the partition was closed on, so two response bits of u_bank3 once arrived 3.4 ps under their budget in flat
# timing while both levels met hold. Pad each input that arrives too soon, then route only those nets.

source [file join [file dirname [info script]] eco.tcl]
source [file join $bank_views bgu_bank.reference.tcl]

# Earliest arrival at a pin over both edges, or empty
proc early_arrival {pin} {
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

# Budgeted inputs that arrive less than the margin after their budget, as pin and shortfall in ps
proc budget_shortfalls {} {
  set short {}
  foreach inst [macros_of bgu_bank] {
    set name [$inst getName]
    set clock_pin [get_pins $name/clk]
    set reference [expr {[early_arrival $clock_pin] + $::partition_register_reference}]
    foreach {patterns budget} $::partition_input_budgets {
      foreach pin [get_pins -quiet [lmap pattern $patterns {string cat $name/ $pattern}]] {
        if {[get_property $pin direction] ne "input" || [sta::pin_sim_logic_value $pin] in {0 1}} {
          continue
        }
        set time [early_arrival $pin]
        if {$time eq ""} {
          continue
        }
        set shortfall [expr {$reference + $budget + $::partition_budget_margin - $time}]
        if {$shortfall > 0} {
          lappend short $pin $shortfall
        }
      }
    }
  }
  return $short
}

step "partition inputs against their minimum budgets"
for {set round 1} {$round <= $partition_budget_rounds} {incr round} {
  set short [budget_shortfalls]
  puts [format "eco: budget round %d, %d partition inputs less than %.0f ps past their minimum budget" \
          $round [expr {[llength $short] / 2}] $partition_budget_margin]
  if {[llength $short] == 0} {
    break
  }
  foreach {pin shortfall} $short {
    puts [format "eco:   %s %.1f ps short" [get_full_name $pin] $shortfall]
  }
  set ::budget_pins [dict keys $short]
  eco_repair_and_route 5_eco_budget$round {
    foreach pin $::budget_pins {
      insert_buffer -buffer_cell $::budget_buffer -load_pins $pin -buffer_name budget_pad -net_name budget_pad
    }
  }
  extract_parasitics -for_timing
  reread_constraints
  report_stage 5_eco_budget$round
}
set short [budget_shortfalls]
if {[llength $short] > 0} {
  puts [format "eco: %d partition inputs still less than %.0f ps past their minimum budget" \
          [expr {[llength $short] / 2}] $partition_budget_margin]
}

save_stage 5_eco
