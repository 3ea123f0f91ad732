`verilator_config
// Kit cell models are third-party code
lint_off -file "*/platforms/asap7/verilog/stdcell/*"

// Parameter record bits 63:48 are unused by every term type
lint_off -rule UNUSEDSIGNAL -file "*/rtl/lane/bgu_lane_compute.sv" -match "*in_param*"

// Scalars whose sign is known to be positive at that use, and products or shifts whose low or top bits
// are dropped by the truncation that the model defines
lint_off -rule UNUSEDSIGNAL -file "*/rtl/lane/bgu_function_unit.sv" -match "*Bits of signal are not used*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/lane/bgu_compute_pkg.sv" -match "*Bits of function variable*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/lane/bgu_rsqrt.sv" -match "*value*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/lane/bgu_normalize.sv" -match "*shifted*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/lane/bgu_vector_unit.sv" -match "*negated*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/lane/bgu_force_former.sv" -match "*shifted*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/lane/bgu_displacement.sv" -match "*Bits of signal are not used*"

// The constant multipliers for k pi and k pi^2 leave their full product unread
lint_off -rule PINCONNECTEMPTY -file "*/rtl/lane/bgu_function_unit.sv" -match "*product*"
