bgu: clock trunk to the partition pins
======================================

These runs replaced the top's stock clock tree with the trunk that the plan
describes, in ``flow/bgu/clock.tcl`` (commit 8685806). The top was built from
the placed partition of ``second-placement.rst`` through detailed routing at
6 threads, in 60 to 100 s a run.

Cause
-----

The slews near 880 ps in ``top-second-route.rst`` do not come from long
wires. The partition's placed view has no clock tree, so its ``clk`` pin loads
1,148 fF at the slow corner and its model gives 0 ps of clock tree delay. A
BUFx24 next to such a pin still drives it with about 730 ps of slew, and the
top's timing then sees the partition's registers at the pin. With those views
no tree can meet the limits, and a trunk that clocks the pins 240 ps before
the spine fails setup and hold at the top (row 3 below).

The trunk is therefore timed against views written from the partition's
clock tree stage (``BANK_ABSTRACT_STAGE=4_1_cts``), in which the pin loads
10.9 fF and the model carries 255 to 282 ps of tree delay. With placed views,
which carry less than 100 ps, ``clock.tcl`` builds the stock tree as before
(row 1 was repeated so and came out the same).

Trunk
-----

A root buffer at the port and five BUFx24 SLVT repeaters, 72.6 um apart, run
along the south strip and up the spine west of the memory column to a hub at
the spine's centre, halfway between the south and north pin heights. Two
branch buffers stand 55% of the way from the hub to the pin heights, and each
drives two BUFx24 pin drivers 20 um inside the spine's edges. Every pin is
the same wire length from the hub, so the south pair is delayed by wire to
match the north pair.

The spine's registers and memories hang on a tap five BUFx4 SLVT behind the
hub, and the 23 clock gates on a second tap three behind it, because the
tree builder does not balance the gated nets that it is given against the
rest. The gates were upsized from ICGx1 to ICGx3, and the tree was built
with a slew aim of 40 ps on every clock net.

.. code-block:: text

   clock: partition views carry 282.2 ps of clock tree
   clock: clktrunk, 5 repeaters to (152.7, 219.7)
   clock: 150 spine sinks on clkspine_4, 23 clock gates on clkgate_2
   4_1_cts: worst slack 20.6 ps, total negative slack 0.0 ps, worst hold slack 10.1 ps
   5_route: worst slack 40.9 ps, total negative slack 0.0 ps, worst hold slack 11.5 ps
   Number of violations = 0.

   Clock clk (reports/4_clock_latency.rpt, with the partition's tree delay)
    303.53         network latency u_spine.u_term_store.u_fill_count.q[0]$_DFF_P_/CLK
           586.92 network latency u_bank0/clk

Results
-------

The figures below are slow-corner arrivals and slews at every clock pin,
read from each stage's database in a scratch session (not committed) with
placement parasitics after the tree. Spine registers include those behind
clock gates. WNS and hold are the flow's own lines, at the tree and after
routing.

.. list-table::
   :header-rows: 1

   * - Row
     - Tree and views
     - Worst clock slew (ps)
     - Partition pins (ps)
     - Spine registers (ps)
     - Memories (ps)
     - WNS / hold at tree (ps)
     - WNS / hold routed (ps)
   * - 1
     - stock, placed views
     - 884
     - 640 to 656
     - 604 to 624
     - 479 to 615
     - 10.2 / 10.0
     - 6.3 / 10.2
   * - 2
     - first trunk (60 um repeaters, one spine tap), placed views
     - 884
     - 698 to 707
     - 465 to 615
     - 477 to 493
     - 4.0 / -134.3
     - 13.9 / 11.2
   * - 3
     - final trunk, placed views
     - 2,356
     - 1,027 to 1,055
     - 502 to 580
     - 525 to 534
     - -186.4 / -614.6
     - -318.0 / -271.0
   * - 4
     - stock, tree views
     - 78
     - 316 to 335
     - 589 to 616
     - 544 to 595
     - 40.0 / 10.0
     - 49.0 / 11.6
   * - 5
     - trunk at 75 um, spine tap 4 and gate tap 1 stage, tree views
     - 78
     - 356 to 358
     - 497 to 581
     - 507 to 522
     - 61.9 / 10.0
     - 16.8 / 10.8
   * - 6
     - as 5, 85 um, spine tap 5 stages, ICGx3, slew aim 40 ps
     - 54
     - 342 to 344
     - 471 to 550
     - 550 to 560
     - 13.7 / 10.1
     - 13.4 / 12.0
   * - 7
     - as 6, riser west of the memories, gate tap 3 stages, drivers 15 um in
     - 52
     - 326.3 to 327.0
     - 499 to 574
     - 532 to 543
     - 20.6 / 10.1
     - 42.2 / 12.2
   * - 8
     - as 7, drivers 20 um in, branches at 55% (committed)
     - 43
     - 325.5 to 326.0
     - 500 to 575
     - 533 to 544
     - 20.6 / 10.1
     - 40.9 / 11.5

Every run routed with no violations. In row 8, with global-route parasitics
after routing, the worst clock slew is 42.3 ps, the pins are reached at 320.9
to 323.2 ps and the spine registers at 505 to 578 ps. At the tree, the pins
plus 238 ps come to 564 ps, so the spine registers lie 64 ps before to 11 ps after it.
By the model, the partitions' registers are clocked at 563 to 587 ps, so the
largest insertion across both levels is 587 ps and the skew across both
levels is 87 ps.

In row 5 the worst slews (77.5 ps) were on the ICGx1 outputs that drive the
roots of the gated trees and on the first levels below each tap (72 ps).
Row 6 upsized the gates and set the slew aim in one run, so the share of
each change is not known.

Not run or open
---------------

* To get the trunk, you need the partition's views from its tree stage
  (``make top-route BANK_ABSTRACT_STAGE=4_1_cts``). The flow still defaults to
  placed views, which give the stock tree of row 1.
* The top's stages do not depend on the partition's Liberty views, so after
  changing ``BANK_ABSTRACT_STAGE`` the stamps in ``build/bgu`` were deleted by
  hand to rebuild the top.
* The spine's delay taps are counted in buffers for a partition tree of 238
  to 261 ps. A partition whose tree changes by more than a stage (about
  22 ps) needs them counted again.
* The gated registers spread over 75 ps, since gated trees of 8 and of 115
  registers are not balanced against each other.
* The partition's tree stage misses setup by 95 ps and the partition does not
  route, so its real clock tree delay is not known.
* No typical-corner slew, fast-corner skew, port-register spread, extraction,
  flat timing or sign-off run was made.
