# bgu_bank testbench settings for sign-off

# The partition is tested in place by the top's bench, and its power is that of the sustained run
[power]
workload = "test=workload"
