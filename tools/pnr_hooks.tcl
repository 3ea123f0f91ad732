# Layout tool options beyond OpenROAD's

# Bound the clock tree's skew, because the tree builder otherwise spends skew on timing, and the port registers
# must stay within 30 ps of the mean arrival that the port budgets count from.
set tool_options(cts) {-max_skew 30}
