# Layout figures of one level

source [file join [file dirname [info script]] .. flow scripts common.tcl]

read_libraries slow
read_db $::env(MEASURE_DB)
set block [ord::get_db_block]
puts "measure: $design, $::env(MEASURE_DB)"

# Cells by kind and threshold voltage
set counts [dict create L 0 R 0 SL 0]
set cells 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> tag]} {
    dict incr counts $tag
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "FIGURE placed_cells %d" $cells]
puts [format "FIGURE cell_area_um2 %.1f" $cell_area]
puts [format "FIGURE macro_area_um2 %.1f" $macro_area]
puts [format "FIGURE utilization_pct %.1f" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
foreach {tag name} {L lvt R rvt SL slvt} {
  puts [format "FIGURE %s_pct %.1f" $name [expr {100.0 * [dict get $counts $tag] / max($cells, 1)}]]
}
set slvt [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]

# Channels between the partitions of the top
set failed 0
if {$design eq "bgu"} {
  set boxes {}
  foreach index {0 1 2 3} {
    dict set boxes $index [[$block findInst u_bank$index] getBBox]
  }
  set west_channel [um [expr {[[dict get $boxes 2] yMin] - [[dict get $boxes 0] yMax]}]]
  set east_channel [um [expr {[[dict get $boxes 3] yMin] - [[dict get $boxes 1] yMax]}]]
  set spine [um [expr {[[dict get $boxes 1] xMin] - [[dict get $boxes 0] xMax]}]]
  set strip [um [expr {min([[dict get $boxes 0] yMin], [[dict get $boxes 1] yMin]) - [[$block getDieArea] yMin]}]]
  puts [format "FIGURE channel_west_um %.3f" $west_channel]
  puts [format "FIGURE channel_east_um %.3f" $east_channel]
  puts [format "FIGURE spine_width_um %.3f" $spine]
  puts [format "FIGURE strip_height_um %.3f" $strip]
  if {max($west_channel, $east_channel) > 12.0} {
    puts "MISS  a channel between partitions is wider than 12 um"
    set failed 1
  }
}
if {$slvt > 35.0} {
  puts [format "MISS  SLVT cells are %.1f%% of the cells, over 35%%" $slvt]
  set failed 1
}
exit $failed
