bgu: first placement and clock tree
===================================

This run placed the top for the first time, with the spine's RTL at commit
0169feb (7,195 cells, 1,574 registers) and the abstract of the placed
partition from the run recorded in ``bank-first-placement.rst``. The
partition's scratch compute core makes that abstract wider than the plan,
so the die was 359.9 x 322.4 um. The layout ran at 4 threads from the
floorplan to the clock tree.

Scan-out ports
--------------

After placement the only failing paths were the scan-out ports, in
functional mode:

.. code-block:: text

   scan_out[7] (output)   532.50  617.71  -85.21 (VIOLATED)
   scan_out[5] (output)   532.50  598.35  -65.85 (VIOLATED)

The RTL joins each partition's scan-out pin straight to its top port, so
the last flop of a partition's chain drove a port up to 300 um away at the
southwest corner, against the 40% of the period that the specification
gives the test ports in functional mode. The stitching now starts and ends
every chain with a spine flop beside the corner: scan-in port, one spine
flop, the partition's chain, a segment of spine flops, and a last spine
flop beside the scan-out port. The long wires then lie between flops, on
the shift path. The first try kept the partition's scan-in pin on its port
and moved the miss there (-94 ps from ``scan_in[6]`` into ``u_bank3``),
which the head flop cured.

Clock tree
----------

The tree builder gave every partition's clock pin the same arrival and
delayed the spine's registers to meet the partitions' registers behind
their own trees. With LVT buffers in both levels the spine's registers
stood at 683 to 741 ps. With SLVT buffers in both trees (see the partition
record) the top's registers stood at 478 to 543 ps and the partitions'
clock pins at 259 to 269 ps, which with the partition's 249 to 276 ps
brings its registers to about 545 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - LVT trees, chains through the partitions' own pins
     - SLVT trees, spine flop at the end
     - SLVT trees, spine flops at both ends
   * - Worst setup slack after placement (ps)
     - -85.2
     - 48.6
     - 86.7
   * - Worst setup slack after the tree (ps)
     - -258.3
     - -93.6
     - 3.2
   * - Worst hold slack after the tree (ps)
     - not kept
     - 3.3
     - 10.0
   * - Spine registers' clock arrival (ps)
     - 683 to 741
     - 501 to 561
     - 478 to 543
   * - Partition clock pins' arrival (ps)
     - 352 to 357
     - 287 to 295
     - 259 to 269

All figures are at the slow corner, functional mode, with wires estimated
from the placement and the partition as its timing model. After the tree
the worst paths are the box lengths into ``u_bank3`` (+15 ps), from the
step registers at the spine's south end.

.. image:: bgu_placed.png

The picture shows the placement before the clock tree.

Route
-----

The same top then went through the shift hold stage (679 hold buffers),
global and detailed routing and the final stage. The 70 um spine held its
buses: the global route left 41 gcell edges 43 tracks over the derated
capacity, all with free tracks, for 591 mm of wire. Detailed routing ended
with one M4 spacing violation between the two term store memories, which
stood 20 nm apart; the floorplan now leaves 0.2 um between them.

.. code-block:: text

   6_final: worst slack 36.6 ps, total negative slack 0.0 ps, worst hold slack 10.6 ps

With extracted wires the top meets setup by 36.6 ps and hold by 10.6 ps,
with the partition as its timing model. SLVT cells are 18.4% of the top's
cells and the channels between the pairs are 10.0 um.

Not run
-------

No flat timing across both levels was run, because the partition is not
routed. The top's GDS was not merged, for the same reason. The die's shape
fails the floorplan check with this partition.
