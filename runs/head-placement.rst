Both levels at the last commit of the session
==============================================

This run rebuilt both levels from a clean checkout of commit 3285ba6, which
adds the compute core's timing step (b2023ed: the vector unit registers its
operands, the displacements take two cycles) to the state of
``second-placement.rst``, and took the top through its clock trunk and
detailed routing on the partition's clock-tree views. It ran at 8 threads in
3 minutes 23 seconds. CI ran on the same commit in a fresh clone with an
empty ``HOME`` and passed its seven checks.

.. code-block:: text

   bgu_bank: synth_cells 65904, logic_cells 65835, registers 17328, clock_gates 285, slvt_pct 15.2
   outline: 756 rows make 204.12 um, so the width is 118.800 um (24249.46 um2, 53.8% utilization)
   3_2_place: worst slack -52.2 ps, total negative slack -8468.7 ps, worst hold slack -8.7 ps
   4_1_cts: worst slack -70.1 ps, total negative slack -68626.1 ps, worst hold slack -5.2 ps
   outline: die 308.016 x 430.650 um, 1.40 times as tall as wide
   bgu 3_2_place: worst slack 123.0 ps
   bgu 5_route: worst slack 27.0 ps, total negative slack 0.0 ps, worst hold slack 12.6 ps
   bgu DRT-0199 Number of violations = 0.
   bench figures: bench_terms_per_cycle=0.786 bench_gather_latency_bank0..3=5

The partition's failing endpoints after placement, by start point:

.. code-block:: text

   140 {lane_sct_grant -> u_lane.u_scatter}
    37 {u_lane.u_compute.u_function_unit.copy_shift_m_2_4$_DFF_P_/QN -> u_lane.u_compute}
    11 {u_lane.u_compute.dihedral_stages[0]$_DFF_P_/QN -> u_lane.u_compute}

Against ``second-placement.rst`` (-41.3 ps, TNS -10.3 ns) the worst slack is
11 ps worse and the total 1.8 ns better: the compute core's own paths
shrank, and the scatter grant into the scatter port register is now the
worst group. That grant arrives at 85% of the period and drives about 140
flops of the port register's D-input muxes; the 15% share of the hop is not
enough for that fan-out at the slow corner.

Clock
-----

The top's trunk reached the four partition pins within 0.5 ps of each
other, at 291 ps with placement parasitics on the routed database, and the
partition's own tree adds 229 to 252 ps behind the pin. The flow's latency
report puts the latest spine register at 591 ps, inside the 595 ps limit,
but gated spine registers start at 305 ps, so the spread of arrivals across
both levels is about 286 ps against the 100 ps limit. The tree builder does
not balance the gated nets against the ungated ones; ``top-clock-trunk.rst``
saw the gated registers spread over 75 ps in its own runs, and the cause of
the larger spread here was not analysed.

Not run
-------

The partition was not routed (``partition-routing.rst``), so nothing was
extracted and flat timing, power, IR drop, DRC and LVS were not run.
