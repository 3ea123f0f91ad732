Verdigris-BGU design review
===========================

The plan was reviewed against the requirements before design work began.
Each finding was shown with a failing case worked through the plan, and the
plan was then fixed. The tables give each finding, its severity, the fix or
the reason for none, and the testbench run or the layout and sign-off run
that covers it. Testbench runs are named by their ``+test`` name. A run
marked "not run yet" does not exist yet or has not been run on this design.
A figure in the last column names the run record or commit that gave it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 1
     - The spine hop was split 22% out, 48% spine and 30% in, which used the
       whole 937.5 ps and left nothing for setup uncertainty, OCV on the
       unshared clock or skew between partitions. A far-diagonal hop (lane 0
       to bank 3) that met every share missed by 60 to 210 ps.
     - Serious
     - Split 15% out, 50% spine, 15% in, with 20% in reserve and at most
       50 ps of skew between port registers (specification, Timing
       budgets).
     - Placed timing of the partition and flat timing across both levels
       (``scripts/measure_flat.tcl``), on the far-diagonal and grant paths.
       Placed with ideal clocks, the partition misses by 41.3 ps, partly on
       the scatter grant into its port register, and the top meets by
       101.9 ps (``runs/second-placement.rst``, eb8eb13). Flat timing is not
       run yet, because the partition does not route.
   * - 2
     - With the atom input ready in DRAIN and COMPUTE starting at the last
       atom, a force output held off let step N+1 scatter into the undrained
       sums of step N, which the drain then sent and cleared.
     - Serious
     - COMPUTE starts only when positions are loaded and the previous drain
       has sent ``force_last``.
     - ``back_to_back``, with the force output held off.
   * - 3
     - One in-order request register per lane behind a 4x4 round-robin
       crossbar saturates near 0.66 requests per lane per cycle, where 0.9
       terms per cycle at 3.3 atoms per term needs 0.74. A synthetic
       70-residue chain reached 0.80 terms per cycle.
     - Serious
     - Each lane offers, from a window of pending gathers and scatters, the
       oldest one whose bank is its turn bank, (lane + cycle) mod 4. A
       queueing model of the crossbar gave 0.88 requests per lane per cycle.
       Since a659fba the spine's arbiters also rank a turn-bank request
       above the others.
     - ``workload``, its ``terms_per_cycle`` figure: 0.785 at four columns
       (``runs/first_synthesis.rst``, 844449a), a miss that stays open
       (specification, Throughput).
   * - 4
     - Vector multiplies per term (about 6 for a bond, 21 for an angle and
       39 for a dihedral) average 27 on the protein-like mix. Six
       multipliers per lane, 24 in all, capped the rate at 0.88 before any
       scalar work, and three at 0.44 against 0.75.
     - Serious
     - A multiplier column is three 16x16 multipliers, so 6 columns give 18
       multipliers per lane. The arithmetic as built needs 19 columns for a
       dihedral (specification, Throughput).
     - First synthesis (``runs/first_synthesis.rst``): 97,479 cells at four
       columns against 24,000 (03099fc), 64,694 on the rebuilt compute core
       (844449a). ``MUL_COLUMNS`` is 4. ``workload`` at four columns gives
       0.785, as in row 3.
   * - 5
     - With coordinates as fractions of the box, one 1.09 Å bond in a
       64 x 64 x 96 Å box gave fractional lengths that differ by a factor of
       1.5 between x and z, so no single ``r0`` fits.
     - Serious
     - Coordinates are fixed-point lengths, the box lengths are per-axis
       registers, and the lane applies the nearest-image correction before
       narrowing.
     - ``box``, with bonds across the boundary of a non-cubic box.
   * - 6
     - The register port is 32 bits and the parameter SRAM has no write
       mask, so a term read between the two halves of a parameter write saw
       a new low word with an old high word.
     - Serious
     - A write to ``PARAM_LO`` only loads a staging register, and the write
       to ``PARAM_HI`` writes the whole entry in one cycle.
     - ``param_rewrite``, which rewrites an entry while terms use it.
   * - 7
     - A core reset just after the core raised its acknowledge cleared the
       read data, so the port acknowledged a read with zero. A register-port
       reset just after a request left it to chance whether the write took
       place.
     - Serious
     - An access is open once captured. A core reset completes it after the
       sweep and acknowledges it then. A register-port reset lets it
       complete once and discards its acknowledge.
     - ``core_reset`` and ``cfg_reset``, each reset alone in mid-traffic,
       with an access in the first cycle after it ends. See also row 21.
   * - 8
     - The ``cfg_clk`` flops had to join a ``clk`` scan chain. With the
       ``clk`` tree near 595 ps and the ``cfg_clk`` tree near 100 ps, shift
       hold failed by about 470 ps, or went unchecked with the clocks
       asynchronous.
     - Serious
     - A lockup latch at each change of clock domain in a chain, and both
       clocks timed together in ``shift``.
     - Sign-off timing in ``shift`` at every corner and the scan shift
       simulation of every chain of the routed netlists, both run at RTL
       freeze (``runs/rtl-freeze-signoff.rst``): the chain's crossing holds,
       and hold from ``cfg_clk`` to ``clk`` is dropped in ``shift`` only,
       since no chain runs that way.
   * - 9
     - Bank 0 filled the die corner to both edges, and the top has only M7,
       which runs vertically, for signals over a partition. The southwest
       corner ports and the clock could not reach the spine.
     - Serious
     - A top-level strip 12 um tall along the south edge holds the port
       buffers, the clock entry and the corner ports.
     - Top-level routing and the top's floorplan check of port sides and
       the south strip (``scripts/check_floorplan_bgu.tcl``). The top
       routed at its first placement, on an earlier 359.9 x 322.4 um die,
       with one spacing fault between the term store memories
       (``runs/top-first-placement.rst``, 0169feb), which now stand 0.2 um
       apart (a0a59a3). On the die of RTL freeze the top routes with no
       violation and the floorplan check passes
       (``runs/rtl-freeze-signoff.rst``).
   * - 10
     - About 1,700 wires cross the spine between the south crossbar pins and
       the arbiters. A 45 um spine beside a 16.72 um macro column kept about
       1,700 usable vertical tracks.
     - Serious
     - The spine is 70 um wide and the three spine macros stand at the
       south end, away from the crossbar. The partitions were planned at
       about 76 x 150 um and now follow their synthesized area, 117.5 x
       202.5 um at eb8eb13 (specification, Sizes).
     - The top's global-route congestion report. At the first placement
       41 gcell edges were 43 tracks over the derated capacity, all with
       free tracks (``runs/top-first-placement.rst``, 0169feb). On the die
       of RTL freeze 0.2% of the top is over capacity at its tightest spot,
       and it routes with no violation (``runs/rtl-freeze-signoff.rst``).
   * - 11
     - Ready outputs were cleared on the same edge as the core state, so a
       transfer offered on the first edge of a reset was taken and lost.
     - Minor
     - Each ready output and ``cfg_ack`` is forced low by the synchronized
       reset.
     - ``core_reset`` and ``cfg_reset``.
   * - 12
     - A smallest-latency register that reset to zero would always read
       zero.
     - Minor
     - It resets to all ones (255).
     - ``latency`` and ``core_reset``.
   * - 13
     - An atom count changed during the drain could skip the last record, so
       ``force_last`` was never sent. The count of 1,024 also needs 11 bits.
     - Minor
     - The count (1 to 1,024, 11 bits) is copied from its register when
       COMPUTE starts.
     - ``box``, whose second step's count and box lengths are written
       during the first step's COMPUTE.
   * - 14
     - Adding the whole insertion delay of the clock tree (about 495 ps) to
       the force output path left the stream port budgets short.
     - Not taken
     - Port budgets count from the mean clock arrival at the port
       registers, so the insertion delay does not reduce them. The port
       registers must stay near that mean.
     - Sign-off clock check of port registers against the mean arrival. Not
       run yet.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 15
     - The atom input stayed ready after the last atom, so a source running
       ahead overwrote the positions of the frame still being computed with
       those of the next.
     - Serious
     - ``atom_ready`` is 0 from the last atom until the COMPUTE that uses
       those positions has ended (interface, Step phases).
     - ``back_to_back``. The testbench's atom source checks the rule in
       every run.
   * - 16
     - A core reset between the two words of a parameter write corrupted the
       entry, because the staging register was cleared while the access was
       completed after the sweep.
     - Serious
     - The staging register has no reset.
     - ``core_reset``, with a core reset after the first word and at each
       point of the second word's access.
   * - 17
     - The top's IR analysis carried no current for the four partitions, so
       the top's share of the drop was understated.
     - Serious
     - The top's analysis loads each partition instance with the power of
       the partition's own run.
     - The top's sign-off ``ir`` check, run at RTL freeze with each
       partition instance drawing its own run's 75.1 mW: 5.36% on VDD
       against 2%, worst inside the partitions (``runs/rtl-freeze-signoff.rst``,
       listed in ``signoff/pending``).
   * - 18
     - Box lengths written during a step took effect at once, while the atom
       count waited for the next step, so one step mixed two boxes.
     - Serious
     - The box lengths are copied with the atom count when COMPUTE starts.
     - ``box``, as in row 13.
   * - 19
     - In scan capture a path crossing between ``clk`` and ``cfg_clk`` could
       race when both clocks pulse together, and no mode timed it.
     - Serious
     - Only one clock domain is pulsed in each capture cycle, as a pattern
       constraint for test integration (integration notes, Scan).
     - The integration notes and the scan pattern constraint. No sign-off
       mode times capture.
   * - 20
     - An acknowledge already in the synchronizer when a core reset arrived
       reached ``cfg_ack`` during the reset, which broke the stated
       core-reset guarantee.
     - Serious
     - Such an access may be acknowledged during the reset or the sweep with
       its register effect lost, and software writes the core registers
       again after a core reset (interface, Resets).
     - ``core_reset``, which sweeps the reset across that window.

Found in testing
----------------

These faults were found by tests, not by a review. Row 21 is kept here
because it broke the rule that rows 7 and 20 set for a register access
across a core reset, and row 47 because it reopened the margin that row 39
lists.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 21
     - A register access open across a core reset was completed twice when
       the reset landed while the acknowledge crossed back, 8 to 10 cycles
       after the request. The core port cleared its acknowledge level, the
       register port took the same request again, and the second
       acknowledge answered the next access with stale data.
     - Serious
     - The request synchronizer and the acknowledge level stay out of the
       core reset, and only the access state machine is reset (a7a30e7).
       An acknowledge raised before the reset is held until the request
       falls, and an access cut short before its acknowledge still runs
       once after the sweep.
     - ``core_reset`` at both levels, which failed in the CI run at 82ec5d0
       (``runs/ci_first_run.rst``) and passes since a7a30e7 (eb8eb13). The
       spine bench's core reset test sweeps every request-to-reset offset
       from 0 to 63 cycles and fails at offset 8 without the fix.
   * - 47
     - The top built after the stride read order put
       ``u_bank3/lane_rsp_data[39]`` and ``[80]`` 3.4 and 0.5 ps under their
       100 ps minimum budget at the fast corner, while flat hold passed. The
       top's hold repair sees only the partition view's hold arcs, so no
       step of the top's flow held its paths to the partition's minimum
       input delays.
     - Moderate
     - The top's ECO buffers every budgeted partition input that arrives
       less than 5 ps past its budget, measured from the partition's mean
       register clock arrival (2425cb8, ``runs/budget-eco.rst``).
     - ``measure-flat``, which failed on that top with 2 inputs under
       their budget and passes with none after the ECO.

Later changes
-------------

The changes after the second review were reviewed together, on the
requirements and the specification only: the shared function unit of the
compute core (0a6be4c), the hold from the scatter window in place of
reserved entries (19578a8), the arbiters' turn priority (a659fba), the
partition outline that follows the synthesized area (156b3ba), and after the
RTL freeze the lane's 14 tags (eea42e3), the 90-bit term bus (2657dce), the
``MUL_COLUMNS`` check (e306e28), the two gather offer changes (ff7c61a,
4a3bb69) and the partition's minimum input delays. The turn priority, the
shared function unit, the outline arithmetic, the narrower term bus, the
out-of-turn gathers on the next turn bank and the tag count's freedom from
deadlock were each worked through a case and held. The refinement of the
partition's port budgets after placement was reviewed on its own, on the
requirements, the specification's budgets and the partition's constraints,
with the flat hop, the far-diagonal hop, the grant's round trip, the spine's
share and both orientations worked through; rows 31 to 33 are its findings,
and the lane's own grant loop (76 ps to spare flat at 24%), the orientations and hold held. The two budget
changes that closed the partition's setup (the step inputs' 12 ps minimum
and 72% outside for the term inputs) were reviewed on paper in the same way,
on the RTL, the constraints of both modes, the sign-off settings, the flat
check's budgets and the documents; rows 34 to 38 are its findings, and the
step minimum's two-thirds margin, the order of the settings' entries and the
hop analysis without the term pins held. The clock plan as built after the
partition's memory column (39b0254) was reviewed on paper against the
requirements, the plan, the flow's scripts and settings, the constraints and
the layouts and flat reports before and after it; rows 39 to 41 are its
findings, and the insertion delay, the skew across both levels and between
port registers, the mirrored copies, hold at the fast corner into and out of
the memories, setup into the memories, the column's choice of feed, the
routed-database ECO's clock upsizing and the shift mode held. The term
streamer's stride read order (e006b7a) was reviewed on the requirements, the
specification, the interface and a description of the change, with buffers
of 0, 1, 15, 16, 17, 185, 255 and 256 terms, steps over several buffers,
back-to-back steps, drops, the table-access stall, parameter rewrites,
buffer release, the end of COMPUTE and the gather path worked through;
rows 42 to 46 are its findings, and the release of full and end-of-step
buffers, COMPUTE's end, the counters, the error flags, the sums and the
gather latency held. The lane cut to 12 tags and 5 rows in scatter column 1
(bd5fe66) changes two sizes and no unit, pipeline or interface, so it was
given no review of its own. It rests on runs: the ``workload`` run on seeds
1 to 3 (0.8722 terms per cycle), the lane's unit bench in both simulators,
sign-off's bench, and the assertion ``insert_into_free_entry`` in every run
(``runs/partition-density.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 22
     - Read as a hold decided from the column's state before the edge, a
       column of the scatter window with one free row takes dihedral A's
       update at cycle t, and dihedral B's update at t + 1 then finds it
       full, because the hold decided at t acts only at t + 2.
     - Serious
     - No change to the RTL: the window already decides the hold from each
       column's state after the edge (entries in use, plus the writes, less
       the entry leaving), and a completion is taken only without hold. The
       specification's Compute core section now states the rule exactly.
     - The assertion ``insert_into_free_entry`` in every testbench run at
       both levels, including ``workload`` and ``collide``, which pass
       (``make bench-run`` at 3392e18).
   * - 23
     - A gather offered in the term's arrival cycle (4a3bb69) runs from the
       ``lane_term_data`` pins through the bank compare, the slot priority
       and the request port's load, in the 140.6 ps that the crossbar share
       leaves inside the partition.
     - Moderate
     - Judged on the placed and routed partition: the path is timed by the
       partition's sign-off with its 85% input delay.
     - The partition's placed timing and sign-off slack (``runs/`` record
       of the closure build).
   * - 24
     - The minimum input delays keep two thirds of arrivals that might not
       hold the skew between the spine's registers and a partition's, so a
       spine register clocked 40 ps early would bring ``lane_term_data``
       under its 50 ps.
     - Moderate
     - The arrivals were measured flat on the routed freeze build with both
       trees in place, so they include that skew. ``make measure-flat``
       measures them on every build and fails when one falls below its
       minimum.
     - ``measure-flat`` (``scripts/measure_port_hold.tcl``), seen to fail
       with a budget raised to 85 ps.
   * - 25
     - In ``shift`` the only partition input that the scan path times is
       ``scan_in``, whose minimum of 50 ps rested on a functional arrival.
     - Minor
     - ``scan_in`` keeps a minimum of 0 in ``shift``.
     - The partition's ``shift`` hold in sign-off.
   * - 26
     - ``MUL_COLUMNS`` of 3 still elaborates, though three columns give 0.500
       terms per cycle against the requirements' 0.75 at three.
     - Minor
     - 3 is kept as a smaller configuration for experiments and stated as
       missing its rate target (specification, Compute core). The product
       setting is 4.
     - The compute unit bench at 3 and 4 columns.
   * - 27
     - The tag cut to 14 was measured at 0.786 terms per cycle, before the
       gather changes raised the rate, so 14 tags might sit below the knee.
     - Minor
     - Measured again after the merge: 14 tags with both gather changes
       give 0.8200, the same as 16 tags with them (``runs/term-rate.rst``).
     - ``workload`` at 3392e18.
   * - 28
     - The specification still gave the pin edge, track counts and spine
       strip of the outline before the freeze (202.5 um, 427.1 um).
     - Minor
     - The figures are recomputed for 212.49 um and 447.12 um.
     - Specification, Partition pins.
   * - 29
     - The specification said the multiplier columns are not the limit,
       while a run of dihedrals on four columns allows a lane 4/19 terms per
       cycle and caps the block near 0.84.
     - Minor
     - The throughput discussion now counts the four-column cap among the
       causes of the miss.
     - Specification, Measured rate.
   * - 30
     - Row 24's risk occurred: once the spine's trunk was aimed at the middle
       of the partition's tree (a0affdd), 85 term and step inputs arrived
       31.9 to 49.6 ps after the partition's reference at the fast corner,
       under their 50 ps minimum (``runs/closure-build.rst``).
     - Moderate
     - The term and step minimum is 20 ps, two thirds of the earliest
       arrival at release 1.0, in both modes (4c4a4e6; specification,
       Minimum delays).
     - ``measure-flat``, not yet run at 20 ps (listed in
       ``signoff/pending``).
   * - 31
     - At 15% each partition side could not meet its own check, because
       that check charges the setup uncertainty (30 ps) and 5% OCV on both
       its clock branches to the port path, items that the plan kept in the
       reserve. With the port registers beside the pins, the drain and
       scatter outputs took 112 to 135 ps from clock pin to port and missed
       by up to 74 ps after the clock tree (``runs/port-budgets.rst``).
     - Serious
     - Each side now keeps its 15% with the uncertainty, its half of the
       OCV and 22 ps for its port registers' distance from their mean:
       23.5% (220.3 ps), external delays at 76.5% (specification, Timing
       budgets).
     - Partition sign-off's ``sdc`` and ``slack`` checks, ``measure-flat``.
   * - 32
     - A first refinement to 24% per side let both partitions and the spine
       use 803.75 ps of a flat hop that allows 802.5 ps (937.5 - 30 - 55 -
       50), so the far-diagonal request and a grant that lane 3's request
       sets for lane 0 would miss flat by 1.25 ps, since neither partition's
       own check charges the skew between partitions.
     - Serious
     - 23.5% per side, which leaves 8.1 ps flat on those hops.
     - ``measure-flat``.
   * - 33
     - The term and step minimum of 20 ps stood in the sign-off settings as
       2.13% of the period, 19.97 ps, below the constraints' 20 ps, which
       the settings' rule (the constraint's minimum at most the first
       value) does not allow.
     - Minor
     - 2.14% (20.06 ps) in every entry that carries the 20 ps minimum.
     - Partition sign-off's ``sdc`` check.
   * - 34
     - The first 72% share named ``lane_term_valid`` with the term data, but
       the streamer's arbiter forms the valid from every lane's
       ``term_ready`` register, so the valid is a path between two
       partitions. At 23.5% on the ready side and 28% on the valid side,
       the hop would use 836.6 ps of the 802.5 ps that a flat check allows.
     - Serious
     - Only ``lane_term_data`` takes 72%; the valid keeps 76.5% (7a4689e;
       specification, Timing budgets).
     - Partition sign-off's ``sdc`` and ``slack`` checks, ``measure-flat``.
   * - 35
     - The 72% share was set from one path of one layout, 665 ps after the
       capture register's own clock, which left the spine 10 ps, and no
       check measured the spine's side of the term data against it.
     - Moderate
     - ``measure-flat`` now measures the latest arrival at every term data
       pin of every instance against its partition's mean late clock
       arrival and fails above 72%: 61.8% on the layout of 66fa95b
       (``runs/flow-checks-bad-inputs.rst``).
     - ``measure-flat``.
   * - 36
     - The term inputs keep a 20 ps minimum, 83% of their earliest arrival
       of 24.2 ps, against the two-thirds rule, and the table did not give
       that arrival.
     - Minor
     - The exception, its reason and the 24.2 ps arrival are stated
       (specification, Minimum delays).
     - ``measure-flat``.
   * - 37
     - The shift entries of the sign-off settings gave their minimums as
       shares of the functional period (2.14%, 10.7%, 1.28%), but shares are
       of the mode's own 10 ns clock, so they allowed minimums of up to 214,
       1,070 and 128 ps.
     - Minor
     - 0.21%, 1.01% and 0.13% of the shift period; the functional step
       minimum is 1.29% (12.09 ps), just over the constraints' 12 ps.
     - Partition sign-off's ``sdc`` check.
   * - 38
     - The specification's account of the 72% share named the wrong layout
       and a miss that the cited record did not give.
     - Minor
     - The layout (66fa95b), the padding (119.7 ps on
       ``lane_term_data[54]``) and both misses (2.1 ps at sign-off, 10.6 ps
       in the flow's final report) are named.
     - Not a check: documents.
   * - 39
     - The top's trunk aims the spine's registers at the partition pins'
       derated arrival plus the middle of the view's clock tree delay, which
       carries no derate. The view's middle is 213.5 ps and the flat one
       229.3 ps, so the aim starts 15.8 ps early, 10.7 ps of it the 5% late
       derate. With the memories no longer late, the spine sits 10 to 15 ps
       before the partitions' port registers, and the earliest term data
       arrive about 18 ps earlier at the partitions' inputs.
     - Moderate
     - No fix in this release. The spine's delay stages come in steps of 26
       to 28 ps, and by the tree stage's own figures an aim with the derate
       (591.4 ps) still rounds to the same one stage (580.1 ps). Listed as a
       weakness; every flat check passes, the closest
       ``u_bank1/lane_term_data[59]`` at 21.7 ps against its 20 ps minimum
       (``runs/memory-clock.rst``).
     - ``measure-flat`` (inputs under their minimum budget).
   * - 40
     - The flow's README still described the memories on the feed net of
       the nearest register leaf, with that net's driver made a BUFx24.
     - Minor
     - The column, its candidate rule and the top's own scheme are
       described (a1457c0).
     - Not a check: documents.
   * - 41
     - The specification's clock tree section said that the northeast
       partition sets the insertion delay and gave 615.8 ps as a miss. Flat,
       the southwest partition is latest, because the south branch takes
       46.3 ps against the north one's 41.8 ps, and the hub's branches are
       of equal length.
     - Minor
     - The section describes the hub's equal branches and gives the figures
       of the release run.
     - ``measure-flat`` (latency of each partition).
   * - 42
     - The change's description gave the next address in a class as an
       8-bit add of 16. In a full buffer the step from address 240 wraps to
       0, which is below M, so record 0 would be dealt again and the class
       would repeat without end.
     - Serious
     - The RTL adds and compares in 9 bits (e006b7a), so the step from 240
       leaves the class. The spine bench's buffers of 256 and 497 terms
       deal every term once.
     - Spine unit bench, ``stream`` and ``steps``.
   * - 43
     - The interface defined M as 256 for a buffer closed by its 256th
       record and as the end-of-step record's address otherwise, which
       disagree when the end-of-step record is the 256th record. Read as
       256, the end-of-step record would be dealt as a term. Records above
       M are stale terms of an earlier step, so an error in M deals them
       without a flag.
     - Moderate
     - The interface defines M by the end-of-step record's address alone
       (M = 255 in that case), and the assertion ``read_below_count`` in the
       streamer stops a read at or above M. It fired when the pointer was
       let onto the end-of-step record.
     - Spine unit bench, ``stream`` (255 terms), and the assertion in
       every run.
   * - 44
     - The description said that the stride needs no new state, where a
       count for each buffer must be known before its first read.
     - Minor
     - No change. The term store already registers each buffer's last
       address and whether it ends the step, and the count is formed from
       them, so no register is added (top synthesis: 1,466 registers before
       and after).
     - Not a check: synthesis report.
   * - 45
     - The rate stays 0.028 below the 0.9 target, and a stride of 8 measured
       slightly better than 16.
     - Minor
     - The miss stays listed. The choice of 16 and the strides tried are
       recorded in ``runs/term-rate.rst``.
     - ``workload`` (0.8723).
   * - 46
     - Input whose term types repeat every 16 records turns into one run of
       each type, such as 144 dihedrals in a row, where four lanes run at
       the rate of dihedrals alone, 0.562 terms per cycle
       (``runs/term-rate-chains.rst``).
     - Minor
     - No change, since the target is set on protein-like input. The
       specification states the dependence on input order.
     - Not a check: documents.
