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
# Repair hold to 3 ps on the routed wires, since the ECO's padding for 6 ps fell on output paths.
set eco_hold_margin 3
if {[llength [info procs ::eco_tool_repair]]} {
  # The layout tool's routed-database repair, from the hook file. The clock leaves are not upsized ahead of it:
  # on the 46% partition their worst slew at the typical corner was 44.2 ps against sign-off's 60 ps, and the
  # upsizing took setup from -11.2 to -27.0 ps and the repair after it ended at -16.6 ps
  # (runs/partition-density.rst).
  eco_tool_repair 5_eco
  extract_parasitics -for_timing
  reread_constraints
  report_stage 5_eco_repaired
  lassign [eco_score] violations slack
  puts [format "eco: 5_eco repaired: %d slew and capacitance violations, worst slack %.1f ps" $violations $slack]
} else {
  # Upsize clock leaves in the first round only, since their nets are routed again with the round: upsizing 13
  # more in a second round moved the clock of the drain outputs and took the partition from -1.1 to -17.1 ps.
  eco_rounds 5_eco {
    if {[info exists clock_leaf_slew] && $::eco_round == 1} {
      upsize_clock_drivers $clock_leaf_slew
    }
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin {*}[tool_options eco_hold]
  } $eco_rounds
}

save_stage 5_eco
