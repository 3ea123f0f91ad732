# bgu scan shift mode

# Tester clock
# One tester clock drives both clock ports in shift, so the two clocks are created alike and timed together,
# which keeps the chains' crossings between the domains under hold checks.
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name cfg_clk -period $period [get_ports cfg_clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Test controls
# Hold scan shift on, so that the chains are timed from scan_in to scan_out.
set_case_analysis 1 [get_ports scan_en]
# Hold test mode on, so that both resets come straight from their pins as the tester drives them.
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The kit has only a typical view of its memories, so they get 10% instead of 5%: the spine's memory, and the
# partitions' memories where both levels are timed flat.
set macros [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival clk]
set core_inputs [get_ports {rst_n term_valid term_data atom_valid atom_data force_ready scan_en test_mode scan_in}]
set core_outputs [get_ports {term_ready atom_ready force_valid force_data force_last scan_out[1] scan_out[2] scan_out[3]
                              scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$tester -max [expr {0.40 * $period}] $core_inputs
set_input_delay {*}$tester -min 0 $core_inputs
set_output_delay {*}$tester -max [expr {0.40 * $period}] $core_outputs
set_output_delay {*}$tester -min 0 $core_outputs

# Register port
set register_port [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {cfg_rst_n cfg_req cfg_we cfg_addr cfg_wdata}]
# Chain 0 ends on the register port's flops, so its scan output is timed with them
set cfg_outputs [get_ports {cfg_ack cfg_rdata scan_out[0]}]
set_input_delay {*}$register_port -max [expr {0.40 * $period}] $cfg_inputs
set_input_delay {*}$register_port -min 0 $cfg_inputs
set_output_delay {*}$register_port -max [expr {0.40 * $period}] $cfg_outputs
set_output_delay {*}$register_port -min 0 $cfg_outputs

# Functional paths from the register port into the core
# The one place where a chain passes between the domains runs from clk to cfg_clk through the lockup latch, so
# no shift path runs from cfg_clk to clk. What does run that way, into D inputs, clock gate enables and the
# parameter table, captures nothing while scan_en holds the flops on SI and test_mode opens the gates, so hold
# is dropped on it in this mode. Setup stays timed.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
