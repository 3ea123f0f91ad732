bgu_bank: first placement from the RTL
=======================================

This run took the partition from synthesis through the clock tree and a
global route, to size the outline and see whether the partition's plan
holds. It used the RTL of ``rtl/common``, ``rtl/lane`` and ``rtl/bank`` at
commit 0169feb. The lane's compute core (``bgu_lane_compute``) was not in
git yet, so a scratch core with the same ports, 18 multipliers in six
columns and about 2,800 registers stood in for it. That core lived in the
build folder and is not part of the project, so its own paths are left out
of the figures below.

Synthesis used the settings of ``tools/synth.tcl`` at the slow corner. The
layout ran every stage of ``flow/`` from the floorplan to the clock tree at
4 threads, then a global route with congestion allowed.

Size
----

.. code-block:: text

   FLOW-040 55363 cells, 15009 of them registers, area 11674.4
   outline: cells 9197.7 um2, macros 2528.1 um2, at 54% a core of 21714.4 um2
   outline: 556 rows make 150.12 um, so the width is 144.720 um

The lane's control alone holds about 12,000 registers: the scatter window
8,005 and the operand store 3,072. With the scratch core the partition is
2.3 times the 24,000 cells of the plan, and at 54% utilization its outline
is 144.7 x 150.1 um instead of 75.7 x 150 um. The top built from it is
359.9 x 322.4 um, 0.9 times as tall as wide, against the 1.4 of the plan,
and the floorplan check fails on the partition's width and the die's shape.

Congestion
----------

The global route left 75% of the partition over the capacity that detailed
routing can fill, up to 403% beside the position cache's pins:

.. code-block:: text

   GRT-9012 75% of the die asks for more than detailed routing can fill,
   up to 403% near (100.3, 37.6) um. With 400546 tracks over 115% ...

An earlier run, on the lane as it stood before commit 7d1f40b resized the
scatter window, at 151.2 um width, showed the split by layer: the horizontal layers M2, M4 and M6 at
135%, 130% and 143% of their capacity, the vertical M3 and M5 at 74% and
68%. Every pin sits on the west edge and the memories stand to the east,
so most wires run east-west. One placement of the same netlist at 40%
utilization (204.3 x 150.1 um) still left 58% of the die over capacity,
up to 206%, so a wider outline alone does not make it routable. Placement
with routability-driven spreading gave the same route.

Clock tree
----------

The first tree, of LVT buffers, took 333 to 354 ps to the partition's
15,000 registers. With the top's trunk to the northeast partition on top of
it, the registers of the top sat at 741 ps, over the 595 ps limit. The tree
was rebuilt of SLVT buffers (BUFx24 at the root, up to 24 sinks a leaf
within 30 um), and the memories' own leaf buffers became SLVT too.

.. list-table::
   :header-rows: 1

   * - Figure
     - LVT tree
     - SLVT tree
   * - Partition insertion delay (ps, estimated wires)
     - 333 to 354
     - 249 to 276
   * - Skew inside the partition (ps)
     - 21
     - 27
   * - Worst setup slack after the tree (ps)
     - -214
     - -218

The worst setup paths lie in the scratch compute core, whose one-cycle
16-bit multipliers stand for nothing in the design.


Not run
-------

Detailed routing, extraction and sign-off were not run, and nothing here
holds for the real compute core. The outline and the congestion need a
smaller lane (the scatter window and the operand store) or a new plan for
the partition's size and the die's shape, which the RTL's and the plan's
owners decide.
