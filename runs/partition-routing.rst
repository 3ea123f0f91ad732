bgu_bank: routing at 54% utilization
=====================================

These runs took the placed partition of ``second-placement.rst`` (66,049
cells on 117.5 x 202.5 um, signal layers M2 to M6) through the clock tree
and into routing, to see whether the floorplan can be routed before the top
is built on it. None of them routed, and routing is the partition's main
open item.

Clock tree
----------

The tree of the partition alone (commit d062703, the netlist before the
synthesis margin was raised) met its own bounds:

.. code-block:: text

   CTS-0901  Latency 225.7 - 250.3 ps, skew 24.6 ps, largest slew at a register 40.0 ps, wire 48964 um
   4_1_cts: worst slack -109.9 ps, total negative slack -108858.5 ps, worst hold slack 1.0 ps

The worst path after the tree is the compute core's hold signal into the
enable of its clock gates, whose clock pins sit 94 ps into the tree against
262 ps at the scatter window's register that drives it. That gating check
needs the hold register moved next to the gates or the gates moved down the
tree, and was not fixed in these runs.

Global routing
--------------

Every run ended in global routing with most of the die over the capacity
that detailed routing can fill. The horizontal layers carry the overload:

.. code-block:: text

   Layer   Resource   Demand   Usage
   M2        432459   377220   87.23%
   M3        726207   539506   74.29%
   M4        543588   517716   95.24%
   M5        568109   394393   69.42%
   M6        362152   362291  100.04%
   GRT-9012 65% of the die asks for more than detailed routing can fill, up to 273% near (71.8, 59.3) um
   GRT-0018 Total wirelength: 1552002 um

The wire length is about 66 um of wire for each square micron of the core,
against about 84 um of tracks on M2 to M6 after the router's 25% derating,
so the netlist asks for close to 80% of what the layers give. The worst spot
is at the lower west corner of the position cache, where wires between the
lane logic and the region east of the cache pass around it.

Three changes were tried, each for a cause that the reports showed:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Die over capacity
     - Worst spot
     - Result
   * - 1
     - Flow as committed at eb8eb13
     - 65%
     - 273% at the cache's corner
     - global route stops (GRT-0116)
   * - 2
     - Routability-driven global placement, since cells clustered at the
       placement density of 0.62
     - 64%
     - 247%
     - global route stops
   * - 3
     - Position cache moved to 20 um from the pin edge, so that the lane
       logic has one side of it
     - 57%
     - 410% at the cache
     - global route stops; 8,098 nets cross the cache's column, against
       5,963 with the cache to the east
   * - 4
     - Layer adjustment 0.10 instead of 0.25, global route allowed to end
       congested, detailed route started
     - 65%
     - 256%
     - detailed routing stopped after iteration 5, not converging:
       307,324, 254,797 and 267,403 violations in three passes

Run 4's overflow by layer after repair on the global routes was 16,108 on
M2, 19,847 on M4 and 17,978 on M6, against under 1,400 on M3 and M5.

Diagnosis
---------

The partition's netlist needs about a quarter more routing than M2 to M6
give at 54% utilization. Moving the position cache or spreading the cells
shifts the worst spot but leaves the total. What would close it is less
wire in the netlist (the compute core's function unit and its operand
selects, which hold most of the cells) or more area for the same cells; the
specification fixes utilization at 54% and the partition's layers at M1 to
M6, so neither the outline nor the layers were changed here. The item is
listed in ``signoff/pending``.

Not run
-------

The runs on the cache position and the layer adjustment were made from
scratch copies of the flow settings and are not committed. No partition GDS
exists, so the top was not routed on a routed partition, and no flat timing,
power, IR drop, DRC or LVS was run.

Second round
------------

These runs started from the netlist of commit 0b494e1 (65,835 logic cells,
the same as ``head-placement.rst``), each through placement and a global
route of its own in 27 s at 8 threads, so that every idea was judged at
global route. The two that helped are commits ab92227 and 9bb279a.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Outline (um)
     - M2 / M4 / M6 usage
     - Die over capacity
     - Worst spot
   * - base
     - Flow at 0b494e1
     - 118.8 x 204.1
     - 89 / 97 / 102%
     - 65%
     - 236%
   * - E1
     - M5 and M6 straps every 10.8 um instead of 5.4
     - 118.8 x 204.1
     - 87 / 94 / 100%
     - 63%
     - 221%
   * - E2
     - Global placement not timing-driven
     - 118.8 x 204.1
     - 86 / 94 / 100%
     - 62%
     - 270%
   * - E4
     - Outline sized with each chained flop as its scan twin
     - 124.8 x 212.8
     - 80 / 88 / 93%
     - 60%
     - 195%
   * - E3
     - E4 and E1
     - 124.8 x 212.8
     - 74 / 85 / 90%
     - 54%
     - 150%
   * - E5
     - E3, with the scatter window's flops held in a region beside the
       position cache
     - 124.8 x 212.8
     - 77 / 87 / 92%
     - 54%
     - 188%

E4 corrects the outline's sizing. The scan flops replace the plain ones
after the floorplan and are about 40% larger, so the outline sized on the
plain flops was 1,263 um\ :sup:`2` short of the netlist that is placed and
signed off. E1's straps at 5.4 um had M2 to M5 via stacks every 2.7 um that
took the lower layers' tracks. E2 cost 4.6 ps of slack for a gain that E3
does not need, and E5 was dropped.

The overflow of E3 lies in one band of the lane logic, from x = 40 to 70 um
over the whole height, and is 96% horizontal. The east part, with the
accumulator, the position cache and the register files, is clear. Counting
the nets that span the band (x = 45 to 65 um) by the registers they join
shows where the wires come from:

.. code-block:: text

   nets spanning x=45..65: 4609
      783 u_lane.u_compute.u_function_unit+u_lane.u_scatter.g_entry
      322 u_lane.u_compute.u_function_unit
      294 u_lane.u_compute.u_vector_unit+u_lane.u_operands.g_slot
      256 u_lane.u_compute.u_store+u_lane.u_compute.u_vector_unit
      242 u_lane.u_scatter.g_entry
      190 u_lane.u_compute.g_queue+u_lane.u_scatter.g_entry

The operand slots and the scatter window are placed near the pins, and the
vector and function units east of them, so the core's data goes east and
comes back west across the band. Holding the scatter window beside the
function unit (E5) moved the crossing to the window's read side and made it
worse.

E3 was then taken through detailed routing with at most 20 passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 369823.
   [INFO DRT-0199]   Number of violations = 146233.
   [INFO DRT-0199]   Number of violations = 112939.
   [INFO DRT-0199]   Number of violations = 105811.
   [WARNING DRT-9910] 105811 violations are left after 7 rounds; this layout does not close.
   5_route: worst slack -239.7 ps, total negative slack -183008.3 ps, worst hold slack 0.8 ps

The violations are end-of-line keep-outs (38,700), shorts (33,241),
end-of-line spacing (17,275), cut spacing (9,341) and metal spacing (5,321).
Utilization rose from 54% at the floorplan (with the scan flops) to 62% at
routing: 1,799 clock buffers, about 3,000 hold buffers and the repairs.

Diagnosis and what follows
--------------------------

With the outline sized right and the straps spaced, the partition still
asks for about 10 to 15% more horizontal wiring than M2, M4 and M6 give in
the lane logic. No floorplan or placement change tried here closes that, so
the partition's layout is taken to GDS with the router's violations left in
it, as the layout flow's settings for ``bgu_bank`` now allow, and the item
stays in ``signoff/pending``. Closing it needs less wire in the compute core
or a different division of the lane logic, which are RTL changes and were
not made in this round.
