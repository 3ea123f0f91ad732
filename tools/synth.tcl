# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# Read the slow corner, Liberty of the macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# Keep out cells that the scan flow can't swap or the router can't reach
set_dont_use $::env(DONT_USE_CELLS)

# Keep every register under its own name and polarity, so that the layout can be checked against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Leave 12% of late margin over the layout's derate. With 5%, the accumulator's adder and the compute core's
# function unit came out built for area and missed by 81 ps after placement; with 12% they missed by 41 ps.
# Price wire at 0.5, because the lane's wide register-file reads overflow the partition's routing; at 54% it
# took the global-route overflow from 147,135 to 114,933 for 2.3% more cell area, where 1.0 gave 127,033.
set_layout_estimate -figures {derate 0.12 wire_price 0.5}

# Read the RTL. Bits of unpacked arrays are named by their place in the whole array (first[96], not
# first[2][0]), as the sign-off RTL check reads them, so that its registers pair with the netlist's.
set options [list -top $top -arrays bits]
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend options -parameter $parameter
}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(SYNTH_RTL)
link_design $top

# Keep the instantiated clock gates, also those that are always enabled
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# High effort also builds at medium and keeps the better. On the partition it took the estimated miss from 262 to
# 210 ps and the slack behind the clock tree from -54.2 to -46.6 ps, for 2% less cell area (runs/partition-setup.rst).
synthesize -effort high -stages $out/stages
write_netlist $out/$top.v

# Write the reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/timing.txt
report_estimate -path_count 4 > $out/estimate.txt
set summary [open $out/summary.txt w]
puts $summary "worst_slack_ps [worst_slack -max]"
puts $summary "total_negative_slack_ps [total_negative_slack -max]"
close $summary
puts "synth: $top worst setup slack [worst_slack -max] ps"
