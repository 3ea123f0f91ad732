# Verdigris-BGU top: the specification's limits
kind = "block"
kit = "asap7"
cells = 28000

[timing]
max_delay_ns = 0.9375

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# Stream ports in functional mode
[[timing.port]]
name = ["term_*", "atom_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["force_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# Register port in functional mode
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Test ports in functional mode
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0

# Sustained term rate, from the workload run
[[goal]]
figure = "bench_terms_per_cycle"
min = 0.9

# Gather latency of every bank, without contention
[[goal]]
figure = "bench_gather_latency_bank0"
max = 6

[[goal]]
figure = "bench_gather_latency_bank1"
max = 6

[[goal]]
figure = "bench_gather_latency_bank2"
max = 6

[[goal]]
figure = "bench_gather_latency_bank3"
max = 6

[[goal]]
figure = "gather_latency_spread"
value = "max(bench_gather_latency_bank0, bench_gather_latency_bank1, bench_gather_latency_bank2, bench_gather_latency_bank3) - min(bench_gather_latency_bank0, bench_gather_latency_bank1, bench_gather_latency_bank2, bench_gather_latency_bank3)"
max = 0

# Outline that 54% partition utilization gives at RTL freeze (319.248 x 447.12 um)
[[goal]]
figure = "die_area_um2"
max = 142743

# Top about 1.4:1, taller than wide, with the spine running north-south
[[goal]]
figure = "aspect_ratio"
value = "height_um / width_um"
min = 1.33
max = 1.47
