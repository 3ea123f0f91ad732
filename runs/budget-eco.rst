bgu: partition inputs padded to their minimum budgets
=====================================================

The partition is closed on minimum input delays (100 ps on the crossbar
inputs, 20 ps on the term inputs and 12 ps on the step inputs, counted from
the mean early clock arrival at its registers), and the project's flat
check ``measure-flat`` confirms them at every instance. The top's own hold
repair sees only the hold arcs of the partition's fast timing view, which
come from the partition's internal paths, so nothing in the top's flow held
its paths to those budgets. The margin was left to the layout: the closest
input of the release build of a5c78f1 arrived 1.7 ps past its budget
(``doc/design_review.rst``, row 39).

Before
------

The top built after the stride read order of e006b7a, with the partition
of a5c78f1 unchanged, failed the flat check at the fast corner, while flat
hold passed at +6.5 ps:

.. code-block:: text

   u_bank3/lane_rsp_data[80] arrives 99.5 ps after the reference, under its budget of 100 ps
   u_bank3/lane_rsp_data[39] arrives 96.6 ps after the reference, under its budget of 100 ps
   FIGURE flat_fast_inputs_under_minimum_budget 2
   MISS  partition inputs arrive before their minimum budget

Seven more inputs lay within 5 ps of their budget, the closest
``u_bank3/lane_rsp_data[49]`` at 1.8 ps past it.

Fix
---

``flow/scripts/partition_reference.tcl`` reads the partition's final
database at the fast corner, one corner in the session as for the views,
and writes the mean early clock arrival of its 17,255 registers behind its
clock pin, 128.7 ps, into ``build/bgu_bank/views/bgu_bank.reference.tcl``.
The top's ``5_eco`` stage (``flow/scripts/eco_budgets.tcl``) runs the
routed-database ECO as before and then, in up to three rounds, measures
every budgeted input of each partition against the arrival at that
partition's clock pin plus the reference, puts a ``BUFx2_ASAP7_75t_R`` in
front of each one that arrives less than 5 ps past its budget, and routes
only the new nets (commit 2425cb8). The budgets are the settings'
``partition_input_budgets``, the same groups as the partition's constraints
and the flat check.

After
-----

The first round found five inputs short and the second none:

.. code-block:: text

   eco: budget round 1, 5 partition inputs less than 5 ps past their minimum budget
   eco:   u_bank3/lane_rsp_data[38] 0.4 ps short
   eco:   u_bank3/lane_rsp_data[39] 6.5 ps short
   eco:   u_bank3/lane_rsp_data[49] 1.4 ps short
   eco:   u_bank3/lane_rsp_data[54] 0.9 ps short
   eco:   u_bank3/lane_rsp_data[80] 3.4 ps short
   eco: 5_eco_budget1, 5 instances new, changed or moved, 10 nets to route again
   eco: budget round 2, 0 partition inputs less than 5 ps past their minimum budget

The flow's setup and hold figures did not move (+99.5 ps and +10.6 ps in
the final report). The flat check then passed:

.. list-table::
   :header-rows: 1

   * - Flat, functional mode, fast corner
     - Before
     - After
   * - Inputs under their minimum budget
     - 2
     - 0
   * - Closest input past its budget
     - -3.4 ps (``u_bank3/lane_rsp_data[39]``)
     - +2.9 ps (``u_bank1/bank_load_data[70]``, 12 ps budget)
   * - Hold
     - +6.5 ps
     - +6.5 ps

The ECO's measure read about 2 ps later than the flat one (``[39]``: 6.5 ps
short against 8.4 ps by the flat figures), because it takes the arrival at
the partition pin against a reference written for the partition alone,
where the flat check takes the arrival at the first load inside against the
flat clock. The closest input after the ECO, ``bank_load_data[70]``, was
more than 5 ps past its budget by the ECO's measure and is 2.9 ps past it
flat. The margin of 5 ps therefore leaves about 3 ps in the flat analysis.

Not done
--------

The ECO does not look at the partition's outputs or at the shift mode, whose
budgets the flat check does not hold either. Its run in the release build is
in ``runs/runs.csv``.
