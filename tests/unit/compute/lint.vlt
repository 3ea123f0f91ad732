`verilator_config
// Kit cell models are third-party code
lint_off -file "*/platforms/asap7/verilog/stdcell/*"

// Parameter record bits 63:48 are unused by every term type
lint_off -rule UNUSEDSIGNAL -file "*/rtl/lane/bgu_lane_compute.sv" -match "*in_param*"

// Marks in the current row and the last row of the reservation table are never stored
lint_off -rule UNUSEDSIGNAL -file "*/rtl/lane/bgu_lane_compute.sv" -match "*_taken*"

// Only the slot and the variant of a term in the function unit are read at its late start
lint_off -rule UNUSEDSIGNAL -file "*/rtl/lane/bgu_lane_compute.sv" -match "*_beat'*"

// Scalars whose sign is known at that use, products or shifts whose low or top bits are dropped by the
// truncation that the model defines, and loop counters in constant functions
lint_off -rule UNUSEDSIGNAL -file "*/rtl/lane/bgu_compute_pkg.sv" -match "*Bits of function variable*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/lane/bgu_lane_compute.sv" -match "*Bits of function variable*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/lane/bgu_function_unit.sv" -match "*Bits of signal are not used*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/lane/bgu_rsqrt.sv" -match "*value*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/lane/bgu_force_former.sv" -match "*shifted*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/lane/bgu_displacement.sv" -match "*Bits of signal are not used*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/lane/bgu_normalize.sv" -match "*shifted*"
