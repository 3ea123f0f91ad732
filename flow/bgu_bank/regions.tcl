# bgu_bank placement regions

# Keep the hop ports' own registers beside the pins
#
# The crossbar, term and drain ports leave under a quarter of the period inside the partition, so the register
# that a hop input loads and the register that drives a hop output go into one region along the west edge, and
# the logic behind them spans the partition on a full period. A port that reaches more than region_port_fanout
# registers (a ready or valid that enables a whole stage) leaves them free, since they belong with that stage.
set block [ord::get_db_block]
set members {}
proc register_cell {pin} {
  if {[get_property $pin is_port]} {
    return {}
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} {
    return {}
  }
  return $name
}
set region_ports 0
foreach port [concat [get_ports -filter "direction == input" $region_inputs] \
                     [get_ports -filter "direction == output" $region_outputs]] {
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  set cells {}
  foreach pin $pins {
    set cell [register_cell $pin]
    if {$cell ne ""} {
      lappend cells $cell
    }
  }
  set cells [lsort -unique $cells]
  if {[llength $cells] > 0 && [llength $cells] <= $region_port_fanout} {
    lappend members {*}$cells
    incr region_ports
  }
}
set members [lsort -unique $members]

# The strip along the pins, as wide as its registers need at the region's density
set area 0.0
foreach name $members {
  set master [[$block findInst $name] getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set pin_low 1e9
set pin_high 0.0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set pin_low [expr {min($pin_low, [um [$box yMin]])}]
      set pin_high [expr {max($pin_high, [um [$box yMax]])}]
    }
  }
}
set region_low [snap [expr {max(0.0, $pin_low - $region_margin)}] 0.27]
set region_high [snap [expr {min([um [[$block getDieArea] yMax]], $pin_high + $region_margin)}] 0.27]
set region_width [snap [expr {$area / ($region_high - $region_low) / $region_density + 0.54}] 0.054]
set region [odb::dbRegion_create $block port_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [dbu 0.0] [dbu $region_low] [dbu $region_width] [dbu $region_high]
set group [odb::dbGroup_create $region port_registers]
foreach name $members {
  $group addInst [$block findInst $name]
}
puts [format "region: %d registers of %d hop ports (%.1f um2) in x 0 to %.3f um, y %.2f to %.2f um" \
        [llength $members] $region_ports $area $region_width $region_low $region_high]
