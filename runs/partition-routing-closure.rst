bgu_bank: routing after the RTL freeze
======================================

These runs took the RTL freeze netlist of the partition (65,413 logic cells,
17,328 flops, ``runs/rtl-freeze-signoff.rst``) through placement and a global
route of its own, each with one change that a report had pointed to, and
judged it at global route with the flow's layer adjustment of 25% on M2 to
M6. Run C was also taken through detailed routing. Every run used 6 threads
on the outline of the freeze (124.416 x 212.49 um) with the M5 and M6 straps
at 10.8 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - M2 / M4 / M6 usage
     - Die over capacity
     - Overflow
     - Wire (um)
   * - base
     - The freeze's placement (density 0.62, pins in the middle 65 um of
       the edge)
     - 74.9 / 85.9 / 90.8%
     - 57%
     - 140,706
     - 1,626,356
   * - A
     - Pins ordered for a one-way lane: terms, requests and responses at
       the south end, the bank's buses in the middle, scatters at the north
       end, over 128 um of the edge; density 0.58
     - 77.7 / 87.5 / 92.8%
     - 56%
     - 148,121
     - 1,618,416
   * - B
     - Density 0.58 (placed utilization 57.8% after repair), pins as at
       the freeze
     - 77.5 / 88.3 / 93.7%
     - 55%
     - 148,435
     - n/a
   * - C
     - B with the minimum input budgets and port buffers of commits 75e85a4
       and 71b225e, taken to detailed routing
     - 76.0 / 86.9 / 91.4%
     - 58%
     - 146,904
     - n/a
   * - D
     - C with routability-driven global placement, density 0.62
     - 75.0 / 85.7 / 90.6%
     - 57%
     - 140,643
     - 1,629,918

The vertical layers stay at 60 to 70% in every run (M3 66.5%, M5 62.8% in
D). Run C's detailed routing ended as the freeze's did:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 368932.
   [INFO DRT-0199]   Number of violations = 114137.
   [INFO DRT-0199]   Number of violations = 108123.
   [WARNING DRT-9910] 108123 violations are left after 7 rounds; this call does not close the route.
   5_route: worst slack -212.3 ps, total negative slack -159912.6 ps, worst hold slack -15.8 ps

with 40,531 end-of-line keep-outs, 32,487 shorts, 18,166 end-of-line
spacings and 9,733 cut spacings.

Diagnosis
---------

Run A did what its pins asked. The placer laid the lane out as a
north-south pipeline (operand file and displacement at the south, vector
unit south-east, function unit across the north, scatter window north-west),
yet the overflow moved with the logic and its total did not fall. At the
freeze the same units already stood in two bands, north and south of the
position cache. Density, routability-driven placement and the pin order each
moved the total by under 6%, and none below the freeze's.

The minimum input budgets removed the input padding but not the hold
buffers. Run C still took 1,785 hold buffers at the clock tree stage
(1,166 endpoints), and they drive register inputs inside the lane: 256 in
the function unit, 156 in the operand file, 118 in the vector unit, 102 in
the context store, 84 in the scatter window and about 210 at the memories.
Their cause is the spread of the clock tree between gated branches and the
memories' hold time, not the ports.

The overflow follows the lane's own wiring. Counting, for each unit, the
registers of other units that reach its register inputs through logic gives
the widest flows of the netlist:

.. code-block:: text

   context store   -> compute core        2684 registers
   operand file    -> displacement        1920
   lane tags       -> scatter window       688
   compute core    -> vector unit          531
   force former    -> scatter window       322

Each of the first three is a whole register file read through a wide
multiplexer (the context store's two read ports over 11 entries, the operand
file's 5:1 read of 384 bits, the tags' atom compare for every scatter row).
Those read trees and the function unit's multipliers are the densest logic
of the partition, and they sit in the band of x = 30 to 75 um where the
horizontal layers overflow at every height. The wire length of about 62 um
for each square micron of core asks for 74% of M2 to M6 after the 25%
derating, which leaves detailed routing without room. None of the runs
above changes the logic, and each left the overflow within 6%. Closing it
needs about 15 to 20% less wire for each square micron in that band, which
only less logic (register files read in fewer or narrower trees, or a
smaller function unit) or a larger outline gives.

Not run
-------

Runs A, B and D stopped at global route. No run changed the compute core's
RTL. Region constraints for the units were not tried, because a region for
the scatter window made the freeze worse (run E5 of
``runs/partition-routing.rst``) and the flat netlist names only the
registers of a unit, not its logic.
