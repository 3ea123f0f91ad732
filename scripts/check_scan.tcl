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
      set inverter [expr {[string match INV* $master] || [string match CKINV* $master]}]
      if {$inverter || [string match BUF* $master] || [string match HB* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$inverted ^ $inverter}]]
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

# Follow each top chain from its scan-in port into its partition, and from
# the partition's scan-out pin through the spine flops to its scan-out port
proc check_top_chains {count latch_master} {
  set block [ord::get_db_block]
  set on_chain {}
  set broken 0
  set crossings 0
  set latches 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set bank [$block findInst u_bank[expr {$chain / 2}]]
    set pin_index [expr {$chain % 2}]
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set entry 0
    set head_length 0
    while {$net ne "NULL" && !$entry && $head_length <= 100000} {
      set next "NULL"
      foreach item [loads_through_buffers $net] {
        lassign $item kind load
        if {$kind ne "pin"} {
          continue
        }
        set inst [$load getInst]
        if {$inst eq $bank && [[$load getMTerm] getName] eq "scan_in\[$pin_index\]"} {
          set entry 1
          break
        }
        if {[[$load getMTerm] getName] eq "SI"} {
          dict set on_chain [$inst getName] $chain
          incr head_length
          if {[clock_root_port $inst] ne "clk"} {
            incr crossings
            puts "      chain $chain enters its partition from a [clock_root_port $inst] flop"
          }
          set next [[$inst findITerm QN] getNet]
          break
        }
      }
      set net $next
    }
    if {!$entry} {
      incr broken
      puts "      scan_in\[$chain\] does not reach [$bank getName]/scan_in\[$pin_index\]"
    }

    set net [[$bank findITerm scan_out\[$pin_index\]] getNet]
    set length 0
    set reached 0
    set domain clk
    while {$net ne "NULL" && $length <= 100000} {
      set next "NULL"
      foreach item [loads_through_buffers $net] {
        lassign $item kind load
        if {$kind eq "port"} {
          if {[$load getName] eq "scan_out\[$chain\]"} {
            set reached 1
          }
          continue
        }
        set inst [$load getInst]
        set pin [[$load getMTerm] getName]
        if {[[$inst getMaster] getName] eq $latch_master && $pin eq "D"} {
          incr latches
          set next [[$inst findITerm Q] getNet]
          set domain lockup
          break
        }
        if {$pin eq "SI"} {
          dict set on_chain [$inst getName] $chain
          incr length
          set root [clock_root_port $inst]
          if {$domain ne "lockup" && $root ne $domain} {
            incr crossings
            puts "      chain $chain passes from $domain to $root at [$inst getName] without a lockup latch"
          }
          set domain $root
          set next [[$inst findITerm QN] getNet]
          break
        }
      }
      if {$reached && $next eq "NULL"} {
        break
      }
      set net $next
    }
    if {!$reached} {
      incr broken
      puts "      chain $chain does not reach scan_out\[$chain\] after $length spine flops"
    }
    puts "      chain $chain: $head_length spine flops, [$bank getName] chain $pin_index, then $length spine flops"
  }
  result [expr {$broken == 0}] "$count chains run from scan_in through the partitions and the spine to scan_out"
  result [expr {$crossings == 0}] "a lockup latch wherever a chain passes between clk and cfg_clk ($latches latches)"

  set off_chain 0
  foreach inst $::flops {
    if {![dict exists $on_chain [$inst getName]]} {
      incr off_chain
      if {$off_chain <= 5} {
        puts "      [$inst getName] is on no chain"
      }
    }
  }
  result [expr {$off_chain == 0}] "every spine scan flop is on a chain ($off_chain of [llength $::flops] off)"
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
}

# Clock port that a register's clock pin comes from
proc clock_root_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  return ""
}
