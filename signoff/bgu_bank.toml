# bgu_bank partition
include = ["signoff/bgu_bank.limits.toml", "signoff/bgu_bank.function.toml"]
design = "designs/bgu_bank.json"

[files]
synth = "build/bgu_bank/synth/bgu_bank.v"
def = "build/bgu_bank/final/bgu_bank.def"
gds = "build/bgu_bank/final/bgu_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/bgu_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bgu_bank.shift.sdc"]

# Kit memories, with the project's own model of the register file, whose shipped model has other ports
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# The spine's memory, which the top's bench needs around the partition's instances
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# Port budgets of the partition, as shares of the clock period.
# The step, reset and status registers of the spine can sit at its far end from any instance, so the wire
# takes half the period. The atom loads and the drain's ready leave spine registers and pass no logic on the
# way, so they take the same budget. The first entry that names a port binds, so these come first.
# The minimum delays (1.29% = 12.09 ps, 2.14% = 20.06 ps, 10.7% = 100.3 ps of the functional period) keep about
# two thirds of the earliest arrivals measured flat at the fast corner (doc/specification.rst, Minimum delays).
[[timing.port]]
name = ["rst_n", "ctl_*", "bank_load_*", "bank_drain_ready"]
modes = ["func"]
input_pct = [1.29, 50.0]

# Port budgets of the partition, as shares of the clock period. They split the one-cycle hop between port
# registers in two partitions: 50% in the spine and 23.5% inside each partition, which is its 15% for logic and
# wire with the parts of the 20% reserve that the partition's own check charges (setup uncertainty, OCV on its
# half of the clock, its port registers' distance from their mean). They are written once for the one abstract
# and take the worst of the four instance positions, so they hold in both orientations (R0 and MY).
[[timing.port]]
name = ["lane_req_grant", "lane_rsp_*", "lane_sct_grant", "bank_req_*", "bank_sct_*"]
modes = ["func"]
input_pct = [10.7, 76.5]

# The term data leaves the term streamer's output register and crosses no second partition, so it takes 72% outside.
# The term valid comes from the streamer's arbiter, which every lane's ready drives, so it stays with the hops.
[[timing.port]]
name = ["lane_term_data*"]
modes = ["func"]
input_pct = [2.14, 72.0]

[[timing.port]]
name = ["lane_term_valid"]
modes = ["func"]
input_pct = [2.14, 76.5]

[[timing.port]]
name = ["lane_*", "bank_*"]
modes = ["func"]
input_pct = [0.0, 76.5]
output_pct = [0.0, 76.5]

[[timing.port]]
name = ["mon_*"]
modes = ["func"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_pct = [0.0, 40.0]

# Shares in shift are of its 10 ns period: 1.01% = 101 ps, 0.13% = 13 ps, 0.21% = 21 ps
[[timing.port]]
name = ["lane_req_grant", "lane_rsp_*", "lane_sct_grant", "bank_req_*", "bank_sct_*"]
modes = ["shift"]
input_pct = [1.01, 40.0]

[[timing.port]]
name = ["rst_n", "ctl_*", "bank_load_*", "bank_drain_ready"]
modes = ["shift"]
input_pct = [0.13, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.21, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Scan flops, chains and their ports are put in by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement; the RTL ties scan_out low"

# Inputs that the partition does not read
[[allow]]
what = "unread_input"
names = ["lane_rsp_valid"]
reason = "a response arrives a fixed number of cycles after its grant, and the lane files it by its own record of the granted gather, so the valid that the spine sends with it is not needed inside the partition"

# Registers of the compute core that synthesis names or joins unlike the RTL check's reader
[[retimed]]
registers = ["u_lane.u_compute.u_function_unit.term_at*", "u_lane.u_compute.u_function_unit.rsqrt_select*", "u_lane.u_compute.beat*", "u_lane.u_compute.u_vector_unit.mode_r*"]
reason = "rows of arrays with constant indexes (term_at, beat, mode_r) and the reciprocal square root's select have no partner by name in the netlist, and the function and vector unit registers that they feed differ only through them; the project's equivalence check proves the netlist equal to the RTL (make equivalence), and the check passed on the partition after global placement with these listed"
