# Stage checks

# Fail on timing endpoints without a constraint
#
# Timing is brought up to date first, so that library notes printed on the
# way do not land in the report.
proc check_constrained {} {
  set file [file join $::report_dir unconstrained.rpt]
  report_worst_slack -max > /dev/null
  check_setup -verbose -unconstrained_endpoints -no_clock > $file
  set stream [open $file]
  set text {}
  foreach line [split [read $stream] \n] {
    if {[string trim $line] ne "" && ![string match {\[*} $line]} {
      lappend text $line
    }
  }
  close $stream
  if {[llength $text] > 0} {
    puts [join $text \n]
    error "unconstrained endpoints or unclocked registers, see $file"
  }
  puts "check: every endpoint is constrained"
}

# Fail on a macro that is unplaced, off the grid, outside the core,
# overlapping another or turned other than R0 or MY
#
# Memories stand on the sites and rows. A master named in macro_grids keeps
# its own grid, such as a partition whose pins must meet the top's tracks.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set grid {0.054 0.27}
    if {[info exists ::macro_grids] && [dict exists $::macro_grids [[$inst getMaster] getName]]} {
      set grid [dict get $::macro_grids [[$inst getMaster] getName]]
    }
    set site [dbu [lindex $grid 0]]
    set row [dbu [lindex $grid 1]]
    set x [$box xMin]
    set y [$box yMin]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name is turned [$inst getOrient], not R0 or MY"
    }
    if {($x - [$core xMin]) % $site != 0 || ($y - [$core yMin]) % $row != 0} {
      lappend faults "$name at ([um $x], [um $y]) is off the placement grid"
    }
    if {$x < [$core xMin] || $y < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach fault $faults {
    puts "ERROR: macro: $fault"
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] illegal macros"
  }
  puts "check: [expr {[llength $boxes] / 2}] macros are legal"
}

# Fail on a supply pin without a net, or a grid that does not hold together
#
# Before legalization the cells stand off the rails, so only the grid's own
# shapes are traced then.
proc check_supplies {{legal 1}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 20} {
          puts "ERROR: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    if {$legal} {
      check_power_grid -net $net -error_file [file join $::report_dir grid_$net.rpt]
    } else {
      check_power_grid -net $net -floorplanning -error_file [file join $::report_dir grid_$net.rpt]
    }
  }
  puts "check: every supply pin is connected and the grid holds together"
}
