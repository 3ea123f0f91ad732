# bgu clock tree

set block [ord::get_db_block]
set slvt_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# Clock tree delay of a partition's clock pin in its timing model
#
# Without a slew the largest entry of the table is returned, otherwise the
# entry interpolated at that input slew. The arc is max_clock_tree_path or
# min_clock_tree_path.
proc model_clock_tree_delay {lib_file {slew ""} {path max_clock_tree_path}} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set pin [string first {pin("clk")} $text]
  set arc [string first $path $text $pin]
  if {$pin < 0 || $arc < 0} {
    return 0.0
  }
  regexp -start $arc {cell_rise\(([^)]+)\)} $text -> template
  set first [expr {[string first {values("} $text $arc] + 8}]
  set values [split [string range $text $first [expr {[string first {")} $text $first] - 1}]] ,]
  if {$slew eq ""} {
    return [tcl::mathfunc::max {*}$values]
  }
  set table [string first "lu_table_template($template)" $text]
  regexp -start $table {index_1\("([^"]+)"\)} $text -> index
  set index [split $index ,]
  set slew [expr {min(max($slew, [lindex $index 0]), [lindex $index end])}]
  for {set point 1} {$point < [llength $index] - 1 && [lindex $index $point] < $slew} {incr point} {}
  set x0 [lindex $index [expr {$point - 1}]]
  set x1 [lindex $index $point]
  set y0 [lindex $values [expr {$point - 1}]]
  set y1 [lindex $values $point]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Place a clock buffer that drives a new net
#
# The net is named apart from the buffer, because a netlist reader refuses a cell and a wire of one name.
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  set output [odb::dbNet_create $block ${name}_net]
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

# Mean of a list
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / max([llength $values], 1)}]
}

# Mean clock arrival of the sinks of clk outside the partitions
proc spine_arrival {} {
  set times {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "bgu_bank"} {
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  return [mean $times]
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
  if {[$block findNet clkbranch_${side}_net] eq "NULL"} {
    clock_buffer clkbranch_$side $clock_trunk_buffer $spine_centre $branch_y $hub
  }
  if {[um $x] < $spine_centre} {
    set driver_x [expr {$spine_west + $partition_halo + $driver_inset}]
  } else {
    set driver_x [expr {$spine_east - $partition_halo - $driver_inset}]
  }
  set tap [clock_buffer clktap_$name $clock_pin_driver $driver_x $pin_y [$block findNet clkbranch_${side}_net]]
  $iterm connect $tap
  puts [format "clock: %s/%s driven from (%.1f, %.1f)" $name [[$iterm getMTerm] getName] $driver_x $pin_y]
}

# Hang every spine sink on one tap behind the hub
#
# The clock gates share the registers' tap and their own trees are built
# first, because the tree builder counts the time behind a gate when it
# balances a net but builds the nets that it is given in one call as
# separate trees.
set spine_tap [clock_buffer clkspine_root $spine_delay_buffer $spine_centre [expr {$hub_y + 1.0}] $hub]
set gates 0
foreach iterm $spine_sinks {
  $iterm connect $spine_tap
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    incr gates
  }
}
puts "clock: [llength $spine_sinks] spine sinks on [$spine_tap getName], $gates of them clock gates"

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

# Build the gated trees ahead of their taps
#
# The slew aim also covers the tree's inner nets, which otherwise reached
# 72 ps on the first levels below each tap.
set_max_transition -clock_path $clock_tree_slew [all_clocks]
proc build_tree {nets} {
  if {[llength $nets] == 0} {
    return
  }
  puts "clock: tree on [llength $nets] nets: [join [lmap net $nets {$net getName}]]"
  clock_tree_synthesis -clk_nets [lmap net $nets {$net getName}] \
    -root_buf BUFx24_ASAP7_75t_SL -buf_list $::slvt_buffers \
    -sink_clustering_size 24 -sink_clustering_max_diameter 30 \
    {*}[tool_options cts]
}
build_tree [gated_nets $spine_tap]
build_tree [list $spine_tap]
foreach clock [get_clocks] {
  if {[get_name $clock] ne "clk"} {
    set net [[$block findBTerm [get_name [get_property $clock sources]]] getNet]
    build_tree [gated_nets $net]
    build_tree [list $net]
  }
}

# Hang each held memory on a register leaf of the spine's tree
#
# A leaf that feeds clock gates is passed by, because it is earlier than
# a register leaf by the gate and the gated tree behind it.
set memory_master [[ord::get_db] findMaster $memory_clock_buffer]
foreach item $held {
  lassign $item inst pin
  lassign [[$inst findITerm $pin] getAvgXY] ok x y
  set feed NULL
  set best -1
  foreach leaf [clock_leaves $spine_tap] {
    set driver [$leaf getFirstOutput]
    set gated 0
    foreach iterm [$leaf getITerms] {
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gated 1
      }
    }
    if {$gated || $driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] ok dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set feed [[[$driver getInst] findITerm A] getNet]
    }
  }
  set name [string map {\\ {} [ _ ] _ . _} [$inst getName]]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $memory_master clkbuf_$name]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$x - [dbu 3.0]}] $y
  $buffer setPlacementStatus PLACED
  [$inst findITerm $pin] connect $net
  puts "clock: [$inst getName] on its own leaf from [$feed getName]"
}
set held {}

# Delay the spine's tap to the partitions' registers
#
# The spine's sinks must be clocked with the partitions' registers, that
# is the pins' arrival plus the tree delay of the partition's model at the
# pins' slew. Delay buffers go in ahead of the tap's root, one stage at a
# time by the stage delay that the timer gives, until the spine's mean is
# within half a stage of that.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set partition_clock_pins [get_pins [lmap iterm [dict values $partition_pins] {
  string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}]]
set pin_arrival [mean [lmap pin $partition_clock_pins {get_property $pin arrival_max_rise}]]
set pin_slew [tcl::mathfunc::max {*}[lmap pin $partition_clock_pins {get_property $pin slew_max_rise}]]
# Aim the spine at the middle of the partition's own tree
#
# Aimed at the partition's latest sink, the spine's registers came out above every partition register, and they
# set the insertion delay across both levels (595.5 ps against 595).
set partition_latest [model_clock_tree_delay $partition_lib $pin_slew max_clock_tree_path]
set partition_earliest [model_clock_tree_delay $partition_lib $pin_slew min_clock_tree_path]
if {$partition_earliest <= 0.0 || $partition_latest <= 0.0} {
  error "the partition's timing view carries no clock tree path"
}
set spine_aim [expr {$pin_arrival + ($partition_earliest + $partition_latest) / 2}]
puts [format "clock: partition pins at %.1f ps with %.1f ps slew, spine aimed at %.1f ps" $pin_arrival $pin_slew $spine_aim]
set stages {}
set stage_delay [expr {[get_property [get_pins clkspine_root/Y] arrival_max_rise] -
                       [get_property [get_pins clkspine_root/A] arrival_max_rise]}]
for {set round 0} {$round <= 4} {incr round} {
  set spine [spine_arrival]
  set short [expr {int(round(($spine_aim - $spine) / $stage_delay))}]
  puts [format "clock: spine sinks at %.1f ps behind %d delay stages, %+d stages of %.1f ps to go" \
          $spine [llength $stages] $short $stage_delay]
  if {$short == 0 || ($short < 0 && [llength $stages] == 0) || $round == 4} {
    break
  }
  for {set index 0} {$index < $short} {incr index} {
    set first [expr {[llength $stages] ? [lindex $stages 0] : "clkspine_root"}]
    set name clkspine_delay_[llength $stages]
    set x [expr {$spine_centre + 1.0 * [llength $stages] + 1.0}]
    set net [clock_buffer $name $spine_delay_buffer $x [expr {$hub_y + 1.0}] $hub]
    set input [[$block findInst $first] findITerm A]
    $input disconnect
    $input connect $net
    set stages [linsert $stages 0 $name]
  }
  for {set index 0} {$index > $short && [llength $stages] > 0} {incr index -1} {
    set inst [$block findInst [lindex $stages 0]]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $hub
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    set stages [lrange $stages 1 end]
  }
  estimate_parasitics -placement
  if {[llength $stages] > 0} {
    set last [lindex $stages end]
    set stage_delay [expr {[get_property [get_pins $last/Y] arrival_max_rise] -
                           [get_property [get_pins $last/A] arrival_max_rise]}]
  }
}
if {$short < 0} {
  puts [format "clock: spine sinks %.1f ps later than aimed with no delay stage" [expr {$spine - $spine_aim}]]
}
