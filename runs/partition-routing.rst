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
