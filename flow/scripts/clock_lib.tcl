# Clock tree helpers

# Clock pins of the memories, with the nets that they are on
proc memory_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]] &&
        ![string match fakeregfile* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
        if {[$iterm getNet] ne "NULL"} {
          lappend found [list $iterm [$iterm getNet]]
        }
      }
    }
  }
  return $found
}

# Take the memory clock pins off their nets before the tree is built
#
# The tree builder gives macros a tree of their own, which was seen to clock
# them well before the registers, so they join the register tree afterwards.
proc hold_memory_clocks {} {
  set held {}
  foreach item [memory_clock_pins] {
    lassign $item iterm net
    lappend held [list [$iterm getInst] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
  puts "clock: [llength $held] memory clock pins held off the tree"
  return $held
}

# Leaf nets of a clock net: nets below it, through buffers only, that
# reach register clock pins
#
# A net whose only clocked sinks are clock gates is no register leaf, since
# the gated trees hang below it and their registers are clocked later.
proc clock_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUFx* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[$iterm isClocked] && ![string match ICG* $master]} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $current
    }
  }
  return $leaves
}

# Clock nets of the tree below a net, through buffers only, with the net itself
proc clock_tree_nets {net} {
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUFx* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
          lappend queue $output
        }
      }
    }
  }
  return $nets
}

# Latest arrival at a list of pin names, in ps, with the parasitics of the placement
proc latest_arrival {names} {
  estimate_parasitics -placement
  set latest 0.0
  foreach name $names {
    set time [get_property [get_pins $name] arrival_max_rise]
    if {[string is double -strict $time] && $time > $latest} {
      set latest $time
    }
  }
  return $latest
}

# Hang each held memory on the register tree
#
# A memory clock pin loads about 25 fF, as much as a whole leaf of
# registers, so each memory gets a buffer of its own beside its clock pins.
#
# Where the level's settings name a memory_feed_buffer, the memories' buffers
# hang on one column net behind a buffer of that type at the memories' mean
# pin height, and that buffer is driven from the tree net that clocks the
# memories latest without passing the registers' latest arrival. Hung on the
# feed of the register leaf nearest the memory column, the five memories of
# the partition shared a feed net of 251 um: they and the accumulator's
# registers on it were clocked 35 to 55 ps after the partition's other
# registers, and set the flat insertion delay (615.8 ps against 595). A memory
# later than every register adds to the insertion delay, and one clocked much
# earlier shifts the timing of every path into and out of it.
#
# Without that setting each memory hangs on the net that feeds the register
# leaf nearest it, at the depth of the registers.
proc hang_memory_clocks {held buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set by_inst {}
  foreach item $held {
    lassign $item inst pin net_name
    dict lappend by_inst [$inst getName] [list $pin $net_name]
  }
  if {[dict size $by_inst] == 0} {
    # The buffers of a level's own clock script get their supplies here too
    global_connect
    return
  }
  set column [info exists ::memory_feed_buffer]
  if {$column} {
    set root [$block findNet [lindex [dict get $by_inst [lindex [dict keys $by_inst] 0]] 0 1]]
    set registers [lmap pin [all_registers -clock_pins] {get_full_name $pin}]
    set target [latest_arrival $registers]
    set xs {}
    set ys {}
    dict for {inst_name pins} $by_inst {
      lassign [[[$block findInst $inst_name] findITerm [lindex $pins 0 0]] getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    set column_x [expr {[tcl::mathfunc::min {*}$xs] - [dbu 3.0]}]
    set column_y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    set column_net [odb::dbNet_create $block clknet_memory_column]
    $column_net setSigType CLOCK
    set column_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::memory_feed_buffer] clkbuf_memory_column]
    [$column_buffer findITerm Y] connect $column_net
    $column_buffer setLocation $column_x $column_y
    $column_buffer setPlacementStatus PLACED
  }

  set memory_pins {}
  dict for {inst_name pins} $by_inst {
    set inst [$block findInst $inst_name]
    set root [$block findNet [lindex $pins 0 1]]
    set first [$inst findITerm [lindex $pins 0 0]]
    lassign [$first getAvgXY] ok x y

    set feed $root
    if {$column} {
      set feed $column_net
    } else {
      # Nearest register leaf and the net that feeds it
      set best -1
      foreach leaf [clock_leaves $root] {
        foreach driver [$leaf getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          lassign [$driver getAvgXY] ok dx dy
          set distance [expr {abs($dx - $x) + abs($dy - $y)}]
          if {$best < 0 || $distance < $best} {
            set best $distance
            set feed [[[$driver getInst] findITerm A] getNet]
          }
        }
      }
      if {$feed eq "NULL"} {
        set feed $root
      }
    }

    set name [string map {\\ {} [ _ ] _ . _} $inst_name]
    set net [odb::dbNet_create $block clknet_${name}]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $master clkbuf_${name}]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x - [dbu 3.0]}] $y
    $buffer setPlacementStatus PLACED
    foreach item $pins {
      [$inst findITerm [lindex $item 0]] connect $net
      lappend memory_pins "$inst_name/[lindex $item 0]"
    }
    puts [format "clock: %s on its own buffer from %s" $inst_name [$feed getName]]
  }

  if {$column} {
    # Try the nearest tree nets that are early enough, and keep the one that clocks the memories latest without
    # passing the registers
    set candidates {}
    foreach net [clock_tree_nets $root] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set time [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
      if {![string is double -strict $time] || $time > $target - 60.0} {
        continue
      }
      lassign [$driver getAvgXY] ok dx dy
      lappend candidates [list [expr {abs($dx - $column_x) + abs($dy - $column_y)}] $net]
    }
    set candidates [lrange [lsort -real -index 0 $candidates] 0 7]
    set input [$column_buffer findITerm A]
    set chosen ""
    set chosen_time 0.0
    foreach candidate $candidates {
      lassign $candidate distance net
      $input connect $net
      set time [latest_arrival $memory_pins]
      $input disconnect
      puts [format "clock: memory column from %s (%.1f um): memories at %.1f ps, registers up to %.1f ps" \
              [$net getName] [um $distance] $time $target]
      set fits [expr {$time <= $target}]
      set chosen_fits [expr {$chosen ne "" && $chosen_time <= $target}]
      if {$chosen eq "" || ($fits && (!$chosen_fits || $time > $chosen_time)) || (!$fits && !$chosen_fits && $time < $chosen_time)} {
        set chosen $net
        set chosen_time $time
      }
    }
    if {$chosen eq ""} {
      error "no tree net early enough to clock the memories"
    }
    $input connect $chosen
    puts [format "clock: memory column from %s, memories at %.1f ps, registers up to %.1f ps" \
            [$chosen getName] $chosen_time $target]
  }
  global_connect
}

# Upsize the clock buffers whose loads see a slew over the limit
#
# On routed wires a BUFx4 leaf of 9 registers gave 85 ps at the slow corner and 71 ps at the typical one, over
# sign-off's 60 ps, where the tree had aimed at 37.5 ps. Each such buffer takes the next size of the tree's own
# SLVT buffers.
proc upsize_clock_drivers {limit} {
  set ladder {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
              BUFx24_ASAP7_75t_SL}
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set index [lsearch -exact $ladder [[$inst getMaster] getName]]
    if {$index < 0 || $index == [llength $ladder] - 1} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        continue
      }
      foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $property]
        if {[string is double -strict $slew] && $slew > $worst} {
          set worst $slew
        }
      }
    }
    if {$worst > $limit} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$index + 1}]]]
      incr resized
    }
  }
  puts "clock: $resized clock buffers upsized for a slew over $limit ps at their loads"
  return $resized
}
