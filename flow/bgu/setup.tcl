# bgu flow settings

set top_module bgu

# Libraries
set vt_tags {L R SL}
set lef_dir [file join $platform_dir lef]
set lib_dir [file join $platform_dir lib NLDM]
set bank_views [file join [file normalize $::env(BANK_DIR)] views]
set block_lefs [list [file join $lef_dir fakeram_256x64.lef] [file join $bank_views bgu_bank.lef]]
set block_libs [dict create \
  slow [list [file join $lib_dir fakeram_256x64.lib] [file join $bank_views bgu_bank.slow.lib]] \
  typical [list [file join $lib_dir fakeram_256x64.lib] [file join $bank_views bgu_bank.typical.lib]] \
  fast [list [file join $lib_dir fakeram_256x64.lib] [file join $bank_views bgu_bank.fast.lib]]]
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* ICG* DLL* DHL*}

# Floorplan
set spine_width 70.0
set strip_height 12.0
set channel_height 10.0
set partition_halo 1.08
set macro_halo 1.08
set macro_grids {bgu_bank {0.054 0.192}}
set row_min_width 14.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Placement and repair
set port_buffer BUFx2_ASAP7_75t_R
set output_port_buffer $port_buffer
set place_density 0.55
set slew_margin 10
set cap_margin 10
set setup_margin 10
set hold_margin 10
# The routed-database ECOs aim 5 ps past setup, since sign-off's extraction read the partition 2.2 ps worse than the
# ECO's own, and run up to three rounds of repair and route
set eco_setup_margin 5
set eco_rounds 3
# Minimum budgets of the partition's inputs in ps (constraints/bgu_bank.func.sdc), counted from the mean early
# clock arrival at its registers, and the margin that the budget ECO keeps above them for the flat analysis
set partition_input_budgets {
  {lane_req_grant lane_rsp_* lane_sct_grant bank_req_* bank_sct_*} 100
  {lane_term_*} 20
  {rst_n ctl_* bank_load_* bank_drain_ready} 12
}
set partition_budget_margin 5
set partition_budget_rounds 3
set budget_buffer BUFx2_ASAP7_75t_R

# Scan
set scan_chain_count 8
set scan_band 5.4
set scan_buffer BUFx4_ASAP7_75t_R
set scan_exclude_patterns {*_reset_sync.*}
set sync_first_stage_patterns {*_sync.meta_q*}
set lockup_latch DLLx1_ASAP7_75t_R

# Clock tree
set clock_wire_layer M5
set memory_clock_buffer BUFx12f_ASAP7_75t_SL
set partition_tree_minimum 100.0
set clock_trunk_buffer BUFx24_ASAP7_75t_SL
set clock_pin_driver BUFx24_ASAP7_75t_SL
set clock_repeater_pitch 85.0
set clock_branch_share 0.55
set spine_delay_buffer BUFx4_ASAP7_75t_SL
set clock_gate_cell ICGx3_ASAP7_75t_R
set clock_tree_slew 40

# Routing and fill
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.25
set route_allow_congestion 0
# Bound the router's time, because at 124.4 um partitions ten spacing faults at the west partitions' pin edge
# stayed through a hundred passes, and each new start counts its passes anew
set detailed_route_iterations 30
set detailed_route_seconds 600
set fill_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
