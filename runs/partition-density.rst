bgu_bank: storage cut and denser outlines, a fourth attempt at the area
=======================================================================

The partition's outline misses its locked area (34,491 against 26,438
um\ :sup:`2` at 42% utilization, ``runs/partition-region.rst``). These runs,
on 2026-12-23, tried the two changes that the earlier records left untried:
the lane sizes that the stride read order no longer needs (specification,
section Measured rate), and the 46% build whose lane straps were narrowed to
0.12 um, which had routed clean at e607230 with its drop unmeasured. Each
ran in a scratch worktree of 90e49f5 with its own build folder. Nothing of
them is committed: the partition stays at 42% with 14 tags.

Changes tried
-------------

RTL: ``TAGS`` 12 instead of 14 and 5 rows instead of 6 in scatter column 1
(``bgu_lane.sv``). The testbench's ``workload`` run gives 0.8722 terms per
cycle on seeds 1 to 3 (5,561 terms in 6,376 cycles), against 0.8723 (6,375
cycles) on the RTL of 90e49f5, and the lane's unit bench passes in both
simulators at 0.229 to 0.234 terms per cycle (0.230 to 0.237 before).
Synthesis gives 63,712 cells, 17,024 flops and 10,395.8 um\ :sup:`2`
against 65,935, 17,250 and 10,692.6 of the release build.

Flow: ``target_utilization`` 0.44 or 0.46, ``place_density`` 0.50 to 0.54,
the M5 lane straps 0.12 um wide instead of 0.216 um, and
``detailed_route_iterations`` 128 instead of 64. Every other setting is the
committed flow's.

Results
-------

Global route is the first one of the routing stage (adjustment 25%); the
router's rounds are those of that stage, which stops when the count no
longer falls. Setup is the flow's own figure on the extraction of each
stage.

.. list-table::
   :header-rows: 1

   * - Build
     - Outline (um)
     - Global route over the adjusted capacity
     - Router violations left
     - Setup after routing, after the ECO, final (ps)
   * - Release 1.1 (ff17e8a): 42%, density 0.50, 0.216 um straps, 14 tags,
       8 threads
     - 143.856 x 239.76 (34,491 um\ :sup:`2`)
     - 52,235 gcell edges by 58,524 tracks, 35.7% of the die, tightest 124%
     - 0 after 10 rounds
     - -30.9, +2.4, +1.7
   * - B: 46%, density 0.54, 0.12 um straps, 12 tags, 8 threads
     - 135.648 x 227.61 (30,875 um\ :sup:`2`)
     - 71,747 edges by 92,300 tracks, 48.5%, tightest 136%
     - 287 after 24 rounds; 1,763 after the ECO stages
     - -9.2, -10.1, -60.3
   * - 44%, density 0.52, 0.12 um straps, 12 tags, 8 threads
     - 138.672 x 232.20 (32,200 um\ :sup:`2`)
     - 61,389 edges by 71,792 tracks, 41.8%, tightest 131%
     - 52 after 23 rounds; 39 after the ECO stages
     - -24.0, +2.7, -56.4
   * - 46%, density 0.50, 0.12 um straps, 12 tags, 6 and 8 threads
     - 135.648 x 227.61 (30,875 um\ :sup:`2`)
     - 67,666 edges by 80,471 tracks, 50.6%, tightest 139%
     - 0 after 18 rounds
     - -23.5, -11.2, -70.9

Sign-off's IR check (``--only ir``, its own output folder) on build B gave
0.81% on both nets, the same as the release's 0.216 um straps at 42%:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 933 s
   VDD: Worstcase IR drop: 5.70e-03 V  Percentage drop  : 0.81 %
   VSS: Worstcase IR drop: 5.67e-03 V  Percentage drop  : 0.81 %

Findings
--------

* The narrow lane straps cost no drop: the worst drop of the partition is
  not under the lane straps.
* Routing at 44 to 46% is at its edge, and the placement density decides
  it. With density 0.50 the 46% build routed clean in 18 rounds; with 0.54
  at 46%, and 0.52 at 44%, the router stopped with 287 and 52 violations
  left, in the lane band at x = 55 to 70 um (end-of-line keep-outs and
  shorts on M2 and M4, as at 46% before). The density-0.50 build was run
  at 6 threads and then again at the flow's 8: the two routed databases are
  bit-identical (``5_route.odb``, sha256 79715272...), and so is every
  later stage's figure.
* Timing is the new limit. At 46% the worst paths before the ECO are the
  scatter port's (``lane_sct_grant`` to ``port_data``, -11.2 ps, and
  ``port_data`` to ``lane_sct_data``), which the ECO took from -20.1 to
  +2.4 ps at 42%. After routing, the denser builds had 30 to 45
  slew and capacitance violations against 15 at 42%. In all three, the
  routed-database ECO's first round routed its nets longer than it foresaw
  (setup -24.2 to -29.8 ps on its new extraction) and was taken back, so the
  slew violations stayed. The shift-mode ECO then repaired them with up to
  131 buffers, judged only in shift, and the final setup in ``func`` fell to
  -56.4 to -70.9 ps. Each final worst path runs from an accumulator
  ``addend_q`` register through the shift ECO's ``load_slew`` buffers to a
  register file's ``wdata_in``, with one of those buffers driving 35 to 42
  fF (a BUFx3 at about 150 ps slew in the 44% and the 6-thread build, a
  BUFx5 at 97 ps in build B). The 6-thread build's path:

  .. code-block:: text

     Startpoint: u_accumulator.addend_q[14]$_DFF_P_
     Endpoint: u_accumulator.u_pair1_low.u_macro
          1   35.17  147.90   56.42  576.78 v load_slew101504/Y (BUFx3_ASAP7_75t_R)
          3    3.63   35.02  168.19  744.97 v load_slew101488/Y (BUFx2_ASAP7_75t_R)
                                   -70.91   slack (VIOLATED)

* The shift ECO's score does not time ``func`` (``flow/scripts/eco_shift.tcl``
  judges its rounds on the shift constraints only). At 42% the functional
  ECO leaves no slew violation, so the shift ECO buffers only its own hold
  and scan paths and the release's final setup stayed at +1.7 ps; on a
  layout that leaves slew violations to it, it can break ``func`` setup
  unseen until the final report. This is a weakness of the committed flow,
  listed in the README.

Decision
--------

The 46% build at density 0.50 routes clean at 8 threads with the drop
met, but no build met timing, so the
partition stays at 42% with 14 tags and 6 rows in scatter column 1, and the
area goals stay open with the figures of release 1.1. The storage cut was
not merged on its own: at 42% it would reopen the closed partition for 226
flops (1.3%) without closing the goal. At 46% the open work is now the
timing ECO: a first round that does not lengthen its routes, and a shift
ECO that times ``func``. Taking the partition to 46% would bring it from
34,491 to 30,875 um\ :sup:`2` (17% over the locked area instead of 30%).

Not run
-------

Sign-off beyond the IR check, the top on any of these partitions, and a
shift ECO that times ``func``: reading the functional constraints inside the
shift session would leave the top's functional hold exceptions (from the
reset pins, between the clocks) in force for its shift hold repair, so it
was not done in the time left. The fifth attempt below did both.

Fifth attempt: the ECOs (adopted)
---------------------------------

On 2026-12-23 (eighth session) the two ECO faults above were mended on the
routed 46% database of the density-0.50 build (``5_route.odb``, sha256
79715272...), each change tried on that database in a scratch build folder
of the same settings, then committed (75b74c1, 1dbec39, bd5fe66).

Functional ECO. The layout tool's own routed-database repair
(``eco_tool_repair`` in ``tools/pnr_hooks.tcl``, called by
``flow/scripts/eco.tcl``) repairs on the extraction, routes only what it
changed, extracts again and undoes a round that ends worse, and at the end
of a narrow miss routes late nets that went round anew. Its log on the 46%
database, at 6 and at 8 threads alike:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack -11.241, total -78.384, hold slack 6.053, pins at or over limits 35.
   [INFO RCX-0911] Round 1 kept: setup slack -7.814, total -74.590, hold slack 6.055, pins at or over limits 0.
   [INFO RCX-0911] Round 2 kept: setup slack -5.785, total -48.845, hold slack 6.056, pins at or over limits 0.
   [INFO RCX-0912] Round 3 undone: what it won weighs less than what it lost in total slack, hold or limits ...
   [INFO RCX-0972] New ways for late nets that went round (1): setup slack 1.535, total 0.000, hold slack 6.056, pins at or over limits 0.
   5_eco: worst slack 1.5 ps, total negative slack 0.0 ps, worst hold slack 6.1 ps

The router left 0 violations after each of its rounds and the antenna check
found none. Upsizing the clock leaves ahead of this repair, as the flow's
own rounds did, took setup from -11.2 to -27.0 ps (hold -5.9 ps), and the
repair after it ended at -16.6 ps. The leaves' worst slew at the typical
corner, where sign-off judges it against 60 ps, was 44.2 ps without the
upsizing (a probe over all 17,033 register clock pins), so the tool path
leaves the leaves as they are; sign-off's ``clocks`` check passes.

Shift ECO. Three changes in ``flow/scripts/eco_shift.tcl`` and
``eco_lib.tcl``:

* Each round is also timed in function by a second session of the layout
  tool on the round's database (``eco_judge.tcl``). On the earlier 5_eco
  database (-11.2 ps, 31 slew violations) the old shift repair's round 1
  read -92.4 ps in function and was taken back, where before it had been
  kept and the final setup had fallen to -70.9 ps. On the repaired database
  the same round read -94.3 ps and was taken back.
* The cause: with the test controls free, ``repair_design`` also buffered
  functional nets, among them the accumulator operand ``addend_q[14]``'s
  (``load_slew101488``, a BUFx2 at 218 ps slew). It now repairs the nets of
  the ``scan_en`` and ``test_mode`` trees alone (882 nets, traced through
  buffers and inverters) with every other net held. A probe on the repaired
  database: 31 nets buffered before, 7 of them outside the trees; with the hold,
  24, all in the trees, and no slew violation left.
* Slew and load are counted with the test controls free. With them held the
  score saw 0 violations where 190 pins of the trees were over the limit,
  and a first build ended with ``load_slew101486/A`` at 333.6 ps against
  320 in sign-off's ``electrical`` check (both modes, slow corner). Counted
  free, the stage ran a second round, which repaired it:

.. code-block:: text

   eco: 5_eco_shift before the rounds: 190 slew and capacitance violations, worst slack 1.5 ps
   eco: 5_eco_shift_round1 judged in bgu_bank.func.sdc: setup 2.9 ps, hold 6.0 ps
   eco: 5_eco_shift round 1 touched 45 instances: 1 slew and capacitance violations, worst slack 2.9 ps
   eco: 5_eco_shift round 2 touched 2 instances: 0 slew and capacitance violations, worst slack 2.9 ps
   6_final: worst slack 2.8 ps, total negative slack 0.0 ps, worst hold slack 6.1 ps

A round is now taken back when it adds violations or leaves a failing slack
over 0.5 ps worse; a slack that stays met counts as met. In the release 1.1
layout every round of both ECOs at both levels would have been kept under
either rule.

The build from an empty folder in a fresh clone of bd5fe66 (synthesis to the
top's GDS, 24 minutes at 8 threads) gave a partition ``6_final.odb``
bit-identical to the scratch build's (sha256 a3f609c6...). Its figures and
sign-off are those of release 1.2 in the README. Its views were written one corner a
session, as before; ``bank_drain_valid`` reads 290.4 ps at the slow corner
and 185.8 ps at the fast one, and sign-off's ``corners`` check, which fails
a view that carries another corner's delays, passes at both levels.

The partition is now 135.648 x 227.61 um (30,875 um\ :sup:`2`, 17% over the
locked 26,438 against 30% at 42%), and the top 341.712 x 477.630 um
(163,212 um\ :sup:`2`, 14% over 142,743 against 26%). Both area goals stay
open; the 46% build is the densest that routed clean (44% at density 0.52
and 46% at 0.54 did not, nor 50% and 54% before).
