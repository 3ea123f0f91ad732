Verdigris-BGU integration notes
===============================

You place one Verdigris-BGU in each compute tile, beside the tile router and
the non-bonded pipelines. It comes as a hardened top level (``bgu``) with a
crossbar spine running north-south through its middle and four placements of
one hardened bank partition (``bgu_bank``), two on either side. Its term,
atom and force ports lie on the south edge below the spine, and the clocks,
resets, register port and test ports at the southwest corner.

The block is not signed off yet. It has been taken to GDS at the RTL freeze
commit 6ffb769, and the figures below come from that run
(``runs/rtl-freeze-signoff.rst``) unless another run is named. Each such
figure will change with the closure runs, and what is still open is listed
under Open items.

The ports, records, registers and the behaviour at every edge, resets
included, are specified in Verdigris-BGU interface (``doc/interface.rst``).
The sizes, budgets and estimates behind these notes are derived in
Verdigris-BGU specification (``doc/specification.rst``).

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - At RTL freeze
   * - Outline
     - 319.248 x 447.12 um (1.40:1)
   * - Partitions
     - 124.416 x 212.49 um each, 10.04 um channel between the north and
       the south pair
   * - Signal layers
     - M1 to M7, with the block's pins on M5 and M7 of the south edge
   * - Power layers
     - M8 and M9 mesh, feed points on M9
   * - Clock, reset, register port and test pins (105)
     - South edge, 1.0 to 6.9 um from the southwest corner
   * - Term, atom and force pins (327)
     - South edge, 150.6 to 169.1 um, below the spine (124.4 to 194.8 um)

The pin ranges are those of the RTL freeze floorplan's log, and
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
its clock pin. At RTL freeze the flat analysis at the slow corner put the
insertion delay at 603.1 ps against a limit of 595 ps and the spread across
both levels at 103.8 ps against 100 ps, with the port registers of the four
partitions within 1.3 ps of each other. The stream ports are timed from the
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
its target. At RTL freeze the sign-off testbench measured 0.786 terms per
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
   * - Chain length at RTL freeze
     - 8,861 flops on chains 0 and 1 and 8,860 on chains 2 to 7, each a
       partition chain of 8,664 flops and 196 or 197 spine flops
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

The chain lengths are those of the scan shift simulation of the final
netlists at RTL freeze, in which every chain passed.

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
M9 straps, which run north-south at a 40 um pitch for each rail. Feed them
on a 40 um grid along each strap, which is where the block expects the
chip's bump array (``signoff/bgu.power.toml`` lists the points). The
static drop budget is 3% of the supply from those points, 1% inside each
partition and 2% in the top, because the drops of the two levels add. The
drop of the chip's own grid down to the feed points is outside that budget.

Power comes from the sign-off power analysis on the activity of the
testbench's ``workload`` run.

.. list-table::
   :header-rows: 1

   * - Level
     - Power at RTL freeze
     - Run
   * - ``bgu_bank``, each
     - 75.1 mW
     - Partition sign-off with ``--record`` at a573fc5
   * - Four partitions
     - 300.3 mW
     - The same, four times
   * - ``bgu``, spine cells and memories
     - Not recorded
     - The top's sign-off at a573fc5 was stopped before it wrote its
       figures

.. list-table::
   :header-rows: 1

   * - Static IR drop at RTL freeze
     - Limit
     - Result
   * - Partition, VDD
     - 1%
     - 1.98%
   * - Top with the partitions, VDD
     - 2%
     - 5.36%, worst inside ``u_bank0``
   * - Top with the partitions, VSS
     - 2%
     - 2.87%, worst inside ``u_bank1``

The top's analysis draws each partition's 75.1 mW at its power pins, so its
worst drop lies inside the partitions, where the partition's own grid adds
its part. The partition's straps were spaced to 10.8 um for its routing, and
denser straps over its memory column are the planned fix.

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
   * - Crossbar, term and drain (``lane_``, ``bank_req_``, ``bank_rsp_``,
       ``bank_sct_``, ``bank_drain_valid``, ``bank_drain_data``)
     - 85% (796.9 ps)
     - 15% (140.6 ps)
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
take the worst of the four instance positions. The flat analysis at RTL
freeze checked the hops in both directions between the orientations:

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
pins outermost. At RTL freeze the 1,046 pins span 75.6 to 140.2 um of the
edge, with the clock at 106.284 um (the partition floorplan's log).

Open items
----------

These items are open at RTL freeze and are tracked in ``signoff/pending``:

* The partition's routing does not close at 54% utilization on M1 to M6
  (100,163 violations left). Its DRC, LVS, slack (setup -228.4 ps at the slow
  corner, hold -11.0 ps at the fast one), slew and clock spread follow from
  it, and so does the top's minimum period at the partition's clock pin,
  166.1 ps short.
* The static IR drop of both levels misses its limit, as given under Power.
* The top's LVS did not run, because the sign-off command outgrows the
  build machine's 48 GB on the merged GDS, and the top's own power figure
  was not recorded for the same reason.
* The flow has no port-buffering step, so 20 partition ports and 7 top
  ports meet logic without a buffer.
* The flow buffers no net that the functional constraints hold constant, so
  the top's ``scan_en`` net reaches 34 flops at 0.342 ns against a slew
  limit of 0.32 ns.
* The flat insertion delay and spread are 8.1 ps and 3.8 ps over their
  limits (see Clocks).
* The flat analysis shows hold misses at the block's inputs, -12.3 ps at
  the slow corner and -21.5 ps at the fast corner from ``atom_data`` into
  the atom input register, and -48.2 ps in shift from ``rst_n`` into the
  core reset synchronizer. They have not been analysed against the top's own
  sign-off, which times these inputs from the mean clock arrival.
* The crossbar inputs of the partition have a minimum external delay of 0,
  so its hold repair puts buffers on them (128 ps on the far-diagonal
  request) and the hop's margin is smaller than the budgets promise.
* The sustained term rate is 0.786 terms per cycle against 0.9.
* Sign-off's register matching of the partition fails because synthesis
  merges registers, and ``make equivalence`` proves the netlist equal to the
  RTL instead.
