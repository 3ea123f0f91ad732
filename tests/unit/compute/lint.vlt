`verilator_config
// Kit cell models are third-party code
lint_off -file "*/platforms/asap7/verilog/stdcell/*"
