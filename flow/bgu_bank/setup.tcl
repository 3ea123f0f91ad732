# bgu_bank flow settings

set top_module bgu_bank

# Libraries
set vt_tags {L R SL}
set lef_dir [file join $platform_dir lef]
set lib_dir [file join $platform_dir lib NLDM]
set block_lefs [list \
  [file join $lef_dir fakeram_256x128.lef] \
  [file join $lef_dir fakeregfile_128x64.lef]]
set block_libs [dict create \
  slow [list [file join $lib_dir fakeram_256x128.lib] [file join $lib_dir fakeregfile_128x64.lib]] \
  fast [list [file join $lib_dir fakeram_256x128.lib] [file join $lib_dir fakeregfile_128x64.lib]]]
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* ICG* DLL* DHL*}

# Floorplan
# Fill the core to 46%, the densest that routed clean in the lane logic's band (at placement density 0.50, with
# 12 tags and narrow lane straps); 48% and above did not close there (runs/partition-density.rst)
set target_utilization 0.46
set min_core_rows 556
set top_aspect 1.4
set top_spine_width 70.0
set top_strip_and_channel 22.0
set halo_pin_side 2.16
set halo_other_side 1.08
set accumulator_width 16.2
set row_min_width 14.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layers {M4 M6}

# Placement and repair
set port_buffer BUFx2_ASAP7_75t_R
# Outputs drive the spine's 10 fF: a BUFx2 took 62 ps there, on output paths that missed by 1 ps
set output_port_buffer BUFx6f_ASAP7_75t_SL
set place_density 0.50
set region_inputs {lane_* bank_req_* bank_sct_*}
set region_outputs {lane_* bank_*}
set region_port_fanout 4
set region_margin 5.0
set region_density 0.5
set slew_margin 10
set cap_margin 10
set setup_margin 10
# Hold margin of 6 ps, the 4 to 6 ps by which hold inside a block read worse flat than alone: the term inputs'
# padding for a 10 ps margin took about 24 ps of their setup share at the slow corner
set hold_margin 6
# The routed-database ECOs aim 5 ps past setup, since sign-off's extraction read the partition 2.2 ps worse than the
# ECO's own, and run up to three rounds of repair and route
set eco_setup_margin 5
set eco_rounds 3

# Scan
set scan_chain_count 2
set scan_band 2.7
set scan_buffer BUFx4_ASAP7_75t_R
set scan_exclude_patterns {*_reset_sync.*}
set sync_first_stage_patterns {*_sync.meta_q*}

# Clock tree
set clock_wire_layer M5
set memory_clock_buffer BUFx12f_ASAP7_75t_SL
set clock_gate_cell ICGx3_ASAP7_75t_SL
set memory_feed_buffer BUFx24_ASAP7_75t_SL
# Leaf slew that the routed-database ECO keeps at the slow corner, under sign-off's 60 ps at the typical one
set clock_leaf_slew 50

# Routing and fill
set signal_layers M2-M6
set clock_layers M4-M6
set routing_adjustment 0.25

# Let global routing end over capacity, because with the 25% adjustment it still overflows in the lane band at
# 42% utilization and above while detailed routing closes there. At 46% the router needed 18 rounds, so it may
# take up to 128.
set route_allow_congestion 1
set detailed_route_iterations 128
set fill_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
