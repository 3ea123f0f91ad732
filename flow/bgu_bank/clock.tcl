# bgu_bank clock tree

# Upsize the clock gates
#
# An ICGx1 of RVT that drives the root buffer of its gated tree took 33 to 55 ps, so the gated registers set the
# tree's latency of 245 to 270 ps, and the 5% derates on the part of it that a path does not share cost failing
# paths 20 to 45 ps. Every gate gets a stronger SLVT cell.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr resized
  }
}
puts "clock: $resized clock gates resized to $clock_gate_cell"

# Build the tree of SLVT buffers, because at 15,000 registers an LVT tree
# took 354 ps of the 595 ps that the top and the partition share.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_size 24 -sink_clustering_max_diameter 30 \
  {*}[tool_options cts]
