# Port reference registers of the top, as its own sign-off chooses them

source [file join [file dirname [info script]] .. flow scripts common.tcl]

# Read the routed top with the partition's views at one corner, parasitics before constraints
set corner $::env(CORNER)
read_libraries [list $corner]
read_db [file join $build_dir 6_final.odb]
read_spef [file join $build_dir final bgu.spef]
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Report the reference of each clock's port budgets
foreach clock {clk cfg_clk} {
  set reference [at_mean_arrival $clock]
  set index [lsearch -exact $reference -reference_pin]
  if {$index < 0} {
    error "no reference register for $clock"
  }
  puts "REFERENCE $clock [get_full_name [lindex $reference [expr {$index + 1}]]]"
}
