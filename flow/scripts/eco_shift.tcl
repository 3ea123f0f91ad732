# Timing ECO in scan shift

# Hold in shift is repaired again on the routed wires, because the functional ECO and the routing moved the
# scan and port paths after the shift stage before the tree. The slew of the cells that both ECOs added, and
# of the scan enable's tree on its routed wires, is repaired last.
source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scripts checks.tcl]
source [file join $flow_dir scripts eco_lib.tcl]

load_stage 5_eco 1 $::env(SHIFT_SDC)
tool_settings eco

step "extraction before the ECO"
eco_extract 5_eco_shift

step "repair and route"
eco_rounds 5_eco_shift {
  repair_timing -hold -hold_margin $hold_margin {*}[tool_options eco_hold]

  # Free the test controls, which the constraints hold constant, so that scan_en's tree is repaired too
  set test_controls [get_ports {scan_en test_mode}]
  unset_case_analysis $test_controls
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  set_case_analysis 1 $test_controls
} $eco_rounds

save_stage 5_eco_shift
