bgu_bank: port budgets after placement
======================================

The partition's crossbar, term and drain ports had 15% of the period inside
the partition (140.6 ps), counted from the mean clock arrival at the port
registers. Every such port path failed the partition's own timing, whatever
the placement. This record shows why and gives the refinement that the
specification's Timing budgets section now holds.

Cause
-----

The run placed the partition at 46% utilization with the hop ports' own
registers in a region beside the pins (scratch build of e607230 with the
region script of ``flow/bgu_bank/regions.tcl``, 6 threads). After the clock
tree, the failing endpoints fell into these port classes (count, worst
slack in ps):

.. code-block:: text

   249  -59.1  lane_term_data -> u_lane.u_slots.g_record
   191  -65.0  lane_term_data -> u_lane.u_slots.atoms
   138  -82.3  lane_sct_grant -> u_lane.u_scatter.u_port.port_data
   128  -74.1  u_lane.u_scatter.u_port -> lane_sct_data
   128  -54.2  u_accumulator.u_drain_buffer -> bank_drain_data
    96  -64.2  u_position_cache -> bank_rsp_data

The output paths had no logic left to shorten. One scatter output, from
the clock pin of its register beside the pin to the port:

.. code-block:: text

   271.65 ^ u_lane.u_scatter.u_port.port_data[5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
   324.73 v u_lane.u_scatter.u_port.port_data[5]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
   351.58 ^ rebuffer11815/Y (INVx2_ASAP7_75t_SL)
   402.43 ^ output10061/Y (BUFx2_ASAP7_75t_SL)
   406.32 ^ lane_sct_data[5] (out)
   ...
   -30.00   clock uncertainty
   -796.88  output external delay
   -65.20   slack (VIOLATED)

Clock to output, the inverter behind the scan flop's QN and the output
buffer take 135 ps (112 ps on a drain output). The rest of the miss is what
the partition's check adds on top: the 30 ps setup uncertainty, and 5% OCV
on both the port register's clock (late) and the mean reference's (early),
which with the register 23 ps later than the mean came to 47 ps. The plan
kept the uncertainty and the OCV in the hop's 20% reserve, but the
partition's own check charges them to its 15%, so 110.6 ps was left for a
path that needs at least about 135 ps.

Refinement
----------

Each partition side now keeps its 15% with the parts of the reserve that its
own check charges: the uncertainty (30 ps), its half of the OCV (27.5 ps)
and 22 ps for its port registers' distance from their mean, 220.3 ps or
23.5%. The external delays of the hop ports go from 85% to 76.5% in the
functional constraints and in the sign-off settings. A flat hop then keeps
8.1 ps (specification, Timing budgets). A first value of 24% was found by
the review of the change to leave -1.25 ps flat on the far-diagonal hop and
was not kept (doc/design_review.rst, rows 31 to 33).

Results
-------

Scratch builds with the region and 24% per side (76% external), before the
change to 23.5%, from synthesis to routing at 4 threads. The two builds at
24% were also synthesized with the wire price of the synthesis script
(``runs/partition-region.rst``), so their gain is not the budgets' alone:

.. list-table::
   :header-rows: 1

   * - Build
     - After the clock tree
     - After routing, extracted
   * - 46% utilization, region, 15% per side
     - -82.3 ps, -56,783 ps
     - not extracted
   * - 46% utilization, region, 24% per side
     - -27.9 ps, -3,200 ps
     - not routed to the end
   * - 42% utilization, region, 24% per side
     - -43.2 ps, -5,312 ps
     - -55.3 ps, -9,784 ps, 641 endpoints

In the last build the port classes left after routing were the scatter
grant (137 endpoints, -55.3 ps) and 84 term and scatter data endpoints down
to -28.3 ps. The rest were inside the compute core and the accumulator's
register files. The committed flow's run at 23.5% is in
``runs/partition-region.rst``.

Not checked here: no flat run was made with the new budgets, so the 8.1 ps
of flat margin is the specification's arithmetic, not a measured figure.
