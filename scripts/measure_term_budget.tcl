# Term data arrival against its outside budget, flat at the slow corner
#
# Sourced by measure_flat.tcl in the functional mode at the slow corner. The partition's constraints give the term
# data 72% of the period outside (constraints/bgu_bank.func.sdc), which the spine's side of the path must keep.

set term_budget_pct 72.0
if {[info exists ::env(TERM_DATA_BUDGET_PCT)]} {
  set term_budget_pct $::env(TERM_DATA_BUDGET_PCT)
}
set period 937.5

# Latest arrival at the loads of each term data pin, against the mean late clock arrival of that partition
set latest_pct 0.0
set latest_name ""
set over 0
foreach index {0 1 2 3} {
  set times {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match "u_bank$index/*" [get_full_name $pin]]} {
      set time [get_property $pin arrival_max_rise]
      if {$time ne "" && $time ne "INF"} {
        lappend times $time
      }
    }
  }
  set reference [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set measured 0
  foreach port [get_pins u_bank$index/lane_term_data*] {
    set name [lindex [split [get_full_name $port] /] end]
    set latest ""
    foreach load [get_pins -quiet -of_objects [get_nets -quiet u_bank$index/$name] -filter "direction == input"] {
      if {[get_property $load is_hierarchical] || ![string match "u_bank$index/*" [get_full_name $load]]} {
        continue
      }
      foreach property {arrival_max_rise arrival_max_fall} {
        set time [get_property $load $property]
        if {$time ne "" && $time ne "INF" && $time ne "-INF" && ($latest eq "" || $time > $latest)} {
          set latest $time
        }
      }
    }
    if {$latest eq ""} {
      continue
    }
    incr measured
    set pct [expr {100.0 * ($latest - $reference) / $period}]
    if {$pct > $latest_pct} {
      set latest_pct $pct
      set latest_name u_bank$index/$name
    }
    if {$pct > $term_budget_pct} {
      incr over
    }
  }
  if {$measured == 0} {
    puts "MISS  no timed load on the term data pins of u_bank$index"
    set missed 1
  }
}
puts [format "      latest term data: %s at %.1f%% of the period after its partition's mean clock arrival" \
        $latest_name $latest_pct]
puts [format "FIGURE flat_slow_term_data_latest_pct %.1f" $latest_pct]
if {$over > 0} {
  puts [format "MISS  %d term data pins arrive later than their %.1f%% outside budget" $over $term_budget_pct]
  set missed 1
}
