bgu_bank: sign-off of the routed partition
==========================================

These are the first sign-off runs of a partition whose routing closes
(``runs/partition-region.rst``). Each ran on a layout built by ``make`` at
the commit named, with 8 threads.

.. list-table::
   :header-rows: 1

   * - Check
     - 4ce7b5e
     - a731601
     - Cause and change after it
   * - routing, drc, lvs
     - pass
     - pass
     - The rows of ``signoff/pending`` for them are removed.
   * - ir
     - VDD 1.42% (limit 1%) at the cache's clock buffer
     - pass
     - The lane's last M5 pair lay across the rows' ends beside the cache
       and had no via stacks, so 45 pins there were fed from 10.8 um away;
       the dense pairs now start with the last pair wholly over the rows
       (236f4d8).
   * - slack, hold in shift
     - -17.7 ps, 92 endpoints (``bank_sct_data`` into
       ``u_accumulator.sct_data_q``)
     - pass
     - The shift constraints gave the crossbar inputs a minimum of 20 ps
       against 100 ps in functional mode, on the same tree and wires
       (a731601), and hold in shift is repaired again after routing
       (236f4d8).
   * - slack, setup
     - -36.2 ps, 396 endpoints
     - -43.2 ps, 637 endpoints
     - Open: the function unit's angle and dihedral paths, the scatter
       grant's fan-out and the register files' read-modify-write.
   * - electrical
     - 97 slew pins (hold buffers, scan inputs), ``lane_req_grant``
       without a port buffer
     - 46 slew pins, all on the scan enable's tree (worst
       ``u_accumulator.u_sum_gate.u_icg/SE``, 0.472 ns)
     - Port buffers are kept through repair (6caee07); the shift ECO
       repairs the scan enable's tree on its routed wires (f98fd66).

Excerpts, a731601:

.. code-block:: text

   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row bgu_bank:routing: remove the row
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row bgu_bank:drc: remove the row
   FAIL  lvs          7 of 8 items passed
           fail pending/*: nothing fails under the pending row bgu_bank:lvs: remove the row
   PASS  ir           2 of 2 items passed
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.043231 ns (at least 0), u_lane.u_compute.u_function_unit.
           copy_shift_m_2_4[0]$_DFF_P_/QN to u_lane.u_compute.u_function_unit.dihedral_top_r[0]$_DFF_P_/D;
           637 of 35164 endpoints miss, by 8.558 ns in all

The run at a731601 was stopped after its mutant check, before ``goals`` and
``faults``, because the layout under it was being rebuilt; its other checks
had all reported.

The layout of f98fd66, with the scan enable repaired in the shift ECO, was
signed off at 0b030c8 (``make signoff-bgu_bank``, with ``--record``):

.. code-block:: text

   OPEN  electrical   9 of 13 items passed
           fail slew/func/SS: 1 pins over; worst u_lane.u_compute.late_energy[16]$_DFFE_PP_/SI 0.377 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.043251 ns (at least 0), ... 635 of 35164 endpoints miss, by 8.555 ns in all
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF OPEN bgu_bank (not signed off): 25 passed; open: slack, electrical, goals;
     not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: static drop 0.81% (5.7 mV), power 76.3 mW, 91,939 placed
cells, 1,473,318 um of signal wire, hold +11.4 ps at the fast corner in
both modes.

The timing ECO stage moved the worst setup slack little (-58.5 to -48.9 ps
in the flow's own extraction at a731601): its repair reported that further
steps gained less than they cost in area, even at the raised price of
area. The misses left need logic changes in the compute core and the
crossbar port register, which this session did not make.

The top was signed off on the same layout at f048f50, with each partition
drawing its own run's power:

.. code-block:: text

   OPEN  slack        35 of 36 items passed
           fail min_period/func/SS: -0.049877 ns (at least 0), u_bank0/clk; 4 of 4 endpoints miss
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN bgu (not signed off): 27 passed; open: slack, levels, goals;
     not applicable: frozen, antenna, faults, record

Its setup slack is +43.2 ps and hold +12.5 ps, the static drop 1.13%
against 2%, and the block draws 330.0 mW.
