# bgu_bank clock tree

# Build the tree of SLVT buffers, because at 15,000 registers an LVT tree
# took 354 ps of the 595 ps that the top and the partition share.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_size 24 -sink_clustering_max_diameter 30 \
  {*}[tool_options cts]
