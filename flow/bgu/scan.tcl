# bgu scan chains

# Spine scan flops by clock
#
# Each chain runs from its scan-in port through one spine flop into one of
# its partition's two chains, then through a segment of spine flops to its
# scan-out port. The partitions' scan pins sit up to 300 um from the test
# ports at the southwest corner, and functional timing holds the ports to
# 40% of the period, so a spine flop beside the corner starts and ends every
# chain and the long wires lie between flops. Chain 0 ends in the register
# port's flops, behind a lockup latch that passes it from clk to cfg_clk.
set block [ord::get_db_block]
set core_flops {}
set port_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_root_port $inst] {
    clk {lappend core_flops $inst}
    cfg_clk {lappend port_flops $inst}
    default {error "scan flop [$inst getName] has no clock port behind it"}
  }
}
puts "scan: [llength $core_flops] clk and [llength $port_flops] cfg_clk flops in the spine"

# Pin location of a port
proc port_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Distance of a flop from a point
proc distance {inst point} {
  set box [$inst getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - [lindex $point 0]) +
                abs(([$box yMin] + [$box yMax]) / 2 - [lindex $point 1])}]
}

# Nearest free flop to a port
proc nearest_flop {port flops taken_name} {
  upvar $taken_name taken
  set point [port_location $port]
  set best ""
  foreach inst $flops {
    if {[dict exists $taken [$inst getName]]} {
      continue
    }
    set gap [distance $inst $point]
    if {$best eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  dict set taken [$best getName] 1
  return $best
}

# Head flops beside each scan-in port, tail flops beside each scan-out port
set heads {}
set tails {}
set taken {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  dict set heads $chain [nearest_flop scan_in\[$chain\] $core_flops taken]
  if {$chain > 0} {
    dict set tails $chain [nearest_flop scan_out\[$chain\] $core_flops taken]
  }
}
set body {}
foreach inst $core_flops {
  if {![dict exists $taken [$inst getName]]} {
    lappend body $inst
  }
}
set body [scan_order $body $scan_band]
set port_flops [lreverse [lsort -command [list apply {{point a b} {
  expr {[distance $a $point] < [distance $b $point] ? -1 : 1}}} [port_location scan_out\[0\]]] $port_flops]]

set total [expr {[llength $core_flops] + [llength $port_flops]}]
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$total / $scan_chain_count + ($chain < $total % $scan_chain_count)}]
  set bank [$block findInst u_bank[expr {$chain / 2}]]
  set bank_in [$bank findITerm scan_in\[[expr {$chain % 2}]\]]
  $bank_in disconnect
  $bank_in connect [stitch_segment [port_net scan_in\[$chain\]] [list [dict get $heads $chain]]]
  set bank_out [$bank findITerm scan_out\[[expr {$chain % 2}]\]]
  $bank_out disconnect
  set head [odb::dbNet_create $block [$bank getName]_scan_out_[expr {$chain % 2}]]
  $bank_out connect $head

  if {$chain == 0} {
    set count [expr {max($length - 1 - [llength $port_flops], 0)}]
  } else {
    set count [expr {$length - 2}]
  }
  set segment [lrange $body $start [expr {$start + $count - 1}]]
  set start [expr {$start + $count}]
  set tail [stitch_segment $head $segment]
  if {$chain == 0} {
    set tail [lockup_latch $tail [lindex $segment end] $lockup_latch scan_lockup_0]
    set tail [stitch_segment $tail $port_flops]
    set held [expr {[llength $segment] + [llength $port_flops] + 1}]
  } else {
    set tail [stitch_segment $tail [list [dict get $tails $chain]]]
    set held [expr {[llength $segment] + 2}]
  }
  drive_scan_out scan_out\[$chain\] $tail $scan_buffer
  puts "scan: chain $chain runs through [$bank getName] chain [expr {$chain % 2}], then $held spine flops"
}
if {$start != [llength $body]} {
  error "[expr {[llength $body] - $start}] spine flops were left off the chains"
}
global_connect
