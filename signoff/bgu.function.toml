# bgu testbench settings for sign-off

# Activity for power comes from the sustained run
[power]
workload = "test=workload"
