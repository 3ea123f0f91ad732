Verdigris-BGU integration notes
===============================

You place one Verdigris-BGU in each compute tile, beside the tile router and
the non-bonded pipelines. It comes as a hardened top level (``bgu``) with a
crossbar spine running north-south through its middle and four placements of
one hardened bank partition (``bgu_bank``), two on either side. Its term,
atom and force ports lie on the south edge below the spine, and the clocks,
resets, register port and test ports at the southwest corner.

The block is not signed off. Release 1.0 (tag ``v1.0``, commit 393f497)
is the closure build of the second RTL freeze, and the figures below come
from its ``make signoff`` run (``runs/closure-build.rst``) unless another
run is named. What is still open is listed under Open items.

The ports, records, registers and the behaviour at every edge, resets
included, are specified in Verdigris-BGU interface (``doc/interface.rst``).
The sizes, budgets and estimates behind these notes are derived in
Verdigris-BGU specification (``doc/specification.rst``).

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
   * - Outline
     - 320.112 x 448.47 um (1.40:1)
   * - Partitions
     - 124.848 x 213.03 um each, 10.07 um channel between the north and
       the south pair
   * - Signal layers
     - M1 to M7, with the block's pins on M5 and M7 of the south edge
   * - Power layers
     - M8 and M9 mesh, feed points on M9
   * - Clock, reset, register port and test pins (105)
     - South edge, 1.0 to 6.9 um from the southwest corner
   * - Term, atom and force pins (327)
     - South edge, 151.1 to 169.5 um, below the spine (124.8 to 195.3 um)

The pin ranges are those of the release build's floorplan log, and
``bgu.lef`` gives every pin's shape. The abstract blocks M1 to M9 over the
whole outline, so the chip routes no signal across the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Scan shift
   * - ``clk``
     - 1,066.7 MHz, locked to the tile memory's LPDDR5X command clock
     - 100 MHz from the tester clock
   * - ``cfg_clk``
     - 250 MHz, asynchronous to ``clk``
     - 100 MHz from the same tester clock as ``clk``

Both clocks enter at the southwest corner. The ``clk`` tree runs along the
south strip and up the spine, and each partition carries its own tree from
its clock pin. In the release build the flat analysis at the slow corner
puts the insertion delay at 590.9 ps against a limit of 595 ps and the
spread across both levels at 68.7 ps against 100 ps, with the port registers
of the four partitions within 1.9 ps of each other. The stream ports are timed from the
mean clock arrival at the block's port registers, so balance the tile's
``clk`` tree to the clock tree delay that the block's Liberty view gives at
its ``clk`` pin.

Keep both clocks running while either reset is asserted, because every flop
in the block resets synchronously.

Resets
------

``rst_n`` resets the core and ``cfg_rst_n`` the register port. Both are
asynchronous and active low, and each passes a two-flop synchronizer on its
own clock. At power-up, run both clocks, assert both resets for at least
three cycles of their own clock and release them in either order. After
``rst_n`` is released the block clears its force accumulators in a sweep of
a little more than 128 cycles, during which ``term_ready`` and
``atom_ready`` stay 0 and register accesses wait. No status bit shows the
sweep, so your sources simply wait for ready.

You may reset either domain alone, in the middle of traffic:

* A core reset empties the term store, loses any step in progress and its
  partly drained forces, and returns the core registers to their reset
  values. The position cache, the parameter table and the register port
  keep theirs. Software must write ``ATOM_COUNT`` and the box lengths again
  afterwards, because a write acknowledged around the reset can be lost to
  it, and must send the step's terms and atoms again.
* A register port reset leaves the core and all stream traffic untouched.
  An access that is open is normally still performed in the core, but its
  acknowledge is lost, so software repeats any access that was open across
  the reset.

With ``test_mode`` at 1 the synchronizers are bypassed and the pins reset
the logic directly. The edge-by-edge rules, including the first cycle after
each reset, are in Verdigris-BGU interface, section Resets.

Stream ports and the tile router
--------------------------------

The term input, the atom input and the force output are valid/ready
interfaces on ``clk`` that the tile router drives and takes. The router gets
a fixed share of each cycle at these ports, as given in the specification,
section Timing budgets (420 ps on the term and atom ports and 375 ps on the
force port). Each port is assumed to be driven by a ``BUFx4_ASAP7_75t_L`` and to
drive at most 10 fF, so a longer route on the tile's side needs its own
buffer.

The atom source must follow ``atom_ready``, which drops after a last-atom
record and stays low until the COMPUTE phase that uses those positions has
ended. The force sink may hold ``force_ready`` low for as long as it needs.
The next step's COMPUTE then waits, while terms and the next frame's
positions are still accepted.

Plan the tile's step time on the rate that the block reaches now, not on
its target. In release 1.0 the sign-off testbench measures 0.820 terms per
cycle on the sustained workload against the 0.9 of the specification.

Register port
-------------

The register port runs on ``cfg_clk``. The host holds ``cfg_req``, the
address and the data until ``cfg_ack`` pulses for one cycle. Each access
crosses into the ``clk`` domain and back through two synchronizers, so it
takes several ``cfg_clk`` cycles, and more during a core reset and its
sweep (Verdigris-BGU interface, section Register port). The host's logic
gets 2.0 ns of the 4.0 ns period on each direction of the port
(specification, section Timing budgets).

Scan
----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Chains
     - 8, ``scan_in[n]`` to ``scan_out[n]``
   * - Chain length in release 1.0
     - Each a partition chain of 8,621 flops and about 183 spine flops
       (the release build's scan log)
   * - Shift
     - 100 MHz on both clock ports from one tester clock, ``scan_en`` = 1,
       ``test_mode`` = 1
   * - Capture
     - ``scan_en`` = 0, ``test_mode`` = 1, one clock domain pulsed per
       capture cycle
   * - Lockup latch
     - One (``DLLx1``, on ``clk``), where chain 0 passes from ``clk`` flops
       into the register port's flops at its end, so ``scan_out[0]`` is
       launched by ``cfg_clk``
   * - Clock gates
     - Open in shift, through their test enable on ``scan_en``
   * - Resets in test
     - Straight from ``rst_n`` and ``cfg_rst_n`` with ``test_mode`` = 1

The scan shift simulation of the release build's routed netlists passed
through every chain.

Your test patterns must follow one rule in capture. Drive ``clk`` and
``cfg_clk`` as two separate tester clocks, and pulse only one of them in any
capture cycle. The two clock trees are not balanced against each other, so a
path that crosses between the domains could race if both clocks pulsed
together. No sign-off mode times capture, so this rule is the only
protection, and your ATPG setup must declare the two clocks as never pulsed
together. Capture was not simulated.

Power
-----

The block's supply nets are ``VDD`` and ``VSS``, and its power pins are its
M9 straps, 1.6 um wide and 20 um apart for each rail, over M8 straps 10 um
apart for each rail. The block expects the chip's bumps, 8 um wide, on a
40 um lattice for each rail, staggered between the rails, each on a crossing
of its rail's M8 and M9 straps (``signoff/bgu.power.toml`` lists the
points). The
static drop budget is 3% of the supply from those points, 1% inside each
partition and 2% in the top, because the drops of the two levels add. The
drop of the chip's own grid down to the feed points is outside that budget.

Power comes from the sign-off power analysis on the activity of the
testbench's ``workload`` run.

.. list-table::
   :header-rows: 1

   * - Level
     - Power in release 1.0
     - Run
   * - ``bgu_bank``, each
     - 75.0 mW
     - Partition sign-off at 393f497
   * - ``bgu``, the whole block with its four partitions
     - 324.7 mW
     - Top sign-off at 393f497

.. list-table::
   :header-rows: 1

   * - Static IR drop in release 1.0
     - Limit
     - Result
   * - Partition
     - 1%
     - 0.88%
   * - Top with the partitions
     - 2%
     - 1.34%

The top's analysis draws each partition's power at its power pins, and the
partition's own drop comes on top of it, so the two add to 2.22% against
the 3% budget. The partition's M5 straps are 2.7 um apart over its memory
column and accumulator and 10.8 um apart over the lane logic
(``runs/ir-drop.rst``).

Estimates
~~~~~~~~~

The kit gives the SRAM macros a typical Liberty view only, which the flow
derates by 10% at every corner, and their power is estimated
(specification, section Power and IR drop). Every figure that rests on them
is an estimate: the memories' access and setup times, the slack of paths
through them, the power above and the IR drop that follows from it.

Views
-----

``make views`` takes both levels to their final databases if needed and
copies the views of each level into ``build/views/<level>/``, where
``<level>`` is ``bgu`` or ``bgu_bank``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Use
   * - ``<level>.gds``
     - Layout, with the partitions merged into the top
     - Chip GDS merge
   * - ``<level>.lef``
     - Abstract with pins and obstructions
     - Chip floorplan and routing
   * - ``<level>.slow.lib``, ``.typical.lib``, ``.fast.lib``
     - Timing models at SS 0.63 V 100 C, TT and FF 0.77 V 0 C
     - Chip timing, with the clock tree delay on the ``clk`` pin
   * - ``<level>.v``
     - Netlist with scan chains
     - ATPG, gate-level simulation, flat timing
   * - ``<level>.spef``
     - Parasitics of the level's own wires
     - Flat timing with the netlist
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - The block's constraints for functional mode and scan shift
     - Flat timing, and the block's budgets as a reference
   * - ``bgu_bank.pins.csv``
     - Spine pin order of the partition
     - Reuse of the partition abstract
   * - ``bgu_bank.toml``
     - The partition's sign-off configuration with its port budgets
     - Reuse of the partition abstract
   * - ``flat/``
     - Flat timing reports and logs of both levels at both corners and
       in both modes
     - Review of the crossbar hops and the clock tree

The Liberty views leave out the assumed port drivers, so their arcs start at
the pins, and each corner's view is written in a session of its own. For
the chip you need the top's GDS, LEF and Liberty views. The kit ships no
layout for its memories, so the 23 memory instances are empty cells in the
GDS, and you merge their layout with the chip's. The partition's views
serve a flat analysis of the block or a reuse of the partition, and at RTL
freeze they carry the partition's routing violations and slack, so they are
not a production abstract yet.

Partition budgets and pin order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's ports are budgeted by interface group, counted from the mean
clock arrival at its port registers:

.. list-table::
   :header-rows: 1

   * - Pins
     - External delay
     - Left to the partition
   * - Crossbar, term handshake and drain (``lane_`` but
       ``lane_term_data``, ``bank_req_``, ``bank_rsp_``, ``bank_sct_``,
       ``bank_drain_valid``, ``bank_drain_data``)
     - 76.5% (717.2 ps)
     - 23.5% (220.3 ps)
   * - Term records (``lane_term_data``)
     - 72% (675.0 ps)
     - 28% (262.5 ps)
   * - Step registers, reset, atom loads, drain ready and status (``ctl_``,
       ``rst_n``, ``bank_load_``, ``bank_drain_ready``, ``mon_``)
     - 50% (468.8 ps)
     - 50% (468.8 ps)
   * - Test (``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``)
     - 40% (375 ps)
     - 60% (562.5 ps)

The same budgets hold in both orientations. The east pair (``u_bank1``,
``u_bank3``) is placed R0 with its pins on the west edge, and the west pair
(``u_bank0``, ``u_bank2``) is placed MY with its pins on the east edge, both
facing the spine. The budgets are written once for the one abstract and
take the worst of the four instance positions. The partition's minimum
input delays are 100 ps on the crossbar inputs, 20 ps on the term inputs and
12 ps on the step inputs (``rst_n``, ``ctl_*``, ``bank_load_*``,
``bank_drain_ready``), from the earliest arrivals measured flat
(specification, Minimum delays). The flat analysis at RTL freeze checked the hops in both
directions between the orientations (in release 1.0 every hop has at least
+118.9 ps):

.. list-table::
   :header-rows: 1

   * - Hop, functional mode, slow corner
     - Slack at RTL freeze (ps)
   * - Request, ``u_bank0`` (MY) lane to ``u_bank3`` (R0) bank
     - +78.0
   * - Request, ``u_bank3`` (R0) lane to ``u_bank0`` (MY) bank
     - +109.4
   * - Scatter, ``u_bank0`` to ``u_bank3``
     - +64.4
   * - Response, ``u_bank3`` bank to ``u_bank0`` lane
     - +111.8
   * - Request grant
     - +34.8
   * - Scatter grant
     - +74.0

``bgu_bank.pins.csv`` lists every partition pin with its layer and its
height on the spine-facing edge, in order along the edge. MY mirrors the
partition about its vertical axis, so the heights and the order are the
same in both orientations, and the spine's buses follow that order. The
clock pin sits at the middle of the edge with the crossbar buses on either
side of it, then the term, load and drain buses, and the static and test
pins outermost. In release 1.0 the 1,008 pins span 78.8 to 140.5 um of the
edge, with the clock at 106.572 um (the partition floorplan's log).

Open items
----------

These items are open in release 1.0 and are tracked in ``signoff/pending``:

* The partition's routing does not close at 54% utilization on M1 to M6
  (78,594 violations left). Its DRC, LVS (997 shorts), setup slack (-209.5
  ps at the slow corner) and slew follow from it, and so do the top's DRC,
  the top's LVS (four shorts through ``u_bank1``'s pins) and the top's
  minimum period at the partition's clock pin, 145.6 ps short.
* 85 step inputs of the partitions arrive up to 18 ps under their 50 ps
  minimum budget at the fast corner, since the spine's clock moved 37 ps
  earlier. Flat hold passes, by +3.5 ps at the fast corner.
* Both outlines are 0.6% over their locked areas.
* The sustained term rate is 0.820 terms per cycle against 0.9.
* Sign-off cannot evaluate the top's aspect goal, and the floorplan check
  holds the die to 1.33 to 1.47 in its place (1.401).

After release 1.0 the partition is built at 42% utilization with its
crossbar port registers beside its pins (144.288 x 239.76 um, die 358.992 x
501.66 um), and its hop budgets are 23.5% of the period inside each
partition. Its routing, DRC, LVS and IR drop, and the top's, then pass
sign-off. Its setup slack (-43.3 ps), one scan input's slew, the flat
clock's insertion delay (652.7 ps against 595) and skew (101.8 ps against
100), the term rate and both areas stayed open there
(``runs/partition-signoff.rst``). In the ``make signoff`` run of a5c78f1
the partition's setup (+2.7 ps) and every electrical rule pass, and flat
across both levels the insertion delay is 576.5 ps, the skew 68.0 ps and
the port registers of the four partitions lie within 4.4 ps
(``runs/partition-setup.rst``, ``runs/memory-clock.rst``). The term rate
and both areas stay open. The views of that build have not been released.
