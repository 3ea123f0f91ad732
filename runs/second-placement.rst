Both levels: placement after the second RTL round
==================================================

The first placements (``bank-full-rtl-placement.rst``) showed a partition of
102,620 cells that missed the clock by 338 ps and could not be routed. The
second round of RTL rebuilt the compute core around one shared function unit
(0a6be4c), held the core from the scatter window instead of reserving window
entries for its whole latency (19578a8), moved the lanes to 16 compute tags
and gave turn-bank requests priority in the spine's arbiters (a659fba). The
partition fell to 64,694 logic cells at four multiplier columns, inside
sign-off's bound of 72,000. These runs placed it and the top at 8 threads,
each from a clean checkout of the commit named, and took about two minutes
from synthesis to the placed top.

Cause and fix
-------------

At d062703 the placed partition missed by 88.8 ps, and a count of the
failing endpoints by start point gave three groups:

.. code-block:: text

   484 {ctl_box_z -> u_lane.u_compute}
   140 {lane_sct_grant -> u_lane.u_scatter}
   130 {bank_drain_ready -> u_accumulator.u_drain_buffer}
   107 {u_lane.u_compute.late[5]$_DFF_P_/QN -> u_lane.u_compute}
   failing endpoints: 1805

The box lengths arrive at 50% of the period and went straight into the
nearest-image correction. They are copied when COMPUTE starts, eight or more
cycles before the first term reaches the correction, so d922270 registers
them at the partition's pins. The drain's ready and the atom loads leave
spine registers and pass no logic in the spine, so the same commit budgets
them with the step registers (50%) instead of the crossbar hop (85%).

The accumulator's read-modify-write loop and the function unit then led the
list. Both met the synthesis estimate by a few picoseconds, and the adder
of the loop was built as a chain of majority cells:

.. code-block:: text

   u_accumulator.u_pair0_low.u_macro/rdata_out[33]   239.80
   ... 20 MAJx2, FAx1 and OA21 cells ...
   u_accumulator.u_pair1_low.u_macro/wdata_in[63]    898.50   (required 857.50)

dc3a5bf raises the late margin of synthesis from 5% to 12%, which builds
these paths for speed at a cost of 1,355 cells.

Results
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Level
     - Logic cells
     - Worst slack (ps)
     - TNS (ns)
     - Failing endpoints
   * - d062703
     - bgu_bank
     - 64,694
     - -88.8
     - -65.0
     - 1,805
   * - d922270
     - bgu_bank
     - 64,694
     - -81.3
     - -36.9
     - 1,038
   * - eb8eb13
     - bgu_bank
     - 66,049
     - -41.3
     - -10.3
     - not counted
   * - eb8eb13
     - bgu
     - 7,215
     - +101.9
     - 0
     - 0

Slack is the slow corner in ``func`` after placement and repair, with scan
flops, clock gates, 5% OCV and the uncertainty in, and ideal clocks. The
partition is within the 47 ps (5% of the period) that the trial netlist
aims at; the remaining misses are the scatter grant into the scatter port
register (the grant drives about 140 flops from an input at 85% of the
period) and paths inside the function unit.

.. code-block:: text

   outline: 750 rows make 202.50 um, so the width is 117.504 um (23794.56 um2, 53.9% utilization)
   outline: die 305.424 x 427.140 um, 1.40 times as tall as wide

The partition's height now follows from its area so that the top keeps its
1.4:1 shape (156b3ba), with 150 um as the least height.

.. image:: bgu_bank_second_placement.png

.. image:: bgu_second_placement.png

Not run
-------

Hold is not repaired before the clock tree (-8.7 ps at this stage). The top
used the partition's abstract of this placement, not of a routed partition.
Routing is recorded in ``partition-routing.rst``.
