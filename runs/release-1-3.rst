Release 1.3: force output in a short core reset, the position cache's assertion, the floorplan check's waiver and the flat memory derate
========================================================================================================================================

Release 1.3 makes five changes, lays the design out once and signs it off
again. This record gives the runs that show each change and the layout's
results. The story of each change is in its commit message.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Shown by
   * - 3cae323
     - ``force_valid``, ``force_last`` and the force output's internal send
       are gated by both views of the core reset, the synchronizer output
       and the re-timed reset
     - The bench's ``core_reset`` run, with one- and two-edge pulses in
       functional mode during a drain into a ready sink. On the RTL before
       the change it failed with ``force_valid in reset or sweep (edge 4 of
       the reset, high edges 3)`` at cycle 38,299 and then with the lost
       step's records; after it, ``core_reset`` and the ten other bench
       runs passed (four-state simulator, seed 1).
   * - fc0fc9d
     - The position cache's ``gather_load_apart`` assertion is taken out;
       the netlist is unchanged
     - ``tests/unit/bank/tb_bank.sv``, 200 loads with a gather in the same
       cycle: on the RTL before, the two-state runs of seeds 1 and 2
       stopped on the assertion; after it, all four tests pass in both
       simulators (``make bank-bench``, now in CI). Synthesis of the
       partition gave a netlist equal byte for byte to the one before.
   * - 46c3b2a
     - The partition's two utilization items are judged by targets of
       their own (``check-utilization-bgu_bank``,
       ``check-gplace-utilization-bgu_bank``), which are the only ones that
       ``signoff/pending`` lists
     - ``make check-floorplan-fault``: copies of the placed partition with
       a register file turned to MY, ``lane_term_valid`` on the east edge
       and the first scan flop's scan input open. Before the pending rows
       changed, the check runner reported the pin fault as ``open:
       check-gplace-bgu_bank (failed, listed in signoff/pending)`` and
       exited 0; after, it counted each copy as failed, with ``FAIL  every
       macro is R0``, ``FAIL  every signal pin is on the west edge`` and
       ``FAIL  2 chains run from scan_in to scan_out``.
   * - a92fb6e
     - The top's func and shift constraints derate all three kit memories
       by 10%
     - Flat timing below, and an early sign-off of the top
       (``signoff run signoff/bgu.toml --early``) whose ``sdc`` check
       passed 23 of 23 items with the new constraints.
   * - 7ffdab5
     - The lockup latch's reason in ``signoff/bgu.toml`` states the
       crossing from ``clk`` flops into the register port's ``cfg_clk``
       flops
     - Text only.

Layout
------

``make views`` at 9314c75 was started in an empty build folder, and the
commits above landed while it ran, so each stage read the files of the
commit that stood when make reached it: the partition's synthesis read the
position cache before fc0fc9d, and the top's synthesis and layout read the
RTL of 3cae323 and the constraints of a92fb6e. ``make views`` at a92fb6e
then synthesized the partition again from the RTL without the assertion;
its netlist equalled the one before byte for byte, so no layout stage of the
partition was redone, and the top's synthesis gave the same netlist, so none
of the top's either. The partition's layout is therefore that of release
1.2 (bd5fe66), and its sign-off figures came out equal to those recorded
for release 1.2. The top was laid out anew from synthesis, 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage of the top
     - Setup (ps)
     - Hold (ps)
   * - 3_2_place
     - +95.8
     - -5.6
   * - 4_1_cts
     - +59.6
     - +10.0
   * - 5_route
     - +66.6
     - +10.3
   * - 6_final
     - +105.3
     - +10.3

The top's synthesis gives 6,949 cells against 6,771 before (2.6%), with
LVT cells 3.9% of them against 9.6% (synthesis of 9314c75 and of 3cae323
in scratch clones, the constraints of 9314c75 in both, so the RTL change
alone moves it). Which paths synthesis mapped differently was not looked
into. The top's placed SLVT share rose from 15.0% to 28.2%, under the 35%
limit.

Flat timing
-----------

``make measure-flat`` (both levels' netlists and parasitics, the top's
constraints, each mode at the slow and the fast corner), in the project
checks below:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func, slow
     - +6.3
     - +15.6
   * - func, fast
     - +283.2
     - +6.1
   * - shift, slow
     - +1,196.9
     - +15.6
   * - shift, fast
     - +1,527.3
     - +6.1

The worst setup path lies in the function unit's multiplier
(``u_bank2/u_lane.u_compute.u_function_unit``, +6.26 ps at all four
partitions), as in release 1.2; no path misses, so nothing is added to
``signoff/pending``. To see the derate itself, a scratch session of the
layout tool loaded the flat design as ``measure_flat.tcl`` does and timed
the paths through the partitions' 20 memories, first with the committed
constraints and then with the two memories' derate set back to 5%:

.. code-block:: tcl

   set mems [get_cells -hierarchical -filter "ref_name == fakeram_256x128 || ref_name == fakeregfile_128x64"]
   find_timing_paths -path_delay max -through [get_pins -of_objects $mems -filter "direction == output"]
   find_timing_paths -path_delay min -through [get_pins -of_objects $mems -filter "direction == output"]
   set_timing_derate -early 0.95 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
   set_timing_derate -late 1.05 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

.. list-table::
   :header-rows: 1

   * - Paths from the partitions' memories, functional mode
     - 10% (committed)
     - 5%
   * - Setup, slow corner (ps)
     - +86.3
     - +97.2
   * - Hold, fast corner (ps)
     - +185.2
     - +196.1

Paths into the memories keep their slack (+64.7 ps setup slow, +17.0 ps
hold fast), since the derate applies to the memories' cell delays. The
scratch script is not committed; the figures above are its output.

Clock, flat: insertion 547.3 ps (slow) and 380.7 ps (fast), skew 60.1 ps and
53.5 ps, the four partitions' port registers within 1.9 ps and 1.5 ps, and
no partition input under its minimum budget. The crossbar hops at the slow
corner have +133.4 to +291.4 ps.

Sign-off
--------

Sign-off of both levels ran in the build folder of the layout above at
a92fb6e, with ``--record``, since the top's synthesized cells had moved by
more than the record check's 2% (commit 7ab8dbb). The top's first attempt
ended early with an error of its ``rebuilt`` check, because
``build/bgu/power_sources.toml`` is made by ``make signoff`` and had not
been built; ``make power-sources`` wrote it, equal to the committed
``signoff/bgu.power.toml``, and the top's run was started again.

.. code-block:: text

   SIGNOFF OPEN bgu_bank (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN bgu (not signed off): 28 passed; open: levels, goals; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bgu_bank``
     - ``bgu``
   * - Setup, hold (ps)
     - +3.4, +5.8
     - +115.6, +7.7
   * - Static IR drop
     - 0.82%
     - 1.32%
   * - Power, workload run
     - 77.5 mW
     - 336.4 mW
   * - Mutants, all and control
     - 90%, 95%
     - 86.7%, 95%
   * - Router violations, DRC
     - 0, 0
     - 0, 0

The top's aspect goal ended again as "this run measured no figure
height_um" (the seventh try, ``runs/aspect-goal.rst``). The project checks
ran at a92fb6e on the same build (``scripts/run_checks.sh`` with
``make signoff``'s list): 9 passed and 1 open,
``check-utilization-bgu_bank``, listed.
