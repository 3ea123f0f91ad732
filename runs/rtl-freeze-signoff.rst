Both levels to GDS and sign-off at RTL freeze
=============================================

This run took both levels from the RTL freeze commit 6ffb769 to GDS, ran the
sign-off command in full at both levels and the project's own checks. It
started as ``make signoff`` at 8 threads in a clean worktree whose
``build/`` was an empty folder, and it was finished by hand in pieces when
the top needed changes, as told below. The layout picture is
``runs/bgu_rtl_freeze.png``, written by ``make build/bgu/final/picture.png``.

How it ran
----------

The partition's layout ran once, at 6ffb769. Later commits changed the flow's
common script (a typical corner) and the routing script (a wall-time bound
that the partition's settings do not set); the partition's stage stamps were
renewed by hand rather than repeating identical commands, and every later
step read that one database. The top was built four times:

.. list-table::
   :header-rows: 1

   * - Top build
     - What stopped it
     - Fix
   * - 1
     - The router kept ten end-of-line faults for over a hundred passes at
       the west partitions' pin edge
     - A bound on the router's time (7d09639), then the cause: a VDD strap
       on M5 ran 0.2 um beside that edge, since the spine's straps were
       counted from the die's edge (5d6de39)
   * - 2
     - Sign-off could not time the top without a typical view of the
       partition, and its netlist read failed on a clock buffer and a net of
       one name
     - A typical view at every level and clock nets named apart
       (f358e66, 6c17df4)
   * - 3
     - Sign-off: hold in shift from register-port flops into clk flops' D
       inputs and the parameter table, scan_out[0] timed on the wrong
       clock, unlisted latch, unread inputs and rewired scan inputs
     - Constraints and sign-off entries (6f2e700, 9122011), and the bench
       holds assertions off until the resets have acted (9122011)
   * - 4
     - Complete, at 9122011
     -

The partition's sign-off ran at 7d09639 and again with ``--record`` at
a573fc5; the top's ran with ``--record`` at a573fc5, on the fourth build.
The partition's configuration changed only in its open items between those
commits.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bgu_bank``
     - ``bgu``
   * - Outline (um)
     - 124.416 x 212.49, 54.0% with scan flops
     - 319.248 x 447.12, 1.40:1, channels 10.04
   * - Placed cells, cell area
     - 89,428, 13,892.7 um\ :sup:`2` (62.5% of the core)
     - 20,398, 2,399.8 um\ :sup:`2`
   * - SLVT share of placed cells
     - 20.5%
     - 22.4%
   * - Router violations
     - 100,163 left after 7 rounds
     - 0
   * - Flow's final slack, setup / hold (ps)
     - -234.5 / -13.3
     - +21.2 / +3.0

.. code-block:: text

   bgu_bank 6_final: worst slack -234.5 ps, total negative slack -155589.3 ps, worst hold slack -13.3 ps
   [WARNING DRT-9910] 100163 violations are left after 7 rounds; this call does not close the route.
   bgu 6_final: worst slack 21.2 ps, total negative slack 0.0 ps, worst hold slack 3.0 ps
   bgu [INFO DRT-0199]   Number of violations = 0.

Sign-off of the partition
-------------------------

The first run failed on four checks that were not listed yet; they were
listed with their figures, and the second run, with ``--record``, wrote
``runs/signoff.csv`` and ended open:

.. code-block:: text

   SIGNOFF FAIL bgu_bank (not signed off): 19 passed; failed: rtl, ir, clocks, record; open: routing, drc, lvs, slack, electrical
   SIGNOFF OPEN bgu_bank (not signed off): 19 passed; open: rtl, routing, ir, drc, lvs, slack, clocks, electrical
   fail setup/func/SS: -0.22836 ns (at least 0), bank_sct_data[66] to u_accumulator.sct_data_q[66]$_DFF_P_/D; 1823 of 35338 endpoints miss
   fail hold/func/FF: -0.010995 ns (at least 0), bank_sct_data[58] to u_accumulator.sct_data_q[58]$_DFF_P_/D; 2 of 35338 endpoints miss
   fail shorts: 1155 shorts
   fail drop/VDD: 1.9776 % (at most 1), 13.8 mV at u_accumulator.sct_data_q[74]$_DFF_P_ (99.549, 91.53)
   fail port_skew/func/SS/clk: 0.066856 ns (at most 0.046875), u_accumulator.u_drain_buffer.bank_drain_valid$_DFFE_PP_/CLK
   fail registers: 4279 of 15763 registers' next states differ from the RTL
   fail port_buffers: 20 ports meet logic with no buffer or pad between
   all: 93.333 % (at least 85), 28 of 30 caught; control: 95 % (at least 70), 19 of 20 caught
   figures: power_mw=75.085 wire_length_um=1.3617e+06 cell_area_um2=13893

Routing, DRC, LVS, slack, slew and the clock checks all follow from the
unfinished routing. The IR drop comes from the straps spaced to 10.8 um for
routing (``partition-routing.rst``); at 5.4 um an earlier run of the same
floorplan passed the ``ir`` check. ``rtl`` fails because synthesis merges and
drops registers that the check cannot pair; ``make equivalence`` proves the
netlist equal to the RTL with the registers unpaired. ``record`` failed for
want of a recorded row, which the second run wrote.

Sign-off of the top
-------------------

The top's full run (``--record``, -j 8, at a573fc5 on the fourth build)
was stopped by the machine twice: the sign-off command's own process grew
to 29 GB beside the partition's run, and to 46 GB when it ran alone, after
the ``ir`` check (Linux's out-of-memory killer, signal 9). Twenty-four
checks had ended by then:

.. code-block:: text

   PASS  lock placement size structure design equiv parasitics corners crossings grid rtl bench
   PASS  clocks constrained power exceptions sdc macros gatesim routing coverage
   PASS  gatesim      22 of 22 items passed
   PASS  routing      6 of 6 items passed
   FAIL  slack        35 of 36 items passed
         fail min_period/func/SS: -0.16612 ns (at least 0), u_bank0/clk; 4 of 4 endpoints miss
   FAIL  electrical   10 of 13 items passed
         fail slew/func/SS: 34 pins over; worst u_spine.u_term_streamer.g_queue[0].u_entry.q[112]$_DFF_P_/SE 0.3418 ns (at most 0.32)
         fail port_buffers: 7 ports meet logic with no buffer or pad between
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 5.3569 % (at most 2), 37.5 mV at u_bank0 (93.536, 119.404)
         fail drop/VSS: 2.8697 % (at most 2), 20.1 mV at u_bank1 (225.883, 118.987)

Every setup and hold item of the top passes in both modes at every corner;
its one slack miss is the minimum period that the partition's slow view
states at the partition's clock pin, which carries the partition's own
miss. The IR drop is worst inside the partitions, with each partition
drawing its own run's 75.1 mW: the partition's grid alone drops 1.98%, and
the top's grid adds to it. The slack, electrical and IR misses were listed
after the run had started, so that run ends as failed on them.

The checks that had not ended ran afterwards in two runs of their own
(``--only``):

.. code-block:: text

   PASS  mutants      2 of 2 items passed (29 of 30; 19 of 20)
   FAIL  drc          3 of 10 items passed
         fail rule/M4.S.2: 5307 of 'Min. horizontal spacing between M4 : 40nm' at (122.63, 327.85) in bgu, ...
   OPEN  levels       bgu_bank: build/signoff/bgu_bank/report.json says OPEN
   ERROR goals        this run measured no figure bench_gather_latency_bank0 (no bench in an --only run)

The DRC markers lie inside the four partition instances and come from the
partition's routing. ``goals`` needs the bench's figures and so only runs in
a full run; the bench itself passed in the full run (15 of 15, 0.786 terms
per cycle and 5 cycles at every bank). ``--only lvs`` ran alone at 4 jobs:
the command's own process reached 44 GB after 11 minutes without ending and
was stopped, so the top's LVS did not run on this machine. That item stands
in ``signoff/pending`` as a fault of the command's reach, with what stands in
for it.

Project checks
--------------

The floorplan and scan checks, the layout measurements, the four-state
reset check and the scan shift simulations ran on the final databases and
netlists of both levels (``SCAN_STAGE=6_final``):

.. code-block:: text

   floorplan check: bgu_bank 24 passed, 0 failed; bgu 15 passed, 0 failed
   XCHECK PASS
   scan: chain 0 PASS, 96 bits after 8664 cycles (bgu_bank, both chains; bgu, all eight chains)
   scan-shift-fault: the swapped-chain copy fails as it must

Flat timing read both levels' final netlists and SPEF, every instance, with
``scripts/measure_flat.tcl``:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func, slow
     - -166.1 (inside the partitions)
     - -12.3 (atom_data into the atom input register)
   * - func, fast
     - +226.3
     - -21.5
   * - shift, slow
     - +1,283.4
     - -48.2 (rst_n into the core reset synchronizer)
   * - shift, fast
     - +1,564.4
     - -34.6

.. list-table::
   :header-rows: 1

   * - Named path, func, slow corner
     - Slack (ps)
   * - Request, u_bank0 lane to u_bank3 bank (far diagonal)
     - +78.0
   * - Request, u_bank3 lane to u_bank0 bank
     - +109.4
   * - Scatter, u_bank0 to u_bank3
     - +64.4
   * - Response, u_bank3 bank to u_bank0 lane
     - +111.8
   * - Request grant
     - +34.8
   * - Scatter grant
     - +74.0

The far-diagonal request, from ``build/flat/func_slow.paths.rpt`` (the
spine's part runs from the AND3 to the last slew buffer):

.. code-block:: text

   Startpoint: u_bank0/u_lane.u_gather.u_port.port_valid$_DFF_P_
   Endpoint: u_bank3/u_position_cache.req_index_q[5]$_DFF_P_
      0.75  513.49 ^ u_bank0/u_lane.u_gather.u_port.port_valid$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
     47.29  560.78 v u_bank0/u_lane.u_gather.u_port.port_valid$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
     66.80  698.76 ^ rebuffer266/Y (BUFx4_ASAP7_75t_R)
     67.18  765.94 ^ _09461_/Y (AND3x1_ASAP7_75t_L)
     63.32  920.96 v _10261_/Y (OA211x2_ASAP7_75t_L)
     48.55 1154.27 v load_slew15587/Y (BUFx2_ASAP7_75t_L)
     55.50 1209.77 v u_bank3/hold37490/Y (BUFx4_ASAP7_75t_R)
     41.31 1251.08 v u_bank3/hold37491/Y (BUFx4_ASAP7_75t_R)
     30.96 1282.04 v u_bank3/hold37492/Y (BUFx2_ASAP7_75t_R)
           1282.14   data arrival time
           1360.15   data required time
             78.01   slack (MET)

Three hold buffers inside ``u_bank3`` take 128 ps of this path. They come
from the partition's hold repair on its crossbar inputs, whose minimum
external delay is 0, so the hop's margin is smaller than the budgets
promise; a minimum budget for those inputs is work for the next pass.

Clock arrival at 70,822 register and memory clock pins, slow corner: spine
576.4 to 603.1 ps, partition registers from 499.2 to 602.4 ps; insertion
603.1 ps against 595 and spread 103.8 ps against 100. The mean arrival at
the four partitions' port registers lies within 1.3 ps. At the fast corner
the spread is 71.4 ps.

Mutants
-------

Before these runs, eight mutants survived the two levels' mutant checks.
New tests in the bench now kill three: an errors case whose out-of-range
bond moves one place each step kills ``bgu_displacement.sv:143`` and
``bgu_lane.sv:279``, and the workload run's floor of 0.785 terms per cycle
kills ``bgu_lane_scatter.sv:197``, which costs 35 cycles (that kill rests on
the rate alone). Five survive:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - ``bgu_narrow.sv:28``, bit 2 of ``length`` inverted
     - Equivalent: the flip applies only at lengths up to 10 and keeps the
       shift at 0; a miter in Yosys proves it for all inputs, and fails when
       the flip is moved to bit 16
   * - ``bgu_lane_compute.sv:908``, ``delay <= 2`` stuck at 0
     - Equivalent: at that beat the delay is at least 3 for every input
   * - ``bgu_function_unit.sv:236``, reset of ``term_at`` inverted
     - No effect in two states: a leftover entry leaves the unit during the
       sweep, before any term can reach it; a four-state run was not tried
   * - ``bgu_bank.sv:69``, ``test_mode`` stuck at 0
     - Its only effect at the ports is a sweep about one cycle longer after
       a test-mode reset, which the interface leaves open
   * - ``bgu_lane_tags.sv:92``, ``entering[1]`` stuck at 1
     - A miss: it only holds lane 3's core more often, and no run tried
       showed a cycle of difference; catching it needs a cycle-exact
       reference that the specification does not give

Diagnosis
---------

The partition's routing is the root of most misses: its wires stay about
10 to 15% over what M2, M4 and M6 give in the lane logic, and the detours and
shorts of the unfinished routing give the partition's slack, slew, clock
spread and LVS shorts, and through its timing view the top's ``min_period``
at the partition's clock pin. The crossbar hops themselves meet the clock
flat. Three misses have causes of their own and a fix for the next pass:
the flow has no port-buffering step (20 partition and 7 top ports), the
top's ``scan_en`` net is 20 ps over the slew limit at 34 flops, and the
partition's straps need to be denser over its east column.

Not run
-------

A single uninterrupted ``make signoff`` from a clean checkout at one commit
was not run to the end; its steps ran as told above. The flat run's hold
misses at the top's inputs were not analysed against the top's own
sign-off, which times those inputs from the top's mean clock arrival.
