# bgu clock tree

# Build the tree of SLVT buffers, so that the trunk from the southwest
# corner to the far partition leaves the partitions' own trees their share
# of the 595 ps insertion limit.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -sink_clustering_size 24 -sink_clustering_max_diameter 30 \
  {*}[tool_options cts]
