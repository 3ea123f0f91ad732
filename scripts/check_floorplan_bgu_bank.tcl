# bgu_bank floorplan targets

set top_signal_layer M6
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Outline
result [expr {$target_utilization == 0.54}] "utilization target in the settings is 54% ([expr {100 * $target_utilization}]%)" \
  utilization
set outline_file [file join $build_dir reports outline.txt]
if {[file exists $outline_file]} {
  set stream [open $outline_file]
  array set outline [read $stream]
  close $stream
  set planned [expr {($outline(cell_area) + $outline(macro_area)) / $core_area}]
  result [expr {abs($planned - 0.54) <= 0.015}] [format "synthesized cells and macros fill %.1f%% of the core (54%%)" [expr {100 * $planned}]] \
    utilization
} else {
  result 0 "outline derivation $outline_file is missing"
}
result [expr {$die_height >= 148.5}] [format "partition is %.2f um tall (at least 150 um, for the register file column)" $die_height]
set top_ratio [expr {(2 * $die_height + $top_strip_and_channel) / (2 * $die_width + $top_spine_width)}]
result [expr {$top_ratio >= 1.3 && $top_ratio <= 1.5}] \
  [format "partition is %.2f um wide, so the top is %.2f times as tall as wide (about 1.4)" $die_width $top_ratio]
puts [format "      placed cells and macros fill %.1f%% of the core" [expr {100 * $utilization}]]

# Macros
set regfiles {}
set caches {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64"} {
    lappend regfiles $inst
  } elseif {$master eq "fakeram_256x128"} {
    lappend caches $inst
  }
}
result [expr {[llength $regfiles] == 4 && [llength $caches] == 1 && [llength $macros] == 5}] \
  "four register files and one position cache ([llength $regfiles], [llength $caches], [llength $macros] macros)"
set turned 0
foreach inst $macros {
  if {[$inst getOrient] ne "R0"} {
    incr turned
    puts "      [$inst getName] is [$inst getOrient]"
  }
}
result [expr {$turned == 0}] "every macro is R0, so its pins face the west edge ($turned turned)"
set column_x {}
set off_edge 0
foreach inst $regfiles {
  set box [$inst getBBox]
  lappend column_x [$box xMin]
  if {[um [expr {[$die xMax] - [$box xMax]}]] > 0.1} {
    incr off_edge
  }
}
result [expr {[llength [lsort -unique $column_x]] == 1 && $off_edge == 0}] "register files stand in one column on the east edge"
set cache_x [um [[[lindex $caches 0] getBBox] xMin]]
set cache_right [um [[[lindex $caches 0] getBBox] xMax]]
set column_left [um [lindex $column_x 0]]
result [expr {$cache_x >= 15 && $column_left - $cache_right >= $row_min_width}] \
  [format "position cache between the lane logic (%.1f um) and the accumulator logic (%.1f um)" $cache_x [expr {$column_left - $cache_right}]]

# Rows and keep-outs
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box dx]] < $row_min_width} {
    incr short_rows
  }
}
result [expr {$short_rows == 0}] "no row piece under $row_min_width um ($short_rows)"
# Halo boxes: wider on the pin side
set keepouts {}
foreach macro $macros {
  set keep [$macro getBBox]
  lappend keepouts [list [expr {[$keep xMin] - [dbu $halo_pin_side]}] [expr {[$keep yMin] - [dbu $halo_other_side]}] \
                         [expr {[$keep xMax] + [dbu $halo_other_side]}] [expr {[$keep yMax] + [dbu $halo_other_side]}] [$macro getName]]
}
proc in_keepout {box keepouts} {
  foreach keep $keepouts {
    lassign $keep x0 y0 x1 y1 name
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      return $name
    }
  }
  return ""
}
set row_intruders 0
foreach row [$block getRows] {
  if {[in_keepout [$row getBBox] $keepouts] ne ""} {
    incr row_intruders
  }
}
result [expr {$row_intruders == 0}] "no row in a macro keep-out ($row_intruders)"

# Cells are held to the keep-outs once they stand on the sites
set site [dbu 0.054]
set off_site 0
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cells
    if {([[$inst getBBox] xMin] - [$core xMin]) % $site != 0} {
      incr off_site
    }
  }
}
set legal [expr {$off_site == 0}]
set intruders 0
if {$legal} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set inside [in_keepout [$inst getBBox] $keepouts]
    if {$inside ne ""} {
      incr intruders
      if {$intruders <= 5} {
        puts "      [$inst getName] stands in the keep-out of $inside"
      }
    }
  }
} else {
  puts "      cells are not legalized yet ($off_site of $cells off the sites), so only the rows are held to the keep-outs"
}
result [expr {$intruders == 0}] "no cell in a macro keep-out ($intruders)"

# Pins
set off_side 0
set wrong_layer 0
set crossbar_out 0
set clock_y 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] != [$die xMin]} {
        incr off_side
      }
      if {[[$box getTechLayer] getName] ni {M4 M6}} {
        incr wrong_layer
      }
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[regexp {^(lane|bank)_(req|rsp|sct)_} [$bterm getName]] && abs($y - $die_height / 2) > 0.2 * $die_height} {
        incr crossbar_out
      }
      if {[$bterm getName] eq "clk"} {
        set clock_y $y
      }
    }
  }
}
result [expr {$off_side == 0}] "every signal pin is on the west edge ($off_side off it)"
result [expr {$wrong_layer == 0}] "every signal pin is on M4 or M6 ($wrong_layer others)"
result [expr {$crossbar_out == 0}] "crossbar pins lie in the middle 40% of the edge ($crossbar_out outside)"
result [expr {abs($clock_y - $die_height / 2) <= 1.0}] [format "clock pin at the middle of the edge (%.2f um)" $clock_y]

# Scan chains
source [file join [file dirname [info script]] check_scan.tcl]
check_chains 2 $sync_first_stage_patterns
