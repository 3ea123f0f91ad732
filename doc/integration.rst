Verdigris-BGU integration notes
===============================

You place one Verdigris-BGU in each compute tile, beside the tile router and
the non-bonded pipelines. It comes as a hardened top level (``bgu``) with a
crossbar spine running north-south through its middle and four placements of
one hardened bank partition (``bgu_bank``), two on either side. Its term,
atom and force ports lie on the south edge below the spine, and the clocks,
resets, register port and test ports at the southwest corner.

The block is not signed off. Release 1.3 (tag ``v1.3``) is the build whose
sign-off and project checks ``runs/release-1-3.rst`` gives, and the figures
below come from those runs unless another run is named. Every timing,
electrical, clock, routing, DRC, LVS and IR check of both levels passes
there, and so does flat timing across both levels. What is still open is
listed under Open items. Release 1.3 keeps the partition's layout of
release 1.2 (tag ``v1.2``) and lays the top out again with its force output
mended (Verdigris-BGU interface, section Resets). Release 1.1 (tag
``v1.1``, ff17e8a) had the partition at 42%
utilization and a die of 358.128 x 501.66 um. Release 1.0 (tag ``v1.0``,
commit 393f497) was the closure build of
the second RTL freeze (``runs/closure-build.rst``).

The ports, records, registers and the behaviour at every edge, resets
included, are specified in Verdigris-BGU interface (``doc/interface.rst``).
The sizes, budgets and estimates behind these notes are derived in
Verdigris-BGU specification (``doc/specification.rst``).

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
   * - Outline
     - 341.712 x 477.63 um (1.40:1)
   * - Partitions
     - 135.648 x 227.61 um each, 10.086 um channel between the north and
       the south pair
   * - Signal layers
     - M1 to M7, with the block's pins on M5 and M7 of the south edge
   * - Power layers
     - M8 and M9 mesh, feed points on M9
   * - Clock, reset, register port and test pins (105)
     - South edge, 1.0 to 6.9 um from the southwest corner
   * - Term, atom and force pins (327)
     - South edge, 161.9 to 180.3 um, below the spine (135.6 to 206.1 um)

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
its clock pin. In release 1.3 the flat analysis at the slow corner puts
the insertion delay at 547.3 ps against a limit of 595 ps and the spread
across both levels at 60.1 ps against 100 ps, with the port registers of
the four partitions within 1.9 ps of each other. The stream ports are timed from the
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
its target. Chains of the project's generator run at 0.843 to 0.881 terms
per cycle (median 0.869, ``runs/term-rate-chains.rst``), and the sign-off
testbench's workload chain at 0.872, against the 0.9 of the specification. The
streamer reads each buffer of 256 terms with a stride of 16 records, which
mixes the term types of chain-ordered input. Input whose types repeat every
16 records loses that mix and runs slower (Verdigris-BGU interface, section
Term input and term store).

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
   * - Chain length in release 1.3
     - Each a partition chain of 8,512 flops and 182 or 183 spine flops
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
     - Power in release 1.3
     - Run
   * - ``bgu_bank``, each
     - 77.5 mW
     - Partition sign-off of release 1.3
   * - ``bgu``, the whole block with its four partitions
     - 336.4 mW
     - Top sign-off of release 1.3

.. list-table::
   :header-rows: 1

   * - Static IR drop in release 1.3
     - Limit
     - Result
   * - Partition
     - 1%
     - 0.82%
   * - Top with the partitions
     - 2%
     - 1.32%

The top's analysis draws each partition's power at its power pins, and the
partition's own drop comes on top of it, so the two add to 2.14% against
the 3% budget. The partition's M5 straps are 2.7 um apart over its memory
column and accumulator and 10.8 um apart, 0.12 um wide, over the lane logic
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
serve a flat analysis of the block or a reuse of the partition. In release
1.3 they come from a partition whose routing, DRC, LVS, timing and IR drop
pass sign-off, on an outline larger than the locked one.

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
(specification, Minimum delays). The top's layout flow pads any partition
input that its spine reaches less than 5 ps after that minimum. The flat
analysis checks the hops in both directions between the orientations:

.. list-table::
   :header-rows: 1

   * - Hop, functional mode, slow corner
     - Slack in release 1.3 (ps)
   * - Request, ``u_bank0`` (MY) lane to ``u_bank3`` (R0) bank
     - +195.5
   * - Request, ``u_bank3`` (R0) lane to ``u_bank0`` (MY) bank
     - +291.4
   * - Scatter, ``u_bank0`` to ``u_bank3``
     - +244.5
   * - Response, ``u_bank3`` bank to ``u_bank0`` lane
     - +133.4
   * - Request grant
     - +190.3
   * - Scatter grant
     - +201.3

``bgu_bank.pins.csv`` lists every partition pin with its layer and its
height on the spine-facing edge, in order along the edge. MY mirrors the
partition about its vertical axis, so the heights and the order are the
same in both orientations, and the spine's buses follow that order. The
clock pin sits at the middle of the edge with the crossbar buses on either
side of it, then the term, load and drain buses, and the static and test
pins outermost. In release 1.3 the 1,008 pins span 85.3 to 147.8 um of the
edge, with the clock at 113.868 um (the partition floorplan's log).

Open items
----------

These items are open in release 1.3 and are tracked in ``signoff/pending``:

* The partition's outline, 135.648 x 227.61 um (30,875 um\ :sup:`2`), is 17%
  over its locked 26,438 um\ :sup:`2`, because its wires route clean on M2 to
  M6 only up to 46% utilization against the specification's 54%
  (``runs/partition-density.rst``). The die follows it, 14% over its locked
  142,743 um\ :sup:`2`. The top's ``levels`` check needs the partition's
  sign-off to pass, so it stays open with it.
* The sustained term rate is 0.843 to 0.881 terms per cycle on the mix
  (median 0.869) and 0.872 on the sign-off bench's chain, against 0.9. The
  compute core's reservation table limits it (``runs/term-rate.rst``,
  ``runs/term-rate-chains.rst``).
* Sign-off cannot evaluate the top's aspect goal, and the floorplan check
  holds the die to 1.33 to 1.47 in its place (1.398).

The partition's setup margin at sign-off is 3.4 ps and its hold margin
5.8 ps at the fast corner, and every partition input arrives past its
minimum budget in the flat analysis. Plan on the figures of this release
and not on more margin.
