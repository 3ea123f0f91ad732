# bgu_bank testbench settings for sign-off

# The partition is tested in place by the top's bench, and its power is that of the sustained run
[power]
workload = "test=workload"

# The spine's term store and parameter table, which the top's bench brings in
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]
