# bgu_bank scan shift mode

# Tester clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
# Hold scan shift on, so that the chains are timed from scan_in to scan_out.
set_case_analysis 1 [get_ports scan_en]
# Hold test mode on, as the tester does during shift.
set_case_analysis 1 [get_ports test_mode]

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
set tester [at_mean_arrival clk]
set_input_delay {*}$tester -max [expr {0.40 * $period}] [all_inputs -no_clocks]
# Every input leaves a register of the spine or another partition, as in the functional mode, and the test
# controls leave the spine's test registers. The crossbar inputs keep their functional minimum of 100 ps and the
# step inputs theirs of 12 ps, since shift runs on the same clock tree and wires. The scan inputs keep 0, since
# their earliest arrival in shift is not measured.
set_input_delay {*}$tester -min 20 [all_inputs -no_clocks]
set_input_delay {*}$tester -min 100 [get_ports {lane_req_grant lane_rsp_* lane_sct_grant bank_req_* bank_sct_*}]
set_input_delay {*}$tester -min 12 [get_ports {rst_n ctl_* bank_load_* bank_drain_ready}]
set_input_delay {*}$tester -min 0 [get_ports scan_in*]
set_output_delay {*}$tester -max [expr {0.40 * $period}] [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]
