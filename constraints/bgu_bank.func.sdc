# bgu_bank functional mode

# Core clock
set period 937.5
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
# Hold scan shift off, so that only functional paths are timed.
set_case_analysis 0 [get_ports scan_en]
# Hold the reset bypass off, so that resets come from the spine's synchronizer.
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The kit has only a typical view of its memories, so they get 10% instead of 5%.
set macros [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Crossbar hop, streamer and bank loads
# The spine takes 50% of the period. Each partition side keeps 15% for its logic and wire, and with it the parts
# of the reserve that its own check charges to the port path: the setup uncertainty (30 ps) and OCV on its half
# of the unshared clock (27.5 ps), with 22 ps for the distance of its port registers from their mean, so 23.5%
# in all (specification, Timing budgets). Every lane_ and bank_ port crosses the spine in one cycle.
set hop_inputs [get_ports -filter "direction == input" {lane_* bank_req_* bank_sct_*}]
set hop_outputs [get_ports -filter "direction == output" {lane_* bank_*}]
set_input_delay {*}$outside -max [expr {0.765 * $period}] $hop_inputs
set_output_delay {*}$outside -max [expr {0.765 * $period}] $hop_outputs
# The term data leaves the term streamer's output register and passes no logic in the spine, so the hop's split
# does not bind it, and it gets 72% (specification, Timing budgets). The term valid stays with the hops, since
# the streamer's arbiter forms it from every lane's ready.
set term_data [get_ports lane_term_data*]
set_input_delay {*}$outside -max [expr {0.72 * $period}] $term_data

# Earliest arrivals
# Every input leaves a register of the spine or another partition's port register, so it arrives no earlier than
# that register's clock-to-output and the spine's shortest path. The minimum delays below keep about two thirds
# of the earliest arrivals measured flat at the fast corner, at every instance in both orientations, so that
# hold repair pads no input for a path that cannot occur. Outputs keep a minimum of 0, since their capture side
# is in the top, whose hold is repaired and signed off against this partition's views.
set crossbar_inputs [get_ports -filter "direction == input" {lane_req_grant lane_rsp_* lane_sct_grant bank_req_* bank_sct_*}]
set_input_delay {*}$outside -min 100 $crossbar_inputs
set_input_delay {*}$outside -min 20 [get_ports -filter "direction == input" {lane_term_*}]
set_output_delay {*}$outside -min 0 $hop_outputs

# Step registers and status
# The spine's step, reset and status registers can sit at the far end of the spine from any instance, so the
# wire takes half the period and each side keeps the other half.
# The atom loads and the drain's ready leave spine registers and pass no logic on the way, so they are budgeted
# with the step registers.
set step_inputs [get_ports {rst_n ctl_* bank_load_* bank_drain_ready}]
set status_outputs [get_ports mon_*]
set_input_delay {*}$outside -max [expr {0.50 * $period}] $step_inputs
# The step inputs keep 12 ps: with the partition's clock gates upsized, u_bank1/bank_load_data[87] arrived 18.5 ps
# after the reference flat at the fast corner (specification, Minimum delays).
set_input_delay {*}$outside -min 12 $step_inputs
set_output_delay {*}$outside -max [expr {0.50 * $period}] $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# Test ports
set test_inputs [get_ports {scan_en test_mode scan_in}]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
