# Final stage

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scripts checks.tcl]

load_stage 5_eco_shift 1

step "fill"
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

step "extraction"
set_extraction_rules_file [file join $platform_dir rcx_patterns.rules]
extract_parasitics -for_timing
reread_constraints
set final_dir [file join $build_dir final]
file mkdir $final_dir
write_spef [file join $final_dir $top_module.spef]
report_stage 6_final
report_clock_skew > [file join $report_dir 6_clock_skew.rpt]

step "outputs"
write_db [file join $build_dir 6_final.odb]
write_def [file join $final_dir $top_module.def]
write_verilog [file join $final_dir $top_module.v]
write_verilog -include_pwr_gnd [file join $final_dir $top_module.pwr.v]
