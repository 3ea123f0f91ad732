# Flat timing and clock figures across both levels

source [file join [file dirname [info script]] flat_design.tcl]

# Slack
set setup [expr {[sta::worst_slack_cmd max] / 1e-12}]
set setup_total [expr {[sta::total_negative_slack_cmd max] / 1e-12}]
set hold [expr {[sta::worst_slack_cmd min] / 1e-12}]
puts [format "FIGURE flat_%s_%s_setup_wns_ps %.1f" $mode $corner $setup]
puts [format "FIGURE flat_%s_%s_setup_tns_ps %.1f" $mode $corner $setup_total]
puts [format "FIGURE flat_%s_%s_hold_wns_ps %.1f" $mode $corner $hold]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $::env(REPORT_PREFIX).setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $::env(REPORT_PREFIX).hold.rpt

# Name the crossbar hops between the far corners and the grant paths
#
# u_bank0 stands in the southwest corner and u_bank3 in the northeast, so their requests and scatters cross the
# whole spine in one cycle.
set named [open $::env(REPORT_PREFIX).paths.rpt w]
close $named
proc named_path {title args} {
  set stream [open $::env(REPORT_PREFIX).paths.rpt a]
  puts $stream "\n==== $title"
  close $stream
  report_checks -path_delay max -format full_clock_expanded {*}$args >> $::env(REPORT_PREFIX).paths.rpt
  set paths [find_timing_paths -path_delay max {*}$args]
  if {[llength $paths] == 0} {
    puts "MISS  no path for $title"
    return 0
  }
  set slack [get_property [lindex $paths 0] slack]
  puts [format "FIGURE flat_%s_%s_%s_ps %.1f" $::mode $::corner $title $slack]
  return 1
}
if {$mode eq "func"} {
  set found 0
  incr found [named_path request_bank0_to_bank3 -through [get_pins u_bank0/lane_req_valid] -through [get_pins u_bank3/bank_req_*]]
  incr found [named_path request_bank3_to_bank0 -through [get_pins u_bank3/lane_req_valid] -through [get_pins u_bank0/bank_req_*]]
  incr found [named_path scatter_bank0_to_bank3 -through [get_pins u_bank0/lane_sct_valid] -through [get_pins u_bank3/bank_sct_*]]
  incr found [named_path response_bank3_to_bank0 -through [get_pins u_bank3/bank_rsp_*] -through [get_pins u_bank0/lane_rsp_*]]
  incr found [named_path request_grant -through [get_pins u_bank*/lane_req_grant]]
  incr found [named_path scatter_grant -through [get_pins u_bank*/lane_sct_grant]]
  if {$found != 6} {
    puts "MISS  [expr {6 - $found}] named paths not found"
    set named_missing 1
  }
}

# Clock figures belong to the functional mode
if {$mode ne "func"} {
  if {$setup < 0 || $hold < 0} {
    puts "MISS  flat slack below zero"
    exit 1
  }
  exit 0
}

# Clock arrival at every register and memory clock pin of clk
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}
set latencies {}
set by_partition [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  set time [arrival $pin]
  if {$time eq "" || $time eq "INF"} {
    continue
  }
  lappend latencies $time
  set name [get_full_name $pin]
  if {[regexp {^u_bank([0-3])/} $name -> index]} {
    dict lappend by_partition $index $time
  } else {
    dict lappend by_partition spine $time
  }
}
set latencies [lsort -real $latencies]
set insertion [lindex $latencies end]
set skew [expr {$insertion - [lindex $latencies 0]}]
puts [format "FIGURE flat_%s_clock_sinks %d" $corner [llength $latencies]]
puts [format "FIGURE flat_%s_insertion_delay_ps %.1f" $corner $insertion]
puts [format "FIGURE flat_%s_clock_skew_ps %.1f" $corner $skew]
dict for {part times} $by_partition {
  set times [lsort -real $times]
  puts [format "      %-6s %5d sinks, latency %.1f to %.1f ps" $part [llength $times] [lindex $times 0] [lindex $times end]]
}

# Mean clock arrival at each partition's crossbar port registers
set crossbar_inputs {lane_req_grant lane_rsp_valid lane_rsp_data* lane_sct_grant bank_req_* bank_sct_*}
set crossbar_outputs {lane_req_valid lane_req_atom* lane_sct_valid lane_sct_atom* lane_sct_data* bank_rsp_*}
set means {}
foreach index {0 1 2 3} {
  set registers [dict create]
  foreach pattern $crossbar_inputs {
    foreach pin [get_pins u_bank$index/$pattern] {
      foreach end [get_fanout -from $pin -endpoints_only] {
        set cell [get_cells -of_objects $end]
        foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock"] {
          dict set registers [get_full_name $clock_pin] [arrival $clock_pin]
        }
      }
    }
  }
  foreach pattern $crossbar_outputs {
    foreach pin [get_pins u_bank$index/$pattern] {
      foreach start [get_fanin -to $pin -startpoints_only] {
        if {[get_property $start is_register_clock]} {
          dict set registers [get_full_name $start] [arrival $start]
        }
      }
    }
  }
  set times [dict values $registers]
  set mean [expr {[tcl::mathop::+ {*}$times] / max([llength $times], 1)}]
  lappend means $mean
  puts [format "      u_bank%d port registers: mean clock arrival %.1f ps" $index $mean]
}
set port_skew [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
puts [format "FIGURE flat_%s_port_register_skew_ps %.1f" $corner $port_skew]

set missed 0
if {$corner eq "fast"} {
  source [file join [file dirname [info script]] measure_port_hold.tcl]
}
if {$corner eq "slow"} {
  source [file join [file dirname [info script]] measure_term_budget.tcl]
}
if {$corner eq "slow" && $insertion > 595} {
  puts "MISS  insertion delay over 595 ps"
  set missed 1
}
if {$skew > 100} {
  puts "MISS  clock skew over 100 ps across both levels"
  set missed 1
}
if {$port_skew > 50} {
  puts "MISS  port-register skew between partitions over 50 ps"
  set missed 1
}
if {$setup < 0 || $hold < 0} {
  puts "MISS  flat slack below zero"
  set missed 1
}
if {[info exists named_missing]} {
  set missed 1
}
exit $missed
