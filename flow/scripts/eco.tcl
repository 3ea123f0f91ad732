# Timing ECO in functional mode

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scripts checks.tcl]
source [file join $flow_dir scripts eco_lib.tcl]
source [file join $flow_dir scripts clock_lib.tcl]

load_stage 5_route 1
tool_settings eco

step "extraction before the ECO"
eco_extract 5_eco

step "repair and route"
eco_rounds 5_eco {
  if {[info exists clock_leaf_slew]} {
    upsize_clock_drivers $clock_leaf_slew
  }
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $hold_margin {*}[tool_options eco_hold]
} $eco_rounds

save_stage 5_eco
