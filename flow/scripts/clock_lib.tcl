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

# Hang each held memory on the register tree
#
# A memory clock pin loads about 25 fF, as much as a whole leaf of
# registers, so each memory gets a leaf buffer of its own. It is driven from
# the net that feeds the nearest register leaf, which puts the memory at the
# same depth of the tree as the registers.
proc hang_memory_clocks {held buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set by_inst {}
  set feeds [dict create]
  foreach item $held {
    lassign $item inst pin net_name
    dict lappend by_inst [$inst getName] [list $pin $net_name]
  }
  dict for {inst_name pins} $by_inst {
    set inst [$block findInst $inst_name]
    set root [$block findNet [lindex $pins 0 1]]
    set first [$inst findITerm [lindex $pins 0 0]]
    lassign [$first getAvgXY] ok x y

    # Nearest register leaf and the net that feeds it
    set feed $root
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
    }
    puts [format "clock: %s on its own leaf from %s" $inst_name [$feed getName]]
    dict set feeds [$feed getName] $feed
  }

  # Drive each feed net that took memories from a strong buffer, where the level's settings name one
  #
  # Five memory buffers on one feed net behind a BUFx6f gave it 57 fF and a slew of 112 ps, which made the leaves
  # beside them 55 ps late: sign-off found two port registers of the accumulator 60 ps from the mean.
  if {![info exists ::memory_feed_buffer]} {
    set feeds {}
  }
  dict for {name feed} $feeds {
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal] && [string match BUFx* [[[$iterm getInst] getMaster] getName]]} {
        [$iterm getInst] swapMaster [[ord::get_db] findMaster $::memory_feed_buffer]
        puts "clock: [[$iterm getInst] getName], the driver of $name, is now $::memory_feed_buffer"
      }
    }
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
