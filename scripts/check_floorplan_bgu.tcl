# bgu floorplan targets

set top_signal_layer M7
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Outline, within the specification's aspect of 1.33 to 1.47
result [expr {$die_height / $die_width >= 1.33 && $die_height / $die_width <= 1.47}] \
  [format "die is %.3f x %.3f um, %.3f times as tall as wide (1.33 to 1.47)" $die_width $die_height [expr {$die_height / $die_width}]]

# Partitions
set partitions {}
foreach index {0 1 2 3} {
  dict set partitions $index [$block findInst u_bank$index]
}
set expected {0 {MY west south} 1 {R0 east south} 2 {MY west north} 3 {R0 east north}}
set placement_faults 0
dict for {index inst} $partitions {
  lassign [dict get $expected $index] orient side half
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set actual_side [expr {$centre_x < [$die xMax] / 2 ? "west" : "east"}]
  set actual_half [expr {$centre_y < [$die yMax] / 2 ? "south" : "north"}]
  if {[$inst getOrient] ne $orient || $actual_side ne $side || $actual_half ne $half} {
    incr placement_faults
    puts "      u_bank$index is [$inst getOrient] in the $actual_half$actual_side, not $orient in the $half$side"
  }
}
result [expr {$placement_faults == 0}] "bank 0 southwest and 2 northwest MY, 1 southeast and 3 northeast R0"
set box0 [[dict get $partitions 0] getBBox]
set box1 [[dict get $partitions 1] getBBox]
set box2 [[dict get $partitions 2] getBBox]
set box3 [[dict get $partitions 3] getBBox]
set west_channel [um [expr {[$box2 yMin] - [$box0 yMax]}]]
set east_channel [um [expr {[$box3 yMin] - [$box1 yMax]}]]
result [expr {$west_channel <= 12.0 && $east_channel <= 12.0 && $west_channel > 0 && $east_channel > 0}] \
  [format "channels between the pairs are %.2f and %.2f um, at most 12 um" $west_channel $east_channel]
set spine [um [expr {[$box1 xMin] - [$box0 xMax]}]]
result [expr {abs($spine - 70.0) <= 3.0}] [format "spine is %.2f um wide (about 70 um)" $spine]
set strip [um [expr {min([$box0 yMin], [$box1 yMin]) - [$die yMin]}]]
result [expr {$strip >= 10.0 && $strip <= 14.0}] [format "south strip is %.2f um tall (about 12 um)" $strip]

# Spine memories
set memories {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend memories $inst
  }
}
set memory_faults 0
set crossbar_low [expr {[$box0 yMax] - [dbu 40.0]}]
set crossbar_high [expr {[$box2 yMin] + [dbu 40.0]}]
foreach inst $memories {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    incr memory_faults
    puts "      [$inst getName] is [$inst getOrient]"
  }
  if {[$box xMin] < [$box0 xMax] || [$box xMax] > [$box1 xMin]} {
    incr memory_faults
    puts "      [$inst getName] is not inside the spine"
  }
  if {[$box yMax] > $crossbar_low && [$box yMin] < $crossbar_high} {
    incr memory_faults
    puts "      [$inst getName] stands in the crossbar's region"
  }
  set pins_west [expr {[$inst getOrient] eq "R0"}]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set spine_centre [expr {([$box0 xMax] + [$box1 xMin]) / 2}]
  if {$pins_west != ($centre < $spine_centre)} {
    incr memory_faults
    puts "      [$inst getName] turns its pins toward the spine's middle"
  }
}
result [expr {[llength $memories] == 3 && $memory_faults == 0}] \
  "three spine memories at the south end, pins toward the logic, none in the crossbar's region"

# Ports
set stream_faults 0
set corner_faults 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set on_south [expr {[$box yMin] == [$die yMin]}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[regexp {^(term|atom|force)_} $name]} {
      if {!$on_south || $x < [$box0 xMax] || $x > [$box1 xMin]} {
        incr stream_faults
      }
    } elseif {!$on_south || $x > [$box0 xMax]} {
      incr corner_faults
    }
  }
}
result [expr {$stream_faults == 0}] "term, atom and force ports on the south edge below the spine ($stream_faults elsewhere)"
result [expr {$corner_faults == 0}] "register port, clock, reset and test ports at the southwest corner ($corner_faults elsewhere)"

# Scan chains through the spine and into the partitions
source [file join [file dirname [info script]] check_scan.tcl]
check_top_chains $scan_chain_count $lockup_latch
