Surviving mutants of the top
============================

The RTL freeze record (``runs/rtl-freeze-signoff.rst``, section Surviving
mutants) left two survivors at the top that had not been taken further: the
inverted reset of ``term_at`` in the function unit, which had not been run
in four states, and ``entering[1]`` stuck at 1 in the lane's tags, which had
no killing test. Both were looked at again on the frozen RTL (6ffb769, with
the testbench of 9122011), and both still survive. The mutant checks of
both levels were run again, one level at a time, with ``signoff run --only
lock,design,bench,mutants`` and an output folder of their own (``-j 4`` for
the partition, ``-j 8`` for the top).

.. list-table::
   :header-rows: 1

   * - Level
     - Drawn over all modules, caught
     - Control logic, caught
     - Survivors
   * - ``bgu_bank``
     - 28 of 30
     - 19 of 20
     - ``bgu_narrow.sv:28``, ``bgu_bank.sv:69``, ``bgu_lane_compute.sv:908``
   * - ``bgu``
     - 29 of 30
     - 19 of 20
     - ``bgu_lane_tags.sv:92`` in ``u_bank3``, ``bgu_function_unit.sv:236``
       in ``u_bank1``

Both levels pass the bars (26 of 30 and 14 of 20), and the counts are those
of the RTL freeze record.

Function unit reset, ``bgu_function_unit.sv:236``
-------------------------------------------------

The mutant loads all three term types into every offset of the unit's
schedule at reset. A copy of the RTL with ``term_at[offset] <= '1`` in place
of ``'0`` (in all four lanes, where sign-off mutates only ``u_bank1``) was
run through all eleven bench runs in the simulator, which runs in four
states, and through the four-state reset check (``make xcheck``). Every run
printed ``BENCH PASS`` and the reset check ``XCHECK PASS``, so the four-state
run was not added to the checks.

It survives because the leftovers leave the unit before any term can reach
it. ``hold`` is reset to 0, so the unit runs from the first cycle after the
reset and the leftovers shift out of its 22 offsets within 22 cycles, while
the clearing sweep keeps ``term_ready`` low for 128. All that they load are
datapath registers without a reset, and each term writes those before it
reads them, so in four states an unknown value is only replaced by another
value that no term reads. At the block's ports the mutant is equivalent. At
the partition's own ports a term offered within 22 cycles of the reset would
meet the leftovers, but the spine deals no term before ``mon_ready``.

Lane tags, ``bgu_lane_tags.sv:92``
----------------------------------

With ``entering[1]`` stuck at 1 the count of angles in the core goes up in
every cycle, so ``may_complete[1]`` is 1 in all but one cycle of 32. That
changes ``hold`` only while column 0, 1 or 2 of the scatter window is full:

* with the core empty, the mutant holds the next term out of the core until
  the column has a free row;
* with column 2 full and only bonds in the core, the mutant holds them;
* with only angles in the core, in the one cycle of 32, the mutant drops the
  hold that the design needs, and an angle's update is lost.

The first two cost cycles and the third changes a force. None of them came
up in a way that the ports show. With the mutant in all four lanes, ten of
the eleven runs ended in the same cycle as the design, and ``errors`` ended
4 cycles later (6,068 against 6,064), because lane 0 has column 0 full with
its core empty for 4 cycles of that run. With the mutant in lane 3 alone, as
sign-off draws it, no run changed by a cycle. A bound on a step's cycle
count can therefore not catch it, since the mutant does not change the count
in any run.

To find a run that fills the window, about 230 directed cases of 600 to 800
terms were run on the design with a probe of the scatter window: bank mixes
per atom position, a hub atom in one position, and runs of dihedrals
followed by runs of angles. The most cycles with a full column and only
angles in the core was 28 in a case, and the 20 cases tried with the mutant
all passed in the same cycle count. Each bank takes one gather and one
scatter per cycle in the same turn order, so a lane's scatters to a bank
keep pace with its gathers from it, and the columns (6, 6 and 5 rows) fill
only for a few cycles at a time. The probe and the cases were scratch work
and are not kept.

The lane's own bench (``tests/unit/lane``), which withholds scatter grants
and compares ``hold`` with the window rule in every cycle, catches the
mutant. On a copy of the lane with the mutant it fails in four states::

   ERROR cycle 1826: hold 0, expected 1 (columns hold 2 6 5 0)
   ERROR cycle 4358: hold 0, expected 1 (columns hold 4 1 5 0)

Sign-off's mutant check runs only the top's bench, so the mutant stays a
survivor there. The lane bench is now part of ``make test`` (``make
lane-bench``, about 40 s). With the narrower term bus and 14 tags merged
(commit 3392e18 and later), a copy of the RTL with the mutant fails it in
Verilator, and the unchanged RTL passes on seeds 1 to 3 in both simulators::

   ERROR cycle 3184: hold 0, expected 1 (columns hold 2 6 5 2)
   ERROR cycle 7412: hold 0, expected 1 (columns hold 4 6 1 1)
   %Error: tb_bgu_lane.sv:1025: Assertion failed in tb: lane unit bench failed

Release run
-----------

At 393f497 the mutant draw of the changed RTL caught 90% and 90% of the
partition's mutants and 86.7% and 95% of the top's. The top's survivors were
``bgu_lane_tags.sv:92`` and ``bgu_function_unit.sv:236`` (above) and three
new draws without a killing test, which stay listed misses:
``bgu_rr_arbiter.sv:42`` (``ahead[13]`` stuck at 0 in a gather arbiter,
which reorders only requests that are not on their turn bank, so the
workload's rate floor does not see it), ``bgu_narrow.sv:31`` (a constant bit
of the shift limit inverted, not judged), and ``bgu_lane_gather.sv:199``
(the reset of a staging valid ignored, which the two-state runs start from
zero and do not see).

After the stride read order (e006b7a), the sign-off runs of both levels on
the partition of a5c78f1 and the top built at 70bafc2 caught 93.3% and 90%
of the partition's mutants and 90% and 90% of the top's. The top's
survivors were ``bgu_rr_arbiter.sv:42``, ``bgu_narrow.sv:31`` and
``bgu_lane_tags.sv:92``, each listed above, and no mutant of the changed
streamer survived.

After the lane cut to 12 tags and 5 rows in scatter column 1 (bd5fe66), the
mutant draw of the changed RTL, in the sign-off runs of release 1.2's
layout, caught 90% and 95% of the partition's mutants (27 of 30, 19 of 20)
and 86.7% and 95% of the top's (26 of 30, 19 of 20), all over the bars. The
partition's survivors were ``bgu_narrow.sv:28``, ``bgu_bank.sv:69`` and
``bgu_lane_compute.sv:912`` (the freeze's survivors above, the last at its
new line), and one new draw without a killing test, which stays a listed
miss: ``bgu_compute_pkg.sv:151``, bit 5 of ``-amount`` stuck at 0 in the
function unit's energy saturation. Why no bench run catches it was not
looked into in this session. The top's survivors were ``bgu_rr_arbiter.sv:42``,
``bgu_narrow.sv:31``, ``bgu_lane_tags.sv:92``, ``bgu_lane_gather.sv:199``
and ``bgu_function_unit.sv:236``, each listed above.

In release 1.3 (the force output mended at 3cae323 and the testbench's new
functional reset pulses, sign-off runs at a92fb6e), the draws caught the
same shares, 90% and 95% of the partition's mutants and 86.7% and 95% of
the top's, with the same survivors at both levels, among them
``bgu_compute_pkg.sv:151``, still a listed miss.

Not run
-------

The four-state runs and the lane bench ran on copies of the RTL in
``build/``. The gate-level runs of sign-off's ``gatesim`` were not run for
this record.
