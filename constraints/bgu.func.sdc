# bgu functional mode

# Core clock
set period 937.5
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
set cfg_period 4000
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Test controls
# Hold scan shift off, so that only functional paths are timed.
set_case_analysis 0 [get_ports scan_en]
# Hold the reset bypass off, so that both resets pass their synchronizers.
set_case_analysis 0 [get_ports test_mode]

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

# Crossings between clk and cfg_clk
# Every crossing between the two asynchronous clocks goes through a two-stage synchronizer or is held still by
# one. Bound each direction to one core period, so that a change still reaches the synchronizer in time.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# Bound the register port's requests into the core the same way.
set_max_delay $period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# Drop hold from clk to cfg_clk, because no edge of one clock has a fixed place against the other.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# Drop hold from cfg_clk to clk for the same reason.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# Port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set register_port [at_mean_arrival cfg_clk]

# Term and atom inputs
set stream_ports [get_ports {term_valid term_data atom_valid atom_data}]
set_input_delay {*}$outside -max 420 $stream_ports
set_input_delay {*}$outside -min 0 $stream_ports
set_output_delay {*}$outside -max 420 [get_ports {term_ready atom_ready}]
set_output_delay {*}$outside -min 0 [get_ports {term_ready atom_ready}]

# Force output
set_input_delay {*}$outside -max 375 [get_ports force_ready]
set_input_delay {*}$outside -min 0 [get_ports force_ready]
set force_outputs [get_ports {force_valid force_data force_last}]
set_output_delay {*}$outside -max 375 $force_outputs
set_output_delay {*}$outside -min 0 $force_outputs

# Test ports
set test_inputs [get_ports {scan_en test_mode scan_in}]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# Register port
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr cfg_wdata}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata}]
set_input_delay {*}$register_port -max 2000 $cfg_inputs
set_input_delay {*}$register_port -min 0 $cfg_inputs
set_output_delay {*}$register_port -max 2000 $cfg_outputs
set_output_delay {*}$register_port -min 0 $cfg_outputs

# Asynchronous resets
# rst_n and cfg_rst_n change at any time and reach only their reset synchronizers. They get a zero delay on their
# own clock so that every path from them is timed, and the bounds below decide.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$register_port 0 [get_ports cfg_rst_n]
set reset_pins [get_ports {rst_n cfg_rst_n}]
# Bound the resets like the crossings, one core period from pin to synchronizer.
set_max_delay $period -ignore_clock_latency -from $reset_pins
# Drop their hold check, because the synchronizer's second stage absorbs a change that comes late or early.
set_false_path -hold -from $reset_pins
