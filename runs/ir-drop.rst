Static IR drop of both levels
=============================

The RTL freeze sign-off (``rtl-freeze-signoff.rst``) read a static drop of
1.98% on VDD and 1.93% on VSS in the partition against 1%, and 5.36% and
2.87% at the top against 2%, with each partition drawing its own run's
75.1 mW. These runs redrew both grids on the RTL freeze layouts, rebuilt the
partition from its floorplan with the new grid and judged it with
``signoff run --only ir``. The top was taken to its floorplan and estimated;
its sign-off was not run.

Estimates
---------

``scripts/ir_estimate.tcl`` runs OpenROAD's ``analyze_power_grid`` on a
level's DEF with the kit's resistances (M8 and M9 at 0.401 ohm a square, as
M7, since the platform gives them none), each instance's power from a
sign-off power report, each partition at 75.08 mW at the top, and the feed
points of ``signoff/bgu.power.toml``. On the RTL freeze layouts it read
1.98% and 1.93%, and 5.36% and 2.87%, the sign-off's own figures. The layout
tool's analysis read 2.85% and 2.74% there and is not used
(``tools/README.rst``). Each grid was tried on the RTL freeze database of
6_final with its grid removed and the candidate ``pdn.tcl`` run in its place.

Routability was judged by global routing of the RTL freeze partition at
3_2_place with each grid, on M2 to M6 with the flow's adjustment of 0.25 and
congestion allowed, and by rebuilding the partition with the new grid and,
as a control, with the old one.

Partition
---------

The worst pin at RTL freeze was a flop of the accumulator logic beside the
position cache:

.. code-block:: text

   fail drop/VDD: 1.9776 % (at most 1), 13.8 mV at u_accumulator.sct_data_q[74]$_DFF_P_ (99.549, 91.53)

The accumulator's rows between the position cache and the register files
are 15.1 um wide, and of the M5 pairs every 10.8 um only the one at 108.4 um
lies over them, since the pairs at 97.6 and 119.2 um fall in the cache's row
halo and over the register files. The four register files draw 9.9 mW each
and the cache 9.0 mW, so 48.6 of the partition's 75.1 mW are drawn in its
east 45 um. In the lane logic the worst pins, at 7.7 mV, were beside large
clock buffers halfway between two pairs, where most of the drop is in the
rails and in the single-cut M2 to M5 stacks.

``flow/bgu_bank/pdn.tcl`` now finds the lane logic's east edge from the
position cache's box less its pin halo (bf96b7c). West of it the M5 pairs
stay as they were, 0.12 um wide every 10.8 um, so the lane logic keeps its
tracks. From that edge east the pairs repeat every 2.7 um on the same phase,
with stacks to every rail. The M6 straps, the partition's supply pins, are
unchanged, so the top meets them as before. The first commits (4ab6132,
be233ad) also widened the lane straps to 0.216 um, which the routing runs
below turned down.

The grids were first compared on the RTL freeze layout, by estimate and by
global routing of its placement:

.. list-table::
   :header-rows: 1

   * - Grid on the RTL freeze layout
     - VDD
     - VSS
     - Global-route overflow
   * - RTL freeze, pairs every 10.8 um, 0.12 um
     - 1.98%
     - 1.93%
     - 138,813
   * - Pairs every 2.7 um from the cache east (bf96b7c)
     - 1.03%
     - 1.00%
     - 140,651
   * - Pairs every 2.16 um from the cache east and M6 pairs every 5.4 um
     - 0.85%
     - 0.84%
     - 157,067
   * - Pairs every 2.7 um from the cache east and lane straps 0.216 um (be233ad)
     - 0.85%
     - 0.84%
     - 140,702

Denser M6 straps met the limit as well, but they pushed the lane logic's
horizontal wires onto M2 and M4 (M2 overflow 33,844 to 45,553), so M6 stays
at 10.8 um. Sign-off's ``ir`` check, each run with ``--only ir``:

.. list-table::
   :header-rows: 1

   * - Layout
     - VDD
     - VSS
     - Worst pin
   * - RTL freeze (a573fc5)
     - 1.98%
     - 1.93%
     - accumulator flop beside the cache, 13.8 mV
   * - RTL freeze layout, bf96b7c grid
     - 1.095%
     - 1.022%
     - ``clkbuf_0__017758_`` (60.4, 82.4), 7.67 mV
   * - RTL freeze layout, 4ab6132 grid (lane stacks three cuts wide)
     - 0.950%
     - 0.891%
     - ``clkbuf_0__017758_``, 6.65 mV
   * - RTL freeze layout, be233ad grid
     - 0.918%
     - 0.865%
     - ``clkbuf_0__017758_``, 6.42 mV
   * - Rebuilt from the floorplan with the be233ad grid (``make bank-final``)
     - 0.813%
     - 0.808%
     - register file ``u_accumulator.u_pair1_high``, 5.69 mV
   * - Rebuilt from the floorplan with the bf96b7c grid
     - 0.813%
     - 0.808%
     - register file ``u_accumulator.u_pair1_high``, 5.69 mV

.. code-block:: text

   drop/VDD pass 0.81314 % (at most 1), 5.69 mV at u_accumulator.u_pair1_high.u_macro (120.226, 122.784)
   drop/VSS pass 0.808 % (at most 1), 5.66 mV at u_accumulator.u_pair1_high.u_macro (120.226, 122.4)

On its own rebuilt layout the committed grid passes with the register
files' pins as the worst, and the lane logic's worst pin at 4.6 mV. On the
RTL freeze placement it does not. There a BUFx24 of the lane's clock tree
(``clkbuf_0__017758_``, 54 uW) stands halfway between two pairs, 5.9 um of
rail from the nearest stack, and reads 7.67 mV. The 0.216 um lane straps
took 1.25 mV off it, at the routing cost below. Keeping the lane's largest
clock buffers within a few microns of a pair would serve without it.

The wider lane straps cost routing. The partition was rebuilt from its
floorplan with each grid, and once with the RTL freeze grid as a control,
which gave the RTL freeze routing to the figure. At 5_route:

.. list-table::
   :header-rows: 1

   * - Grid, rebuilt
     - Global-route overflow
     - M2, M3, M5
     - Router violations left
   * - RTL freeze (control)
     - 150,951
     - 35,790, 1,861, 1,546
     - 100,163 after 7 rounds
   * - Pairs every 2.7 um from the cache east (bf96b7c)
     - 151,094
     - 36,737, 1,912, 1,635
     - 122,094 after 8 rounds
   * - Lane straps 0.216 um, stacks three cuts wide
     - 155,698
     - 43,242, 3,961, 4,462
     - 130,820 after 8 rounds
   * - Lane straps 0.216 um (be233ad)
     - 157,490
     - 44,180, 3,983, 4,205
     - 129,126 after 8 rounds

The dense east grid (bf96b7c) costs no global-route capacity. The wider
lane straps added 4% to the overflow, on M2, M3 and M5 in the lane logic,
although their stacks stayed every 10.8 um. The router's count moved by a
fifth between two grids of equal global routing, so it does not tell the
grids apart.

``runs/bgu_bank_ir_drop.png`` shows the rebuilt partition's drop, VDD left
of VSS, blue at no drop and red at the 1% limit, each memory filled with the
drop at its pins (``make build/bgu_bank/drop_map.png`` from a sign-off run's
voltage files).

Top
---

VDD dropped more than VSS because of where its feed points stood. Each rail
had an M8 strap every 20 um and an M9 strap every 40 um, with VDD's M8
straps at 14 um and VSS's at 4 um plus multiples of 20, and the feed points
of both at 20 um plus multiples of 40 along the M9 straps. In the sign-off's
solution a point's current runs along its M9 strap to the next M8 strap
above it only, so each VDD point fed through 13 um of 1.6 um M9 and each VSS
point through 3 um. From its current file:

.. code-block:: text

   M9,150.0000,20.0000,M9,150.0000,21.1910,7.799e-03    (VDD, 7.8 mA up to the M8 strap at 33.2 um)
   M9,170.0000,20.0000,M9,170.0000,21.1910,8.379e-03    (VSS, 8.4 mA up to the M8 strap at 23.2 um)

At 0.25 ohm a micron that is 26 mV on the way to VDD's M8 strap, against
7 mV for VSS. Moving the points onto crossings of their rail's M8 and M9
straps, on the RTL freeze grid, took the estimate from 5.36% and 2.87% to
2.34% and 2.25%.

The rest was at the partitions' pins. In the solution a partition's
current enters its M6 pin straps at their ends and their middle. At RTL
freeze three quarters of u_bank0's VDD current went through the M7 straps
nearest those places (28.6 mA at 121.9 um beside its spine edge, 21.4 and
17.6 mA at 67.9 and 57.1 um beside its middle, 14.1 mA at 3.1 um), and
0.7 to 8.9 mA through each of the other eight. The M7 straps were counted
from the die's edge, so a rail's nearest one stood 1.6 to 4.1 um from the
ends and 4.2 to 5.3 um from the middle, by rail and orientation.

``flow/scripts/power_sources.tcl`` now stands the bumps of each rail on a
40 um lattice, the two rails staggered by 20 um, each bump on the crossing
of its rail's M9 and M8 straps nearest to its site, and gives five points 2
um apart along the strap under each 8 um bump. ``flow/bgu/pdn.tcl`` draws M8
every 10 um and M9 every 20 um for each rail, both still 1.6 um wide (the
widths that passed the deck), so that M8 covers 32% of the die and M9 16%.
The partitions get M7 pairs of their own, counted from each partition's
outline, with a pair at each end and across the middle of the pin straps in
either orientation, 13 pairs in all, and the core's M7 straps stop at the
partitions. The top's floorplan stage passes its supply checks with this
grid, and ``make power-sources`` wrote 88 bumps a rail (440 points) into
``signoff/bgu.power.toml``.

.. list-table::
   :header-rows: 1

   * - Top grid, RTL freeze layout, estimate
     - VDD
     - VSS
   * - RTL freeze grid and feed points
     - 5.36%
     - 2.87%
   * - RTL freeze grid, bumps on strap crossings
     - 2.34%
     - 2.25%
   * - M8 every 10 um and M9 every 20 um a rail
     - 1.78%
     - 1.79%
   * - Partitions' own M7 pairs (dffc5c1)
     - 1.06%
     - 1.34%

The worst pins are now the spine's term store memory for VDD (7.4 mV at
151.2, 36.3 um) and u_bank3's pins for VSS (9.4 mV).
``runs/bgu_ir_drop.png`` shows this estimate in the same colours, scaled to
the 2% limit.

Not run
-------

The top's sign-off did not run, nor did its placement and routing with the
new grid, so the DRC of the denser M8 and M9 and of the partitions' M7 pairs
is unchecked. The top's figures above are estimates on the RTL freeze
layout at its power, with the partition's unchanged M6 pins. Of the
partition only the ``ir`` check ran on the rebuilt layouts, whose routing
stays open as at RTL freeze; their slack (-198.0 ps at 6_final with the
committed grid, -234.5 ps at RTL freeze) was not looked into. Sign-off now
asks for the ``bgu_bank:ir`` row of ``signoff/pending`` to be removed, and
``bgu:ir`` stands until the top's run.
