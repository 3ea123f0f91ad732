First synthesis and the multiplier columns
==========================================

This run synthesized both levels at full size for the first time, at commit
03099fc, which is the first with the lane's compute core. The partition was
synthesized once for each value of ``MUL_COLUMNS`` that the requirements
accept, and the sustained workload was run on the RTL with each value, so
that the choice rests on both the cell count and the term rate. Synthesis
used the slow corner with LVT, RVT and SLVT cells and 2 threads. The cell
counts are sign-off's (buffers, ties and macros aside), and the size check
of ``signoff/bgu_bank.toml`` gave the same 97,479 for four columns. The
synthesis notes behind the slack figures are kept in
``tools/logs/first_synthesis.txt``.

Results
-------

.. list-table::
   :header-rows: 1

   * - ``MUL_COLUMNS``
     - Logic cells
     - Registers
     - Cell area (um2)
     - Worst setup slack, synthesis estimate (ps)
     - Terms per cycle
   * - 3
     - 93,078
     - 26,955
     - 15,021
     - -332
     - 0.450
   * - 4
     - 97,479
     - 26,655
     - 15,484
     - -221
     - 0.700
   * - 5
     - 99,288
     - 26,934
     - 15,715
     - -286
     - 0.692
   * - 6
     - 102,488
     - 27,389
     - 16,160
     - -280
     - 0.702

The spine (``bgu`` with the partitions as black boxes) came to 7,186 logic
cells, 1,574 registers and 1,042 um2, and met the clock by 3 ps on the
synthesis estimate.

At four columns the partition's registers fall into these units:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
   * - Compute core (``u_lane.u_compute``)
     - 14,441
   * - of which the function unit
     - 6,638
   * - of which the operand store of the core
     - 2,304
   * - of which the vector unit
     - 1,409
   * - Scatter window (``u_lane.u_scatter``)
     - 6,717
   * - Operand store of the lane (``u_lane.u_operands``)
     - 3,072
   * - Term slots, tags, gather and monitors
     - 1,514
   * - Accumulator, position cache and drain
     - 904

Choice
------

``MUL_COLUMNS`` is set to 4. A column adds about 3,100 cells, 3% of the
partition, so no value brings the partition near the 24,000-cell estimate:
even three columns leave it at 3.9 times the estimate. Three columns would
be nearest, but they cut the term rate from 0.70 to 0.45 terms per cycle.
Four columns keep the rate of six (0.700 against 0.702) with 5,000 fewer
cells, and five and six gain nothing, because the rate is set elsewhere than
in the multipliers.

The make variable now defaults to 4. The RTL of ``bgu_bank`` and
``bgu_lane`` still defaults to 6, and the top instantiates the partitions
with their default. Until that default is 4, the testbench and sign-off's
RTL checks describe a six-column partition while the flow builds a
four-column one.

Misses
------

* Size. The locked limit plans 48,000 cells for the partition, so sign-off
  allows 72,000 synthesized logic cells. At 97,479 the partition is 35% over
  that bound, and at 3.9 to 4.3 times the planned 24,000 the floorplan's
  outline no longer holds. The scatter window and the two operand stores
  alone hold 12,093 registers. This is listed in ``signoff/pending``.
* Timing. Every partition build misses the clock on the synthesis estimate,
  by 221 to 332 ps, on paths inside the function unit and the vector unit.
* Rate. No column count reaches the 0.9 terms per cycle of the locked goal.

Rerun with the rebuilt compute core
-----------------------------------

Commit 0a6be4c rebuilt the compute core around one shared function unit,
and 16eca7c set the RTL default to four columns in ``bgu_bank`` and
``bgu_lane``. The core now builds three columns for a value of 3 and four
for any value from 4 up, so five and six give the netlist of four. The same
synthesis and workload runs at commit 844449a gave:

.. list-table::
   :header-rows: 1

   * - ``MUL_COLUMNS``
     - Logic cells
     - Registers
     - Cell area (um2)
     - Worst setup slack, synthesis estimate (ps)
     - Terms per cycle
   * - 3
     - 60,344
     - 16,090
     - 9,652
     - -222
     - 0.500
   * - 4
     - 64,694
     - 16,217
     - 10,166
     - -203
     - 0.785

Four columns stay the choice, and the RTL and the make variable now agree.
At 64,694 cells the partition passes sign-off's size check (at most
72,000), so that open item was removed, though it is still 2.7 times the
24,000-cell estimate. The clock is still missed on the synthesis estimate,
now on the accumulator's path from a register file's read data to its write
data, and the rate is still short of 0.9.

What was not run
----------------

The term rates come from one seed of the workload in the four-state
simulator at each column count, on a copy of the RTL with the default
changed, in both runs. That simulator also stopped with assertion failures at time 0 in
the lane and the bank, before reset, so its exit code was a failure although
the workload printed its pass line and 0 errors. The two-state bench of
sign-off was not run at these counts. No layout was made from these
netlists.
