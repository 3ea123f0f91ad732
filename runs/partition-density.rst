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
was not done in the time left.
