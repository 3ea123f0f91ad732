Closure build
=============

This build took the second RTL freeze (commit 3392e18: 14 lane tags, the
90-bit term bus, the two gather offer changes and register names that
sign-off can pair) through both levels with the closure changes of the flow:
the partition's minimum input delays, port buffers and trees on the test
controls, the new power grids of both levels, and the spine's clock aimed at
the middle of the partition's tree. It was built twice from fresh clones, at
5c74d35 (build 1) and at 69acde1 (build 2, the release run, signed off at
393f497 with the same layout inputs). Both gave the same partition.

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition
     - Top
   * - Outline
     - 124.848 x 213.03 um, 53.9% utilization
     - 320.112 x 448.47 um, 1.40:1
   * - Placement
     - -49.7 ps, hold +7.2 ps
     - +90.5 ps
   * - Clock tree
     - 241 to 270 ps, skew 28.5 ps; 2,275 hold buffers
     - partition pins at 333.2 ps, spine aimed at 580.9 ps (build 1: 617.6)
   * - Global route
     - 58 to 60% of the die over capacity, overflow 158,282
     - clean
   * - Detailed route
     - 78,594 violations after 8 rounds
     - 0 violations
   * - Final
     - -219.7 ps, hold +3.5 ps
     - +71.3 ps, hold +10.6 ps

The partition's routing is recorded in ``runs/partition-routing-closure.rst``
and its power grid in ``runs/ir-drop.rst``.

Partition sign-off
------------------

Build 1's partition run, which build 2 repeated item for item:

.. code-block:: text

   SIGNOFF FAIL bgu_bank (not signed off): 18 passed; failed: rtl, ir, clocks, sdc, goals, record;
   open: routing, drc, lvs, slack, electrical

Of the failures, ``rtl``, ``ir`` and ``clocks`` now pass and only their
pending rows failed ("nothing fails under the pending row"). The drop is
0.879% against 1% (1.98% at the freeze), the port registers lie within
26.5 ps of their mean (66.9 ps at the freeze), and the register check pairs
the netlist with the RTL (4,279 differing registers at the freeze). ``sdc``
failed because the configuration's port entries still asked for minimum
delays of 0, and passes with the new minimums (20 of 20, run on build 1's
layout). Hold passes at every corner (+3.1 ps at the fast corner, -11.0 ps
at the freeze). What stays open follows from the routing: setup -209.5 ps
(``bank_sct_data`` into the accumulator's port register and the drain
outputs, which cross the partition through the lane band), 997 shorts, the
deck's spacing markers in the lane band, and the slew of scan inputs on
detoured nets.

Flat timing
-----------

Build 1, flat across both levels with the port budgets counted from the
top's own reference registers (commit 75e85a4):

.. code-block:: text

   FIGURE flat_func_slow_setup_wns_ps -145.5
   FIGURE flat_func_slow_hold_wns_ps 9.1
   FIGURE flat_func_fast_hold_wns_ps 3.5
   FIGURE flat_func_slow_request_bank0_to_bank3_ps 167.4
   FIGURE flat_func_slow_request_grant_ps 91.8
   FIGURE flat_slow_insertion_delay_ps 595.5
   FIGURE flat_slow_clock_skew_ps 69.1
   FIGURE flat_slow_port_register_skew_ps 0.6
   FIGURE flat_fast_inputs_under_minimum_budget 0

Hold now passes in both modes at both corners. At the freeze the flat run
read the top's SDC with a reference register of its own choosing, which
gave -12.3 and -21.5 ps at the atom input and -48.2 ps in shift; with the
top's reference the same freeze build reads +10.7, -0.8 (inside the
partitions) and -0.8 ps. The crossbar hops gained 50 to 130 ps, since the
partition no longer pads its inputs. The insertion delay was set by the
spine's registers (566 to 596 ps), which the trunk aimed at the partition's
latest sink; aimed at the middle of the partition's tree (commit a0affdd),
build 2's spine was placed 37 ps earlier.

Release run
-----------

Build 2's ``make signoff`` (sign-off at 393f497, both levels with
``--record``):

.. code-block:: text

   SIGNOFF FAIL bgu_bank (not signed off): 21 passed; failed: sdc; open: routing, drc, lvs, slack, electrical, goals
   SIGNOFF FAIL bgu (not signed off): 25 passed; failed: goals; open: drc, lvs, slack, levels
   FIGURE flat_slow_insertion_delay_ps 590.9
   FIGURE flat_slow_clock_skew_ps 68.7
   FIGURE flat_func_fast_hold_wns_ps 3.5
   FIGURE flat_fast_inputs_under_minimum_budget 85
   MISS  partition inputs arrive before their minimum budget

The partition's ``sdc`` item failed because its configuration still asked
for minimum input delays of 0 (corrected in c30f699, after 393f497). The
top passes its own setup (+79.1 ps), hold (+10.4 ps), clocks, electrical
rules (port buffers and the ``scan_en`` tree), IR drop (1.34% against 2%,
5.36% at the freeze) and routing. Its whole run now ends on this machine,
and its LVS (18 minutes) finds four shorts, each joining four pins of
``u_bank1`` through the partition's own routing shorts. Its ``goals`` item
ends in an error on the locked aspect goal, ``height_um / width_um``, since
sign-off measures neither figure; the floorplan check now holds the die to
1.33 to 1.47 in its place and reads 1.401, and failed once with the bound
set to 1.39.

The flat run found the price of the spine's earlier clock. With the spine's
registers 37 ps earlier, 85 step inputs of the partitions (``rst_n``,
``ctl_box_*``, ``bank_load_*`` and ``lane_term_data[39]``) arrive 31.9 to
49.6 ps after their partition's reference, under the 50 ps minimum that the
partition's hold repair assumed. Flat hold still passes (+3.5 ps at the fast
corner). The fix is a step-input minimum of 20 ps, which needs the
partition's clock tree stage and everything after it rebuilt, and was not
made in this session.

Not run
-------

Neither level was rebuilt after the release commit. The partition's
sign-off was run again on build 2 at 71b1b3e, with the corrected port
entries and the figures that the release run recorded:

.. code-block:: text

   SIGNOFF OPEN bgu_bank (not signed off): 23 passed; open: routing, drc, lvs, slack, electrical, goals

The top was not run again at that commit, so its ``levels`` item still reads
the partition's FAIL of the release run.
