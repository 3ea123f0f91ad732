# Scan chain trace

# Loads of a net, seen through buffers and inverter pairs
#
# Repair drives long nets through pairs of inverters, so each load comes
# with the count of inversions on its way, and only loads behind an even
# count are taken.
proc loads_through_buffers {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] current inverted
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUFx* $master] || [string match INVx* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$inverted ^ [string match INVx* $master]}]]
        }
      } elseif {!$inverted} {
        lappend found [list pin $iterm]
      }
    }
    if {!$inverted} {
      foreach bterm [$current getBTerms] {
        lappend found [list port $bterm]
      }
    }
  }
  return $found
}

# Follow each chain from its scan-in port and hold it to the targets
proc check_chains {count sync_patterns} {
  set block [ord::get_db_block]
  set on_chain {}
  set lengths {}
  set broken 0
  set bad_end 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set last ""
    set reached_out 0
    while {$net ne "NULL" && $length <= 100000} {
      set next "NULL"
      foreach item [loads_through_buffers $net] {
        lassign $item kind load
        if {$kind eq "port"} {
          if {[$load getName] eq "scan_out\[$chain\]"} {
            set reached_out 1
          }
          continue
        }
        if {[[$load getMTerm] getName] eq "SI"} {
          set inst [$load getInst]
          dict set on_chain [$inst getName] $chain
          set last [$inst getName]
          incr length
          set next [[$inst findITerm QN] getNet]
          break
        }
      }
      if {$reached_out && $next eq "NULL"} {
        break
      }
      set net $next
    }
    if {!$reached_out} {
      incr broken
      puts "      chain $chain does not reach scan_out\[$chain\] after $length flops"
    }
    foreach pattern $sync_patterns {
      if {[string match $pattern $last]} {
        incr bad_end
      }
    }
    lappend lengths $length
    puts "      chain $chain: $length flops, ends on $last"
  }
  result [expr {$broken == 0}] "$count chains run from scan_in to scan_out"

  set off_chain 0
  set total 0
  foreach inst $::flops {
    incr total
    if {![dict exists $on_chain [$inst getName]]} {
      incr off_chain
      if {$off_chain <= 5} {
        puts "      [$inst getName] is on no chain"
      }
    }
  }
  result [expr {$off_chain == 0 && $total > 0}] "every scan flop is on a chain ($off_chain of $total off)"

  set plain 0
  foreach inst $::plain_flops {
    if {![matches_any [$inst getName] $::scan_exclude_patterns]} {
      incr plain
      if {$plain <= 5} {
        puts "      [$inst getName] is still a plain flop"
      }
    }
  }
  result [expr {$plain == 0}] "every flop but the reset synchronizers' is a scan flop ($plain plain)"
  result [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "chains are balanced ([join $lengths {, }])"
  result [expr {$bad_end == 0}] "no chain ends on a synchronizer's first stage"

  set scan_enable [[$block findBTerm scan_en] getNet]
  set enabled 0
  foreach item [loads_through_buffers $scan_enable] {
    lassign $item kind load
    if {$kind eq "pin" && [[$load getMTerm] getName] eq "SE" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
      incr enabled
    }
  }
  result [expr {$enabled == $total}] "scan_en reaches every scan flop ($enabled of $total)"
}

# Tell whether a name matches any of a list of glob patterns
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
