# bgu top level
include = ["signoff/bgu.limits.toml", "signoff/bgu.function.toml", "signoff/bgu.power.toml"]
design = "designs/bgu.json"

# About 110,000 cells flat, so every tool gets three times its usual time
patience = 3

[files]
synth = "build/bgu/synth/bgu.v"
def = "build/bgu/final/bgu.def"
gds = "build/bgu/final/bgu.gds"

[[mode]]
name = "func"
sdc = ["constraints/bgu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bgu.shift.sdc"]

# The hardened partition, placed four times
[[macro]]
name = "bgu_bank"
lef = "build/bgu_bank/views/bgu_bank.lef"
gds = "build/bgu_bank/final/bgu_bank.gds"
lib = { slow = "build/bgu_bank/views/bgu_bank.slow.lib", typical = "build/bgu_bank/views/bgu_bank.typical.lib", fast = "build/bgu_bank/views/bgu_bank.fast.lib" }

# Kit memories at this level and inside the partition
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_cfg_port.request_level*", "u_spine.u_core_port.acknowledge_level*", "u_spine.u_reset_control.core_up*"]
reason = "the request and acknowledge levels of the register port and the core's up flag, each into a two-stage synchronizer on the other clock"

# End of scan chain 0
[[crossing]]
scheme = "other"
from = ["u_spine.u_cfg_port.u_held_access.q*"]
to = ["scan_out[0]"]
reason = "chain 0 ends on the register port's held access register, so scan_out[0] shows a cfg_clk register; in functional mode the port carries nothing that a receiver samples"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_cfg_port.u_held_access.q*", "u_spine.u_core_port.u_read_hold.q*"]
reason = "access fields and read data, loaded before the level that follows them is raised and held until it has been acknowledged"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside pins, each released through a two-flop reset synchronizer on its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode selects the pins in place of the synchronizers, and the tester holds both resets still while it shifts"

# The feed points stand for the chip's bumps, on the M9 straps of each rail. The partitions' power is that of
# their own sign-off run. make power-sources copies the points of the current floorplan here.
[[rebuilt]]
committed = "signoff/bgu.power.toml"
built = "build/bgu/power_sources.toml"

# Scan flops, chains and their ports are put in by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_bank*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement, through the partitions' scan inputs; the RTL ties scan_out low"

# Lockup latch of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch that the layout flow puts where chain 0 passes from clk flops into the register port's cfg_clk flops at its end, clocked by clk and open while clk is low, so that the cfg_clk flop takes the value one edge later"

# Inputs that the top does not read
[[allow]]
what = "unread_input"
names = ["atom_data[106]", "atom_data[107]", "atom_data[108]", "atom_data[109]", "atom_data[110]", "atom_data[111]", "atom_data[112]", "atom_data[113]", "atom_data[114]", "atom_data[115]", "atom_data[116]", "atom_data[117]", "atom_data[118]", "atom_data[119]", "atom_data[120]", "atom_data[121]", "atom_data[122]", "atom_data[123]", "atom_data[124]", "atom_data[125]", "atom_data[126]"]
reason = "reserved bits 126:106 of the atom record, which are ignored"

[[allow]]
what = "unread_input"
names = ["term_data[51]", "term_data[52]", "term_data[53]", "term_data[54]", "term_data[55]", "term_data[56]", "term_data[57]", "term_data[58]", "term_data[59]", "term_data[60]", "term_data[61]", "term_data[62]", "term_data[63]"]
reason = "reserved bits 63:51 of the term record, which are ignored"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "every register is 32 bits wide, so the two low bits of the byte address are ignored"
