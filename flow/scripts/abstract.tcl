# Abstract views of a partition

source [file join [file dirname [info script]] common.tcl]

set stage $::env(ABSTRACT_STAGE)
set corner $::env(ABSTRACT_CORNER)
set view_dir [file join $build_dir views]
file mkdir $view_dir

# Constraints without set_driving_cell
#
# A timing model counts the clock port's driving cell into every arc, which
# made the top read hold 23 ps better than flat timing, so the views are
# written from a copy without it.
set stream [open $::env(SDC)]
set lines {}
foreach line [split [read $stream] \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    lappend lines $line
  }
}
close $stream
set view_sdc [file join $view_dir $top_module.views.sdc]
set stream [open $view_sdc w]
puts $stream [join $lines \n]
close $stream

step "$corner view from $stage"
read_libraries $corner
read_db [file join $build_dir $stage.odb]
set ::clock_tree_built [string match {[4-6]_*} $stage]
read_checked_sdc $view_sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_wire_values
if {$stage eq "6_final"} {
  read_spef [file join $build_dir final $top_module.spef]
} else {
  estimate_parasitics -placement
}
write_timing_model -corner $corner -library_name ${top_module}_$corner [file join $view_dir $top_module.$corner.lib]

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir $top_module.lef]
  file copy -force [file join $report_dir pins.csv] [file join $view_dir $top_module.pins.csv]
}
