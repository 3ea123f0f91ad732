# bgu_bank floorplan

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27
set macro_grid_y 2.16

# Size the outline from the netlist, each flop that goes on a chain counted as its scan twin
#
# The scan flops replace the plain ones after the floorplan, and they are about 40% larger, so counting the
# plain flops would leave the outline short of the netlist that is placed and signed off.
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive vt] &&
      ![matches_any [$inst getName] $scan_exclude_patterns]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr scan_flops
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]

# Choose the height that keeps the top at its aspect ratio
# The top is two partitions and the spine wide, and two partitions, the south strip and the channel tall, so
# height = aspect * (2 * width + spine) - strip and channel, halved; with width = area / height this is a quadratic.
set quadratic_a [expr {$top_aspect}]
set quadratic_b [expr {($top_aspect * $top_spine_width - $top_strip_and_channel) / 2.0}]
set aspect_width [expr {(-$quadratic_b + sqrt($quadratic_b * $quadratic_b + 4.0 * $quadratic_a * $core_area)) / (2.0 * $quadratic_a)}]
set aspect_height [expr {$core_area / $aspect_width}]
set core_rows [expr {max($min_core_rows, int(ceil($aspect_height / $row_height)))}]
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {ceil($core_area / $core_height / 0.432) * 0.432}]
puts [format "outline: %d flops counted as scan flops" $scan_flops]
puts [format "outline: cells %.1f um2, macros %.1f um2, at %.0f%% a core of %.1f um2" \
        $cell_area $macro_area [expr {100 * $target_utilization}] $core_area]
puts [format "outline: %d rows make %.2f um, so the width is %.3f um (%.2f um2, %.1f%% utilization)" \
        $core_rows $core_height $core_width [expr {$core_width * $core_height}] \
        [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set record [open [file join $report_dir outline.txt] w]
puts $record "cell_area $cell_area macro_area $macro_area"
close $record

initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height] -site asap7sc7p5t
source [file join $platform_dir openRoad make_tracks.tcl]

# Register files in one column on the east edge
set regfiles [macros_of fakeregfile_128x64]
if {[llength $regfiles] != 4} {
  error "expected 4 fakeregfile_128x64, found [llength $regfiles]"
}
set regfile_x [snap [expr {$core_width - 8.36}] $site_width]
set regfile_pitch [expr {ceil((33.6 + 2 * $halo_other_side) / $macro_grid_y) * $macro_grid_y}]
set column_height [expr {3 * $regfile_pitch + 33.6}]
set regfile_y0 [snap [expr {($core_height - $column_height) / 2}] $macro_grid_y]
set index 0
foreach inst $regfiles {
  set y [expr {$regfile_y0 + $index * $regfile_pitch}]
  place_macro -macro_name [$inst getName] -location [list $regfile_x $y] -orientation R0 -exact
  puts [format "macro %s at (%.3f, %.3f) R0" [$inst getName] $regfile_x $y]
  incr index
}

# Position cache between the lane logic and the accumulator logic
set caches [macros_of fakeram_256x128]
if {[llength $caches] != 1} {
  error "expected 1 fakeram_256x128, found [llength $caches]"
}
set cache_x [snap [expr {$regfile_x - $halo_pin_side - $accumulator_width - $halo_other_side - 16.72}] $site_width]
set cache_y [snap [expr {($core_height - 84.0) / 2}] $macro_grid_y]
place_macro -macro_name [[lindex $caches 0] getName] -location [list $cache_x $cache_y] -orientation R0 -exact
puts [format "macro %s at (%.3f, %.3f) R0, lane logic %.1f um wide" \
        [[lindex $caches 0] getName] $cache_x $cache_y [expr {$cache_x - $halo_pin_side}]]

foreach inst [concat $regfiles $caches] {
  $inst setPlacementStatus FIRM
}

# Rows around the macros
cut_rows -halo_width_x $halo_pin_side -halo_width_y $halo_other_side -row_min_width $row_min_width
