bgu: spine taps balanced against the partitions' registers
==========================================================

These runs rebuilt the spine's side of the top's clock tree in
``flow/bgu/clock.tcl``, so that the spine's registers, gated registers and
memories are clocked together with the partitions' registers. The trunk to
the partition pins was left as in ``top-clock-trunk.rst``. The top was
built from commit a836a95 through detailed routing at 4 threads, in about
90 s, on the partition views of its clock tree stage
(``BANK_ABSTRACT_STAGE=4_1_cts``). The partition was not rebuilt, and its
views were written again from the same database. The figures marked
before are from the top's previous build in the same folder, with the
clock script of a836a95.

Cause
-----

The spread of 286 ps in ``head-placement.rst`` is read off
``reports/4_clock_latency.rpt``, whose min column is the fast corner with
the early derate and whose max column the slow corner with the late
derate. One spine register shows both:

.. code-block:: text

   u_spine.u_crossbar.g_bank[2].u_gather_arbiter.above_last[2]$_DFFE_PP_/CLK
     min 304.8 ps (fast corner, early)    max 501.2 ps (slow corner, late)

Taken one corner at a time, on the routed top with extracted parasitics,
the arrivals spanned 99 ps at the slow corner and 69 ps at the fast corner.
That was only just inside the limit. The ungated spine registers sat on a
tap of their own at 456 to 461 ps, 60 to 100 ps ahead of the partitions'
registers, and the gated registers spread over 78 ps, because each gated
net was built as a separate tree behind a gate tap of three fixed stages.

Fix
---

Every spine sink, clock gates included, now hangs on one tap behind the
hub. The gated nets are built first and the tap after them, so that the
tree builder counts the time behind each gate when it balances the tap.
The register port's clock is built the same way. Each memory gets its leaf
buffer from the nearest leaf that drives registers. A leaf that drives
clock gates is passed by, because it is earlier than a register leaf by
the gate and its tree.

The script then times the tree and aims the spine at the partition pins'
mean arrival plus the partition model's ``max_clock_tree_path`` at the
pins' slew. Delay stages (BUFx4 SLVT, placed beside the hub) go in ahead
of the tap's root until the spine's mean arrival is within half a stage of
that aim:

.. code-block:: text

   clock: partition pins at 326.1 ps with 28.5 ps slew, spine aimed at 571.3 ps
   clock: spine sinks at 512.8 ps behind 0 delay stages, +2 stages of 28.2 ps to go
   clock: spine sinks at 557.0 ps behind 2 delay stages, +1 stages of 22.1 ps to go
   clock: spine sinks at 579.2 ps behind 3 delay stages, +0 stages of 22.0 ps to go

``spine_delay_stages`` and ``gate_delay_stages`` are gone from
``flow/bgu/setup.tcl``. A scratch copy with a wrong first stage delay
(9 ps) put in 6 stages, took 3 out in the next round and ended at the same
3 stages.

Results
-------

Arrivals are the late rising arrival at every clock pin of ``clk``, read in
a scratch session that is not committed. The partitions' registers are the
pins' arrival plus 240.7 to 272.2 ps (slow) or 147.1 to 172.9 ps (fast),
which is what the partition's own timing at its tree stage gives for its
17,328 flip-flops with placement parasitics. The span runs from the
earliest to the latest flip-flop or top memory of both levels.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Before, slow
     - After, slow
     - Before, fast
     - After, fast
   * - Partition pins
     - 282.2 to 283.9
     - 283.1 to 284.3
     - 204.0 to 205.4
     - 205.1 to 206.1
   * - Partition registers
     - 523.8 to 555.3
     - 524.3 to 555.8
     - 351.8 to 377.6
     - 352.6 to 378.4
   * - Ungated spine registers
     - 456.1 to 461.4
     - 523.8 to 539.6
     - 309.0 to 314.5
     - 351.3 to 361.6
   * - Gated spine registers
     - 457.3 to 535.6
     - 521.3 to 541.1
     - 308.5 to 360.1
     - 348.2 to 362.2
   * - Spine memories
     - 461.7 to 471.1
     - 532.3 to 537.7
     - 312.9 to 321.2
     - 356.6 to 360.7
   * - Span across both levels
     - 99.2
     - 34.5
     - 69.1
     - 30.2
   * - Largest insertion delay
     - 555.3
     - 555.8
     - 377.6
     - 378.4

These are routed figures (``5_route``, extraction with the kit's RC
rules). At the tree stage, with placement estimates at the slow corner,
the pins are reached at 326 ps and the spine at 569.7 to 590.2 ps, against
501.1 to 591.2 ps before. The span there fell from 97.4 to 31.5 ps.

The flow's own lines, and the worst slack of the hops between the levels
on the routed top with extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``4_1_cts`` WNS / TNS / hold (ps)
     - 58.8 / 0.0 / 10.4
     - 55.2 / 0.0 / 10.1
   * - ``5_route`` WNS / TNS / hold (ps)
     - 27.0 / 0.0 / 12.6
     - 21.5 / 0.0 / 10.2
   * - Router violations
     - 0
     - 0
   * - Spine to partition, setup slow / hold fast (ps)
     - 104.0 / 28.3
     - 111.2 / 53.8
   * - Partition to spine, setup slow / hold fast (ps)
     - 104.0 / 81.6
     - 75.6 / 61.6
   * - Hold buffers at ``4_1_cts``, ``4_2_shift``, ``5_route``
     - 1,417 / 453 / 436
     - 959 / 607 / 400
   * - Placed cells at ``5_route`` (``measure_layout.tcl``)
     - 21,293
     - 20,513

The worst path at ``5_route`` runs from one partition through the spine's
crossbar to another in both runs, so the spine's clock is not on it and
the loss of 5.5 ps comes from repair. The worst partition-to-spine path
ends at ``u_force_output.bank_drain_ready[2]``, at the south end, after
about 160 ps of buffered wire from ``u_bank3``. Before the tree's hold
repair, the worst ``cfg_clk`` hold slack went from -121.4 to -54.9 ps with
its gated trees built first.

Not run or open
---------------

* The partition was not routed, so no flat timing was run
  (``make measure-flat`` needs both levels' ``6_final``). ``make measure``
  ran at ``MEASURE_STAGE=4_1_cts`` and has no clock figures.
* The partition's memories are clocked 167 to 179 ps behind its pin
  (``u_position_cache``, ``u_accumulator.u_pair1_*``), about 70 ps ahead
  of its registers. Their leaf buffers hang on nets whose other leaves
  drive clock gates. With those memories counted, the slow span is 105 ps
  before and after. The fix belongs to the memory hanging in
  ``flow/scripts/clock_lib.tcl``.
* With placement estimates at the tree stage, the partition's latest
  register comes to 326 + 272 = 598 ps, over 595 ps, before and after.
  Routed and extracted it is 556 ps. The trunk was not changed.
* ``4_clock_latency.rpt`` still mixes the corners and shows 282 ps.
* The scan shift stage needed 154 more hold buffers than before.
* No typical corner, sign-off or power run was made.
