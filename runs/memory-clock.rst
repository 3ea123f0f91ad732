Partition memories on the clock tree
====================================

Flat timing across both levels measured a clock insertion delay of 615.8 ps
at the slow corner on the layout of d00db3a, against the specification's
595 ps. The latest sinks were not the bulk of the partition's registers,
which the tree clocked between 534 and 580 ps, but its memories and the
accumulator registers beside them (``make measure-flat``, latencies of
``u_bank0`` read from the flat session):

.. code-block:: text

   LATE 586.1 u_bank0/u_position_cache.u_sram.u_macro/clk
   LATE 596.3 u_bank0/u_accumulator.sel_sum_q$_DFF_P_/CLK
   LATE 603.9 u_bank0/u_accumulator.u_pair0_low.u_macro/rclk
   LATE 605.1 u_bank0/u_accumulator.u_pair0_high.u_macro/rclk
   LATE 613.1 u_bank0/u_accumulator.u_pair1_high.u_macro/rclk
   LATE 615.8 u_bank0/u_accumulator.u_pair1_low.u_macro/rclk

Cause
-----

The memories' clock pins are held off the tree while it is built and then
hung, each behind its own buffer beside the memory, on the net that feeds the
register leaf nearest the memory. The memory column stands on the
partition's east edge with few registers near it, so all five memories took
the feed of one leaf, ``clknet_leaf_42_clk``. Its BUFx24 at (91, 100) drove
251 um of wire, up and down the column from y = 79 to 189 um, with the five
memory buffers, a register leaf and a clock gate on it:

.. code-block:: text

   u_bank0/clkbuf_leaf_26_clk/Y  BUFx16f  490.0 ps
   u_bank0/clkbuf_leaf_42_clk/Y  BUFx24   531.7 ps  (feed net, 251 um)
   u_bank0/clkbuf_leaf_56_clk/Y  BUFx4    595.4 ps  (accumulator registers)
   u_bank0/clkbuf_u_accumulator_u_pair1_low_u_macro/Y  BUFx12f  610.3 ps

Fix
---

A first try kept one memory to each feed net and put the memory's buffer
beside the leaf driver, so that the buffer would drive the wire to the
memory. The nearest free leaves stood 45 to 140 um from the memories, and
the placement estimate at the clock tree stage put the latest memory at
458.4 ps against 310.5 ps before, so the run was stopped there.

The memories now hang on one column net, behind a BUFx24
(``memory_feed_buffer``) placed beside the westmost memory pin at the
memories' mean height. After the register tree is built, the timer tries the
eight tree nets nearest that buffer whose drivers switch at least 60 ps
before the registers' latest arrival, and the buffer is driven from the one
that clocks the memories latest without passing the registers. In the
partition built with the change (commit 39b0254's clock script on the
placement of d00db3a, 8 threads), the choice was:

.. code-block:: text

   clock: memory column from clknet_3_7__f_clk (7.8 um): memories at 238.8 ps, registers up to 254.9 ps
   clock: memory column from clknet_leaf_2_clk (40.5 um): memories at 249.9 ps, registers up to 254.9 ps
   clock: memory column from clknet_3_6__f_clk (47.0 um): memories at 247.2 ps, registers up to 254.9 ps
   clock: memory column from clknet_leaf_2_clk, memories at 249.9 ps, registers up to 254.9 ps

Results
-------

Before is the layout of d00db3a. After is the partition rebuilt from its
clock tree stage with the change, the top and flat timing run on it with
``make measure-flat BANK_ABSTRACT_STAGE=6_final``, all at 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Partition's latest clock sink at the tree stage (placement estimate)
     - 310.5 ps
     - 254.9 ps
   * - Partition flow's final setup and hold
     - -2.6 ps, +6.1 ps
     - +1.7 ps, +6.5 ps
   * - Flat insertion delay, slow
     - 615.8 ps
     - 576.5 ps
   * - Flat clock skew, slow
     - 83.3 ps
     - 68.0 ps
   * - Port registers of the four partitions, spread
     - 1.7 ps
     - 4.4 ps
   * - Flat setup, slow
     - +6.3 ps
     - +6.0 ps
   * - Flat hold, slow and fast
     - +9.8 ps, +6.1 ps
     - +14.8 ps, +6.5 ps
   * - Latest term data, share of the period
     - 63.0%
     - 61.5%

The shift-mode ECO of the rebuilt partition met its slew and capacitance
checks in its first round, where the layout of d00db3a had kept one scan
input over its slew limit through three rounds. That is a different routing,
not a fix of that net's detour.

Sign-off
--------

``make signoff`` in a fresh clone of a5c78f1 rebuilt both levels from
synthesis. Its layout gave the same stage figures as the build above, and
the flat figures in the table. Sign-off printed, for the partition and then
the top:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  clocks       10 of 10 items passed
   PASS  slack        36 of 36 items passed
   SIGNOFF OPEN bgu_bank (not signed off): 27 passed; open: goals
   PASS  clocks       16 of 16 items passed
   SIGNOFF OPEN bgu (not signed off): 28 passed; open: levels, goals

At sign-off the partition's setup slack is +2.7 ps and its hold +5.6 ps
(+7.6 and +5.0 ps on the layout of d00db3a), and the top's setup +57.8 ps
and hold +9.5 ps (+107.8 and +11.3 ps). The top's worst setup path now
runs from the ``term_valid`` input to a clock gate of the term store, and
what moved it by 50 ps was not traced at first. The flow's final report of
that layout shows the cause: the top's hold repair had put two buffers on
the path, ``hold11649`` (58.0 ps) and ``hold6895`` (35.9 ps), behind the AND
gate that ``term_valid`` drives, so the setup path through the same gates
carries 94 ps of hold buffers (flow slack +58.9 ps). The top built after
the stride change of e006b7a has no hold buffer there, and its worst setup
path in the flow's final report is +99.5 ps, from the step settings into
``u_bank3``. The spine is now clocked 10 to 15 ps
before the partitions' port registers, which costs margin on the term data
inputs' minimum. The closest,
``u_bank1/lane_term_data[59]``, arrives at 21.7 ps against 20 ps at the fast
corner, where the closest had been 33.4 ps (``doc/design_review.rst``,
row 39).
