# bgu scan chains

# Spine scan flops by clock
#
# Each chain runs from its scan-in port through a segment of spine flops
# into one of its partition's two chains, whose scan-out pin already drives
# the top's scan-out port. The register port's flops open chain 0, behind
# which a lockup latch passes the chain from cfg_clk to clk.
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
set core_flops [scan_order $core_flops $scan_band]
set port_flops [scan_order $port_flops $scan_band]
set total [expr {[llength $core_flops] + [llength $port_flops]}]
puts "scan: [llength $core_flops] clk and [llength $port_flops] cfg_clk flops in the spine"

set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$total / $scan_chain_count + ($chain < $total % $scan_chain_count)}]
  set head [port_net scan_in\[$chain\]]
  set bank [$block findInst u_bank[expr {$chain / 2}]]
  set bank_in [$bank findITerm scan_in\[[expr {$chain % 2}]\]]
  $bank_in disconnect

  set tail $head
  if {$chain == 0 && [llength $port_flops] > 0} {
    set tail [stitch_segment $tail $port_flops]
    set tail [lockup_latch $tail [lindex $port_flops end] $lockup_latch scan_lockup_0]
    set length [expr {max($length - [llength $port_flops], 0)}]
  }
  set segment [lrange $core_flops $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]
  set tail [stitch_segment $tail $segment]
  $bank_in connect $tail
  set held [expr {[llength $segment] + ($chain == 0 ? [llength $port_flops] : 0)}]
  puts "scan: chain $chain holds $held spine flops, then [$bank getName] chain [expr {$chain % 2}]"
}
global_connect
