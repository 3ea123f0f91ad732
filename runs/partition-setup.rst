bgu_bank: setup closure of the routed partition
===============================================

The partition's sign-off at 0b030c8 (``runs/partition-signoff.rst``) missed
setup by 43.3 ps at the slow corner, on 635 endpoints in some twenty classes
(the function unit's angle and dihedral paths, the scatter grant into the
port register, the term inputs, the register files' read-modify-write, the
vector unit's columns, the force former). This record gives the causes that
the reports showed, the changes made for them, and the slack after each
stage. Every run used 8 threads.

Causes
------

- **The tree costs the failing paths 20 to 45 ps.** The router's list of
  failing paths (``report_failing_paths``) on the signed-off database and
  its SPEF gives a skew column of -23.4 ps for the worst path and -31 to
  -46 ps for most of the others. The tree's latency was 245 to 270 ps, and
  the specification's 5% early and late derates act on the part of it that
  two registers do not share. The gated registers set that latency: each
  RVT ``ICGx1`` took 33 to 55 ps into the ``BUFx24`` root of its gated tree.
- **Repair stopped on the price of area.** Behind the tree, setup repair
  ended at -58.9 ps with 17,410 um2 free, because at the default price
  further steps "gained less than they cost" (RSZ-9933). Only from a price
  of 10% of area for 1% of period does the repair also act on a miss of up
  to 8% of the period.
- **Synthesis relaxed the whole clock.** Its estimate missed the clock by
  262 ps, so it aimed at what was in reach (FLOW-042): other paths may then
  miss by as much as the worst.
- **The worst path carried a subtraction that could be made a cycle
  earlier.** ``copy_shift_m_2_4`` fed ``QUARTER - shift`` into the block
  shift's exponent compare; the register now holds the difference.

Changes
-------

- Synthesis at high effort, which builds at medium too and keeps the better
  (87c1aef, ``tools/synth.tcl``).
- Layout repair from placement on: 20% of area for 1% of period, the ends
  within reach closed, high effort (8685fd2, ``tools/pnr_hooks.tcl``;
  169f472 applies the settings at the clock tree and routing stages).
- The exponent steps ``scale_m`` and ``scale_n`` registered as their last
  copy loads (5966161, ``rtl/lane/bgu_function_unit.sv``). The sign-off
  bench passed on it (14 of 14 items, 0.82 terms per cycle, as before).
- The partition's clock gates are swapped to ``ICGx3_ASAP7_75t_SL`` before
  the tree is built, as the top's are (dd80fea).
- The shift ECO pads only the ends that miss hold in shift (66756da,
  66fa95b). With its default margin it padded 553 ends that met hold, and
  385 of its buffers fell on the register files' write data and the drain
  outputs, which it does not time in function; that took the partition
  from +0.1 ps after the functional ECO to -46.2 ps.

Slack by stage
--------------

Worst setup slack and total negative slack at the slow corner, as each
stage's log gives them (``build/bgu_bank/logs``); sign-off's figure is in
the last row.

.. list-table::
   :header-rows: 1

   * - Stage
     - ca9e31f (before)
     - synthesis at high effort alone
     - all changes but the shift ECO's
   * - synthesis estimate, miss
     - 262 ps
     - 210 ps
     - 133 ps
   * - 2_1_floorplan
     - -165.8 ps
     - -228.6 ps
     - -80.4 ps
   * - 3_2_place
     - -15.7 ps, -433.1 ps
     - -18.9 ps, -2,391.1 ps
     - +23.1 ps, 0
   * - 4_1_cts
     - -54.2 ps, -12,936.1 ps
     - -46.6 ps, -10,509.2 ps
     - +0.9 ps, 0
   * - 5_route
     - -79.1 ps, -25,372.5 ps
     - not run
     - -9.3 ps, -43.0 ps
   * - 5_eco
     - -48.9 ps, -12,681.6 ps
     - not run
     - +0.1 ps, 0
   * - 6_final
     - -49.9 ps, -13,102.6 ps
     - not run
     - -46.2 ps, -290.5 ps (shift ECO's buffers)

The tree's latency fell from 245.4-269.6 ps to 211.5-240.9 ps with the
stronger clock gates. Cell utilization after routing is 49.1% against
48.4% before.

Sign-off of the first closed layout
-----------------------------------

Sign-off 1.6d (``make signoff-bgu_bank``, 8 threads) on the layout of
66fa95b, which ended at -1.8 ps in the flow's own final report:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 4 pins over; worst load_slew91527/A 0.6864 ns (at most 0.32),
             u_lane.u_compute.g_row[5].g_resource[0].g_bit.busy$_DFF_P_/SI 0.5387 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.002116 ns (at least 0), lane_term_data[75] to
             u_lane.u_slots.g_record[3].record_param[33]$_DFF_P_/D; 6 of 35174 endpoints miss
   FAIL  clocks       6 of 10 items passed
           fail port_skew/func/SS/clk: 0.060364 ns (at most 0.046875),
             u_accumulator.op_write_q[0]$_DFF_P_/CLK at 0.2833, mean 0.2229; 2 of 1374 port registers over
           fail slew/func/TT: 70.998 ps (at most 60), u_lane.u_compute.beat[17]$_DFFE_PP_/CLK; 3 of 17250 pins over
   PASS  ir, power (77.269 mW), drc, lvs, routing, mutants, gatesim, rtl, equiv
   SIGNOFF FAIL bgu_bank (not signed off): 24 passed; failed: clocks, record; open: slack, electrical, goals

Setup at sign-off was -2.1 ps on 6 endpoints, against -43.3 ps on 635
before. What remained, and the cause found for each:

- The slew pins are on nets that the shift ECO touched and the router drew
  ten times longer than their pins lie apart: ``load_slew90215`` to
  ``load_slew91527`` is a 23 um hop routed as 242.6 um of wire (52 fF). The
  ECO ran one round, so nothing saw the routed wire. The ECOs now run up to
  three rounds, each on a new extraction, and stop when a round touches
  nothing (0cd1e80).
- Setup: the ECO aimed at 0 ps on its own extraction, which sign-off read
  2.2 ps worse. It now aims at 5 ps (0cd1e80).
- Port skew: all five memories hung their clock buffers on one feed net
  behind a ``BUFx6f`` (57 fF, 112 ps of slew), so the leaves beside them,
  with ``op_write_q``, were clocked 55 ps late. The feed nets that take
  memories are now driven by a ``BUFx24`` (8fd363b).
- Clock slew: a ``BUFx4`` leaf of 9 registers gave 85 ps at the slow corner
  on routed wires. The functional ECO now upsizes a clock buffer by one step
  of the tree's own list where its loads see over 50 ps at the slow corner
  (8fd363b).
- The output paths ended 1 ps short through a ``BUFx2`` port buffer that
  took 62 ps into the spine's 10 fF; outputs now get ``BUFx6f`` (8fd363b).

ECO rounds and the term inputs
------------------------------

The layouts after these changes (8 threads, ``make bank-final``):

.. list-table::
   :header-rows: 1

   * - Layout
     - 5_route
     - ECO rounds (extraction after each round's routing)
     - 6_final
   * - dbd8159: three rounds, 5 ps aim
     - -25.5 ps
     - before -5.0; round 2 -5.7; round 3 -6.9
     - -1.0 ps (an output through its ``BUFx2``)
   * - 8fd363b: with the memory feeds, clock upsizing, output buffers
     - -16.6 ps
     - before -2.3; round 2 -8.4 (hold -1.6); round 3 -81.1
     - -3.0 ps, -13.0 ps in all

The rounds did not converge. Round 3 of 8fd363b found a memory address
(``load_slew146785``, 53 fF) routed about ten times longer than its pins lie
apart, at -81.1 ps; a count on the routed database found 7 nets of 91,743
over four times their half-perimeter plus 40 um after the main route, and 8
after the ECOs. Each round is now judged on the extraction after its own
routing, and one that ends worse is taken back with its wires through the
layout tool's trials (``eco_trial`` in ``tools/pnr_hooks.tcl``), which ends
the rounds.

What the ECOs left behind was the term inputs. ``lane_term_data`` goes
straight from the pin to the slots' registers, and the hold padding that its
20 ps minimum needs at the fast corner takes about 120 ps at the slow one,
out of the 220.3 ps of the hop's share. Flat at the slow corner on the
layout of 66fa95b, the worst term path (``u_spine.u_term_streamer`` to
``u_bank3/u_lane.u_slots.atoms[41]``) met the clock by 171.2 ps, and the
latest term data pin was reached 61.8% of the period after its partition's
mean late clock arrival (by the flat check of
``scripts/measure_term_budget.tcl``; a first estimate of 665 ps, 70.9%,
counted from the capture register's own clock). The term data
crosses no second partition, so the hop's split does not bind it, and it now
has 72% outside and 28% (262.5 ps) inside (the specification's Timing
budgets). The first version of this change (710d8ef) gave the term valid
72% as well; a paper review found that the streamer's arbiter forms the
valid from every lane's ready, so the valid is a hop between two partitions
and keeps 76.5% (7a4689e, design review rows 34 to 38).

Sign-off at da8dbbe, and the rebuild after the review
-----------------------------------------------------

With the constraints read again after each extraction and a hold margin
of 6 ps, the layout of da8dbbe ended at +5.0 ps in the flow's final report,
and its sign-off (8 threads) printed:

.. code-block:: text

   PASS  clocks       10 of 10 items passed
   PASS  ir, power (76.305 mW), drc, lvs, routing, mutants, gatesim, rtl, equiv
   figures: ... setup_slack_ns=0.008647 hold_slack_ns=0.007958 ...
   SIGNOFF FAIL bgu_bank (not signed off): 25 passed; failed: slack, electrical; open: goals

``slack`` and ``electrical`` failed only because ``signoff/pending`` still
listed them ("nothing fails under the pending row"). Flat at the same
layout: setup +5.7 ps slow, hold +17.8 ps slow and +7.8 ps fast in both
modes, skew 74.0 ps, insertion 605.9 ps against 595.

The review that followed moved ``lane_term_valid`` back to 76.5% (7a4689e),
and 14eb80e made every stage take its level's constraints as an input, so
the partition was built again from synthesis. The same flow then gave a
different layout, and the ECO was changed twice more on what it showed:

.. list-table::
   :header-rows: 1

   * - Commit
     - 5_route
     - ECO rounds (violations, worst slack after each round's routing)
     - 6_final
   * - 14eb80e
     - -38.3 ps
     - before 15, -12.0; 2, -11.3; 2, -8.0; round 3 (5, -3.9) taken back
     - -8.0 ps
   * - d9f38fb: hold padding only where it misses
     - -38.3 ps
     - before 15, -12.0; 4, -1.1; 2, -17.1 (13 more clock upsizes); round 3
       taken back
     - -17.2 ps
   * - db4c7e9: clock upsizes in round 1 only, neither part may lose, hold
       3 ps
     - -38.3 ps
     - before 15, -12.0; 4, -2.5; round 2 (3, -7.7) taken back
     - -2.6 ps

Between rounds the register nearest the mean clock arrival, from which the
port budgets count, changed, and the output ports' required time moved by
6.8 ps with it (clock reconvergence credit 16.0 against 10.4 ps), so every
drain and response output moved together. A sign-off of the layout of
db4c7e9 with ``--only slack,electrical,clocks`` passed ``slack`` (36 of 36)
and left one scan input over its slew limit (0.420 ns against 0.32), on a
25 um hop that the router draws as 168 um. d00db3a lets the rounds go on
while a round is not worse; the shift ECO then buffered and resized that
hop's driver in two more rounds, and the router drew the new net the same
way (169 um, 0.341 ns in the flow's extraction). It is listed in
``signoff/pending``.

Sign-off at 7bfeba9
-------------------

The partition's sign-off at 7bfeba9 (layout of d00db3a, 8 threads,
``make signoff-bgu_bank SIGNOFF_FLAGS=--record``):

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst u_lane.u_compute.ready_entry[1][1]$_DFFE_PP_/SI 0.3207 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  clocks, ir (0.81%), power (76.686 mW), drc, lvs, routing, mutants, gatesim, rtl, equiv
   figures: ... setup_slack_ns=0.007591 hold_slack_ns=0.004998 ...
   SIGNOFF OPEN bgu_bank (not signed off): 26 passed; open: electrical, goals

Flat on the same layout (``make measure-flat``): setup +6.3 ps slow, hold
+9.8 ps slow and +6.1 ps fast in both modes, skew 83.3 ps, port registers
of the four partitions within 1.7 ps, no input under its minimum budget,
the latest term data at 63.0% of the period against its 72%, and clock
insertion 615.8 ps against 595 (the one flat miss).

Not done: the scan input's slew is not closed; the spread of results
between layouts built from nearly the same inputs (+5.0 to -17.2 ps in the
flow's final report) is not explained beyond the moving reference register
and rerouted long nets; no design review was held for the flow changes
themselves, only for the two budget changes.
