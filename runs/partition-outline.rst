bgu_bank: routing against the outline's utilization
===================================================

These runs asked how much of the partition's routing miss the outline's
utilization explains, after ``runs/partition-routing-closure.rst`` had
found the overflow in the lane logic's own wiring. Each run is the flow of
commit cbbdb44 (``u46r``: 4c4a4e6, whose only change is the partition's
minimum input delays) in a scratch worktree, with only the settings in the
table changed in ``flow/bgu_bank/setup.tcl`` (``target_utilization`` and
``place_density``, the density kept 8 points above the utilization as at
54%) and, in ``u46r``, routability-driven global placement with the
routing layers and the 25% adjustment set before it. All runs used the
same synthesized netlist (66,659 cells, 17,242 registers) and 4 threads to
placement, 6 to routing, on 2026-12-22. Nothing of these runs is in the
committed flow: the partition stays at 54%.

Global route of the placed stage (``3_2_place``, the flow's layers M2 to M6
and adjustment of 25%):

.. list-table::
   :header-rows: 1

   * - Run
     - Utilization, density
     - Outline (um)
     - M2 / M4 / M6 usage
     - Overflow
     - Die over what detailed routing can fill
     - Wire (um)
   * - base (cbbdb44)
     - 54%, 0.62
     - 124.848 x 213.03
     - 75.5 / 86.8 / 91.2%
     - 145,971
     - 54.7%
     - 1,604,693
   * - u46
     - 46%, 0.54
     - 136.512 x 228.96
     - 67.2 / 77.7 / 78.7%
     - 65,074
     - 42.0%
     - 1,724,113
   * - u42
     - 42%, 0.50
     - 143.424 x 238.68
     - 63.8 / 74.4 / 76.0%
     - 63,028
     - 37.1%
     - 1,775,655
   * - u46r
     - 46%, 0.54, routability-driven
     - 136.512 x 228.96
     - n/a / n/a / 78.6%
     - 64,729
     - 41.5%
     - 1,698,355

Runs u46 and u42 were taken through the clock tree, the shift-mode hold
stage and the flow's routing stage (``route_allow_congestion`` on, 8
rounds of detailed routing), as at 54%. Violations after each round:

.. code-block:: text

   u42: 46225 46698 7940 5601 3854 2141 1856 1687 1563 2103 -> 2103 left after 8 rounds (DRT-9910)
        5_route: worst slack -176.6 ps, total negative slack -143295.5 ps, worst hold slack 5.5 ps
   u46: 55556 60584 14227 8344 6311 2783 2280 1938 1966 2858 -> 2858 left after 8 rounds (DRT-9910)
        5_route: worst slack -188.3 ps, total negative slack -107578.1 ps, worst hold slack 6.2 ps
   54% (runs/partition-routing-closure.rst, run C):
        368932 114137 108123 -> 108123 left after 7 rounds

Each line lists every DRT-0199 count of the run's log. At 46% the 2,858 violations left are 1,318 end-of-line keep-outs, 614
end-of-line spacings, 576 shorts, 156 cut spacings and 99 metal spacings,
1,177 of them in the 20 um square at (40, 80) um and most of the rest at
x = 40 to 60 um, in the lane band.

Findings
--------

* Utilization explains about half of the global-route overflow: 54% to 46%
  took it from 145,971 to 65,074, but 46% to 42% only to 63,028, and
  routability-driven placement at 46% to 64,729. What is left stays in the
  lane band (tightest gcells at x = 42 to 55 um, 130 to 136% of what
  detailed routing can fill) at every outline, so the band's own wiring,
  not the outline, sets it, as the earlier record found.
* Detailed routing converges at 46% and 42% (a few thousand violations
  after 8 rounds, where 54% stalled above 100,000), but neither run reached
  0 within its bound, and global route still overflows, so
  ``route_allow_congestion`` could not be turned off.
* Setup after routing is -176.6 ps (42%) and -188.3 ps (46%). A timing
  pass over the routed 46% database (global-route parasitics, not
  extracted) lists the failing endpoints by class: 494 context-store
  ``aux_r`` inputs from the vector unit's ``slot_result``, 282 force-former
  inputs from the dihedral stages, and the partition's port paths, each of
  which has 15% of the period between pin and register: 237 + 54
  ``lane_term_data`` inputs into the slots' records, 134 ``lane_sct_grant``
  and 128 ``lane_sct_data``, 128 ``bank_drain_data`` outputs, 128
  ``bank_sct_data`` inputs, 96 ``bank_rsp_data`` outputs and 81
  ``lane_rsp_data`` inputs. The drain's output registers stand at x = 111
  um, beside the accumulator east of the position cache, and the worst
  path (``bank_drain_data[86]``) spends 218 ps from the register's clock
  pin to the port against its 140 ps. The placer keeps these port
  registers beside their logic; the next fix for them is a region for the
  port registers along the spine-facing edge.
* A larger outline costs die area that the locked goals do not have: at
  46% the partition would be 31,256 um2 (26,438 locked) and the top about
  343 x 480 um.

Not run
-------

No run was taken past 8 rounds of detailed routing, through the finish
stage or through sign-off, and no run changed the RTL. The port-register
region and the compute core's restructure
(``runs/partition-routing-closure.rst``) are not built. The session that
made these runs ended its working time before a further run.
