# Floorplan and scan target check

source [file join [file dirname [info script]] .. flow scripts common.tcl]

set failures 0
set passes 0
set others 0

# Each item belongs to a group, and a run judges one group (CHECK_ITEMS): "layout", the default, holds
# every item but the utilization, whose two items of the partition are judged by a target of their own
set check_items layout
if {[info exists ::env(CHECK_ITEMS)] && $::env(CHECK_ITEMS) ne ""} {
  set check_items $::env(CHECK_ITEMS)
}
if {$check_items ni {layout utilization}} {
  puts "floorplan check: unknown item group '$check_items'"
  exit 1
}

proc result {ok text {group layout}} {
  if {$group ne $::check_items} {
    incr ::others
    return
  }
  if {$ok} {
    incr ::passes
    puts "PASS  $text"
  } else {
    incr ::failures
    puts "FAIL  $text"
  }
}

read_libraries
set database $::env(CHECK_DB)
puts "floorplan check: $design, $database, $check_items items"
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Macros, placed cells and areas
set macros {}
set cell_area 0.0
set macro_area 0.0
set flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  set name [$master getName]
  if {[string match SDFH* $name]} {
    lappend flops $inst
  } elseif {[string match DFF* $name]} {
    lappend plain_flops $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]

source [file join [file dirname [info script]] check_floorplan_$design.tcl]

# Settings against the targets
lassign [split $signal_layers -] low_layer high_layer
result [expr {$high_layer eq $top_signal_layer}] "signal routing ends at $top_signal_layer (settings: $signal_layers)"
result [expr {$tap_distance <= 25}] "taps at most 25 um apart in a row, for 30 um to every cell ($tap_distance um)"


# Wires above the top signal layer
set top_level [[[$block getTech] findLayer $top_signal_layer] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      incr high_wires
      break
    }
  }
}
result [expr {$high_wires == 0}] "no signal wire above $top_signal_layer ($high_wires nets)"

puts "floorplan check: $passes passed, $failures failed, $others items of the other group not judged here"
# A group with no item judged nothing, which is a failure
if {$failures > 0 || $passes == 0} {
  exit 1
}
