# bgu floorplan

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27
set pin_grid 0.192

# Die from the partition outline
#
# Partitions stand on a 0.192 um grid in y, so that their M4 and M6 pins
# stay on the top's tracks.
set bank_master [[ord::get_db] findMaster bgu_bank]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set spine [expr {ceil($spine_width / 0.432) * 0.432}]
set die_width [expr {2 * $bank_width + $spine}]
set south_y [expr {ceil($strip_height / $pin_grid) * $pin_grid}]
set north_y [expr {ceil(($south_y + $bank_height + $channel_height) / $pin_grid) * $pin_grid}]
set die_height [expr {ceil(($north_y + $bank_height) / $row_height) * $row_height}]
puts [format "outline: partitions %.3f x %.2f um, spine %.3f um, strip %.3f um, channel %.3f um" \
        $bank_width $bank_height $spine $south_y [expr {$north_y - $south_y - $bank_height}]]
puts [format "outline: die %.3f x %.3f um, %.2f times as tall as wide" \
        $die_width $die_height [expr {$die_height / $die_width}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source [file join $platform_dir openRoad make_tracks.tcl]

# Partitions, all pins toward the spine
set spine_west $bank_width
set spine_east [expr {$bank_width + $spine}]
foreach {index x y orient} [list \
    0 0 $south_y MY \
    1 $spine_east $south_y R0 \
    2 0 $north_y MY \
    3 $spine_east $north_y R0] {
  set name u_bank$index
  if {[$block findInst $name] eq "NULL"} {
    error "no partition instance $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "macro %s at (%.3f, %.3f) %s" $name $x $y $orient]
}

# Spine memories back to back at the south end
#
# The two term store buffers face away from each other, pins to the logic on
# either side of the spine, and the parameter table stands above the west one.
# They stand at least 0.2 um apart, because their M4 obstructions reach
# their edges and a 20 nm gap between them broke the M4 spacing rule.
set memories [macros_of fakeram_256x64]
if {[llength $memories] != 3} {
  error "expected 3 fakeram_256x64, found [llength $memories]"
}
set param_table {}
set term_stores {}
foreach inst $memories {
  if {[string match *param_table* [$inst getName]]} {
    set param_table $inst
  } else {
    lappend term_stores $inst
  }
}
set centre [expr {$spine_west + $spine / 2}]
set memory_y [expr {ceil(($south_y + $macro_halo) / 2.16) * 2.16}]
set west_x [snap [expr {$centre - 16.72}] $site_width]
set east_x [expr {ceil(($west_x + 16.72 + 0.2) / $site_width) * $site_width}]
place_macro -macro_name [[lindex $term_stores 0] getName] -location [list $west_x $memory_y] -orientation R0 -exact
place_macro -macro_name [[lindex $term_stores 1] getName] -location [list $east_x $memory_y] -orientation MY -exact
set table_y [expr {ceil(($memory_y + 42.0 + 2 * $macro_halo) / 2.16) * 2.16}]
place_macro -macro_name [$param_table getName] -location [list $west_x $table_y] -orientation R0 -exact
foreach inst $memories {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %s at (%.3f, %.3f) %s" [$inst getName] [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
}

# Rows around the partitions and memories
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo -row_min_width $row_min_width
