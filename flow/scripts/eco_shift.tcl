# Timing ECO in scan shift

# Hold in shift is repaired again on the routed wires, because the functional ECO and the routing moved the
# scan and port paths after the shift stage before the tree. The slew of the test controls' trees on their
# routed wires is repaired last.
source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scripts checks.tcl]
source [file join $flow_dir scripts eco_lib.tcl]

load_stage 5_eco 1 $::env(SHIFT_SDC)
tool_settings eco

# Judge each round in function too, since its repairs land on functional paths that shift does not time
set eco_judge_sdc $::env(SDC)
# Count slew and load with the test controls free, since sign-off counts their trees' limits
set eco_free_controls {scan_en 1 test_mode 1}

step "extraction before the ECO"
eco_extract 5_eco_shift

step "repair and route"
eco_rounds 5_eco_shift {
  repair_timing -hold -hold_margin $hold_margin {*}[tool_options eco_hold]

  # Free the test controls, which the constraints hold constant, so that their trees are repaired too, and hold
  # every other net: with the controls free, the repair also buffered functional nets, among them an operand of
  # the 46% partition's accumulator, which took function from +1.5 to -94.3 ps (runs/partition-density.rst)
  set held [hold_nets_except [test_control_nets [dict keys $eco_free_controls]]]
  unset_case_analysis [get_ports [dict keys $eco_free_controls]]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  dict for {port value} $eco_free_controls {
    set_case_analysis $value [get_ports $port]
  }
  release_nets $held
} $eco_rounds

save_stage 5_eco_shift
