bgu_bank: port-register region, wire price and 42% utilization
===============================================================

The partition did not route clean at 54%, 46% or 42% utilization
(``runs/partition-outline.rst``): detailed routing ended with 2,103 to
108,123 violations, all in the lane logic's band, and setup stayed near
-180 ps. These runs took three further causes from the reports and judged
each at detailed routing, on scratch builds of e607230 with 4 threads,
then built the result in the committed flow.

Causes and changes
------------------

Port registers. The hop ports' own registers were placed among the lane
logic, up to 111 um from their pins, so every port path crossed the band
on its 15% budget. ``flow/bgu_bank/regions.tcl`` puts the 622 registers
that a hop port loads or drives (ports that reach more than four registers
are left out) into one region along the west edge, beside the pins.

Wire in synthesis. The lane's register files are read through wide
multiplexers whose wire overflows the horizontal layers. A wire price of
0.5 in the synthesis estimate builds those reads with less wire. On the
same 54% placement flow the global-route overflow went from 147,135 to
114,933 (a price of 1.0 gave 127,033), for 2.3% more cell area.

Port budgets. Every hop port path failed its partition's own check,
because that check charges uncertainty and OCV inside the 15% share
(``runs/port-budgets.rst``); the share is now 23.5%.

Results
-------

Global-route overflow is the total of the first global route with the 25%
layer adjustment. Setup is the flow's own figure after routing, on
estimated parasitics.

.. list-table::
   :header-rows: 1

   * - Utilization and changes
     - Overflow
     - Router violations left
     - Setup after routing (ps)
   * - 46%
     - 75,364
     - 2,574 after 8 rounds
     - -199.0, TNS -139,326
   * - 46%, region
     - 102,461
     - 2,222 after 9 rounds
     - -104.3, TNS -111,198
   * - 42%, region
     - 58,164
     - 3
     - -132.8, TNS -146,123
   * - 46%, region, wire price, 24% budgets
     - 84,882
     - 1,453 after 10 iterations, stopped
     - not reached
   * - 50%, region, wire price, 24% budgets
     - 127,462
     - 169,502 after 2 iterations, stopped
     - not reached
   * - 54%, region, wire price, 24% budgets
     - 151,276
     - 145,282 after 1 iteration, stopped
     - not reached
   * - 42%, region, wire price, 24% budgets
     - 51,585
     - 0
     - -57.5, TNS -16,572
   * - 46%, region, wire price, 24% budgets, lane straps 0.12 um
     - 85,395
     - 0 after 101 iterations (33.5 minutes)
     - -58.0, TNS -7,779
   * - Committed flow at 4ce7b5e (42%, 23.5% budgets, 8 threads)
     - 53,646
     - 0
     - -53.1, TNS -12,652

The region moved the port paths out of the failing set but did not lower
the overflow; what closed the route was the utilization, with the region
and the wire price on top. In the 46% builds the violations that stayed
lay on the lane's M5 strap pairs (x = 33, 54 and 65 um, where the pairs
repeat every 10.8 um) and were end-of-line keep-outs and shorts on M2 and
M4 beside the pairs' M2 to M5 via stacks. With the lane straps at 0.12 um,
the 46% build closed as well, but slowly, and its static drop was not
measured, so the committed flow stays at 42% with the 0.216 um straps.

Global routing still overflows at 42% with the 25% adjustment, so
``route_allow_congestion`` stays on: the partition's detailed routing
closes, but not the done criterion of a global route with no gcell over
capacity.

Timing ECO
----------

The new stage ``5_eco`` repairs setup and hold on extracted parasitics and
routes only the nets that the repair touched. At 4ce7b5e it took the
partition from -46.7 ps (TNS -9,875 ps) to -45.4 ps (TNS -9,785 ps) and
routed 3,580 nets again to 0 violations. The repair stopped early:

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-9933] Room was not short (16596 um^2 free, 115.7 % of the cells): further steps gained
   less than they cost (rows marked x).

With the repair's price of area raised (``tools/pnr_hooks.tcl``) it ended
at -45.4 ps as well: the misses left are logic depth, not sizing (the
scatter grant's fan-out of 138 behind two complex gates, the function
unit's angle path, and the register files' read-modify-write with hold
buffers on its write data).

Sign-off of 4ce7b5e
-------------------

See ``runs/partition-signoff.rst``.

Not done
--------

The 46% build with narrow lane straps was not taken to sign-off, so its
drop against the 1% limit is unknown. No run tried the region without the
wire price at 42%.
