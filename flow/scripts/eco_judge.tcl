# Time a routed-database ECO's round in another mode
#
# Called by eco_judge in eco_lib.tcl, with the round's database as JUDGE_STAGE and the mode's constraints as
# JUDGE_SDC. Prints the worst setup and hold slack on the database's extraction, in ps.
source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scripts eco_lib.tcl]

load_stage $::env(JUDGE_STAGE) 1 $::env(JUDGE_SDC)
eco_extract $::env(JUDGE_STAGE)
puts [format "judge: setup %.2f ps, hold %.2f ps" \
        [expr {[sta::worst_slack_cmd max] / 1e-12}] [expr {[sta::worst_slack_cmd min] / 1e-12}]]
