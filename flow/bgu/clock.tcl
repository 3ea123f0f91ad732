# bgu clock tree

set block [ord::get_db_block]
set slvt_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# Largest clock tree delay of a partition's clock pin in its timing model
proc model_clock_tree_delay {lib_file} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set pin [string first {pin("clk")} $text]
  set arc [string first max_clock_tree_path $text $pin]
  if {$pin < 0 || $arc < 0} {
    return 0.0
  }
  set first [expr {[string first {values("} $text $arc] + 8}]
  set values [string range $text $first [expr {[string first {")} $text $first] - 1}]]
  return [tcl::mathfunc::max {*}[split $values ,]]
}

# Place a clock buffer that drives a new net
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [dbu [expr {$x - [um [$cell getWidth]] / 2}]] [dbu [expr {$y - [um [$cell getHeight]] / 2}]]
  $inst setPlacementStatus PLACED
  return $output
}

# Points at equal steps of at most pitch along a Manhattan path, ending at its last corner
proc points_along {corners pitch} {
  set legs {}
  set length 0.0
  foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend legs [list $x0 $y0 $x1 $y1 $leg]
    set length [expr {$length + $leg}]
  }
  set count [expr {max(1, int(ceil($length / $pitch - 1e-6)))}]
  set step [expr {$length / $count}]
  set points {}
  for {set index 1} {$index <= $count} {incr index} {
    set left [expr {$index * $step}]
    foreach leg $legs {
      lassign $leg x0 y0 x1 y1 size
      if {$left <= $size + 1e-6 || $leg eq [lindex $legs end]} {
        set fraction [expr {$size > 0 ? min(1.0, $left / $size) : 1.0}]
        lappend points [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
        break
      }
      set left [expr {$left - $size}]
    }
  }
  return $points
}

# Chain of repeaters along a path, returning the net after the last one
proc repeat_along {prefix master corners pitch input} {
  set net $input
  set index 0
  foreach point [points_along $corners $pitch] {
    lassign $point x y
    set net [clock_buffer ${prefix}_$index $master $x $y $net]
    incr index
  }
  puts [format "clock: %s, %d repeaters to (%.1f, %.1f)" $prefix $index $x $y]
  return $net
}

# Nets behind the clock gates that a net feeds
proc gated_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend found $gated {*}[gated_nets $gated]
      }
    }
  }
  return $found
}

# Fall back to the stock tree for partition views without a clock tree
#
# The trunk times the partition pins against the partitions' own tree,
# which only views written behind the partition's clock tree stage carry.
# A placed view has none and a clock pin of about 1.1 pF, so with it the
# spine and the partition pins are balanced by the stock tree as before.
set partition_lib [lsearch -inline [dict get $block_libs slow] *bgu_bank*]
set partition_tree [model_clock_tree_delay $partition_lib]
if {$partition_tree < $partition_tree_minimum} {
  puts [format "clock: partition views carry %.1f ps of clock tree, stock tree built" $partition_tree]
  clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list $slvt_buffers \
    -sink_clustering_size 24 -sink_clustering_max_diameter 30 \
    {*}[tool_options cts]
  return
}
puts [format "clock: partition views carry %.1f ps of clock tree" $partition_tree]

# Find the core clock port and the partitions' clock pins on its net
set clock_port [$block findBTerm [get_name [get_property [get_clocks clk] sources]]]
set clock_net [$clock_port getNet]
set partitions [macros_of bgu_bank]
set partition_pins {}
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      dict set partition_pins [$inst getName] $iterm
    }
  }
}
if {[dict size $partition_pins] != 4} {
  error "expected the clock on 4 partition pins, found [dict size $partition_pins]"
}

# Take every sink off the port's net
#
# The partition pins get a trunk of their own and every other sink moves
# to the spine's tap, so that the tree builder sees neither the trunk nor
# the partitions.
set spine_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[lsearch -exact [dict values $partition_pins] $iterm] < 0} {
    lappend spine_sinks $iterm
  }
  $iterm disconnect
}
puts "clock: [llength $spine_sinks] spine sinks and [dict size $partition_pins] partition pins off the port's net"

# Read the floorplan: spine edges, south strip, memory column, pin heights
set west_edges {}
set east_edges {}
set pin_heights {}
dict for {name iterm} $partition_pins {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] ok x y
  lappend pin_heights [um $y]
  if {abs([um $x] - [um [$box xMax]]) < abs([um $x] - [um [$box xMin]])} {
    lappend west_edges [um [$box xMax]]
  } else {
    lappend east_edges [um [$box xMin]]
  }
}
set spine_west [tcl::mathfunc::max {*}$west_edges]
set spine_east [tcl::mathfunc::min {*}$east_edges]
set spine_centre [expr {($spine_west + $spine_east) / 2}]
set strip_top [tcl::mathfunc::min {*}[lmap inst $partitions {um [[$inst getBBox] yMin]}]]
set strip_y [expr {$strip_top / 2}]
set south_pin_y [tcl::mathfunc::min {*}$pin_heights]
set north_pin_y [tcl::mathfunc::max {*}$pin_heights]
set hub_y [expr {($south_pin_y + $north_pin_y) / 2}]
set memory_west [tcl::mathfunc::min {*}[lmap inst [macros_of fakeram_256x64] {um [[$inst getBBox] xMin]}]]
set riser_x [expr {$memory_west - $macro_halo - 2.0}]

# Run the trunk from the port along the south strip and up the spine to the hub
#
# The riser runs west of the memories, which stand across the spine's
# centre at its south end, because that side is nearer the port.
lassign [$clock_port getFirstPinLocation] ok port_x port_y
set port_x [um $port_x]
set root [clock_buffer clktrunk_root $clock_trunk_buffer [expr {$port_x + 2.0}] $strip_y $clock_net]
set hub [repeat_along clktrunk $clock_trunk_buffer \
  [list [expr {$port_x + 2.0}] $strip_y $riser_x $strip_y $riser_x $hub_y $spine_centre $hub_y] \
  $clock_repeater_pitch $root]

# Branch at equal lengths from the hub to the four partition pins
#
# Every pin sits the same distance from the hub, so that the nearer south
# pair is delayed by wire to match the north pair without tuned delays.
# The pin drivers stand 20 um inside the spine to shorten the branch nets,
# which set the trunk's worst slew. A partition pin with the partition's
# tree behind it loads about 11 fF, so the wire from driver to pin costs little.
set driver_inset 20.0
dict for {name iterm} $partition_pins {
  lassign [$iterm getAvgXY] ok x y
  set pin_y [um $y]
  set side [expr {$pin_y < $hub_y ? "south" : "north"}]
  set branch_y [expr {$hub_y + ($pin_y - $hub_y) * $clock_branch_share}]
  if {[$block findNet clkbranch_$side] eq "NULL"} {
    clock_buffer clkbranch_$side $clock_trunk_buffer $spine_centre $branch_y $hub
  }
  if {[um $x] < $spine_centre} {
    set driver_x [expr {$spine_west + $partition_halo + $driver_inset}]
  } else {
    set driver_x [expr {$spine_east - $partition_halo - $driver_inset}]
  }
  set tap [clock_buffer clktap_$name $clock_pin_driver $driver_x $pin_y [$block findNet clkbranch_$side]]
  $iterm connect $tap
  puts [format "clock: %s/%s driven from (%.1f, %.1f)" $name [[$iterm getMTerm] getName] $driver_x $pin_y]
}

# Delay the spine's taps behind the hub
#
# The spine's registers must see the partition pins' arrival plus the
# partitions' own insertion delay. The clock gates get a tap of their own,
# earlier than the registers' by about the gate and the tree behind it,
# because the tree builder does not balance gated nets that are listed
# for it against the rest.
proc delay_chain {prefix master stages x y input} {
  set net $input
  for {set index 0} {$index < $stages} {incr index} {
    set net [clock_buffer ${prefix}_$index $master [expr {$x + 1.0 * $index}] $y $net]
  }
  return $net
}
set spine_tap [delay_chain clkspine $spine_delay_buffer $spine_delay_stages $spine_centre [expr {$hub_y + 1.0}] $hub]
set gate_tap [delay_chain clkgate $spine_delay_buffer $gate_delay_stages $spine_centre [expr {$hub_y - 1.0}] $hub]
set gates 0
foreach iterm $spine_sinks {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    $iterm connect $gate_tap
    incr gates
  } else {
    $iterm connect $spine_tap
  }
}
puts "clock: [expr {[llength $spine_sinks] - $gates}] spine sinks on [$spine_tap getName], $gates clock gates on [$gate_tap getName]"

# Hang the held memories on the spine's register tree, not the port's net
set held [lmap item $held {lreplace $item 2 2 [$spine_tap getName]}]

# Upsize the clock gates
#
# An ICGx1 that drives the root buffer of its gated tree gave a slew of
# 75 ps on its output net, so every gate on either clock gets a stronger
# cell of the same threshold voltage.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set resized 0
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr resized
  }
}
puts "clock: $resized clock gates resized to $clock_gate_cell"

# Build the spine's tree and the register port's, with every gated net listed
#
# The slew aim also covers the tree's inner nets, which otherwise reached
# 72 ps on the first levels below each tap.
set_max_transition -clock_path $clock_tree_slew [all_clocks]
set tree_nets [list $spine_tap $gate_tap {*}[gated_nets $gate_tap]]
foreach clock [get_clocks] {
  if {[get_name $clock] eq "clk"} {
    continue
  }
  set net [[$block findBTerm [get_name [get_property $clock sources]]] getNet]
  lappend tree_nets $net {*}[gated_nets $net]
}
puts "clock: tree on [llength $tree_nets] nets: [join [lmap net $tree_nets {$net getName}]]"
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] \
  -root_buf BUFx24_ASAP7_75t_SL -buf_list $slvt_buffers \
  -sink_clustering_size 24 -sink_clustering_max_diameter 30 \
  {*}[tool_options cts]
