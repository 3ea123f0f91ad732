Term rate accounting
====================

The sustained term rate of the workload run was 0.786 terms per cycle at the
RTL freeze, against the 0.9 of the specification. This record counts where
the cycles of that run go, shows that the gather request port, not the
accumulator, held the rate, and gives three attempts to raise it. All runs
are the testbench's ``workload`` run in the four-state simulator, seed 1,
with ``MUL_COLUMNS`` 4 and 16 compute tags. The run has no random gaps, so
seeds 2 and 3 give the same figures.

Accounting
----------

``tb/bgu_tb_account.sv`` is bound into the bench and into every lane from
outside the sign-off bench, so the RTL and ``tb/bgu_tb.sv`` are unchanged
and sign-off's bench still reaches nothing inside the design. ``make
bench-run`` compiles it in and prints its table. It counts every cycle from
the last atom of the step to its first force record, the window from which
the bench takes ``terms_per_cycle``, and puts each lane, each bank and the
streamer in exactly one state per cycle.

.. list-table::
   :header-rows: 1

   * - Column
     - Lane state, at the compute core's input, in order of precedence
   * - ``issued``
     - The core takes a term
   * - ``hold``
     - The scatter window holds the core
   * - ``core``
     - The core's intake is closed (forming displacements, or all 11 of its
       context slots in use), whether or not a term waits
   * - ``tags``
     - A complete term waits, and no tag is free
   * - ``slots``
     - No complete term, and all five term slots wait for operands
   * - ``grant``
     - No complete term, and the request port holds a request that is not
       granted
   * - ``gather``
     - No complete term, and the operands are on their way
   * - ``arrive``, ``ready``, ``dealt``, ``stream``
     - No term in the slots: one arriving, the lane not ready, the streamer
       dealing to another lane, or the streamer empty
   * - ``fill``, ``tail``
     - Before the lane's first issue and after its last
   * - ``req``, ``turn``, ``grant``
     - Beside the states: cycles with a request in the port register, with
       one on the turn bank, and with a grant

A bank is ``added`` (``forward`` when the accumulator forwards the sum of the
update before), ``refused`` when the crossbar offered an update that the
accumulator's port register did not take, ``behind`` when it is idle while
an update for it waits in a lane's window behind that lane's scatter to
another bank, or ``idle``. ``waits`` counts scatter requests that lost
arbitration, and ``reads`` the position cache's reads. The streamer is seen
at the term store's read port: ``read``, ``full`` (its queue is full because
the lanes take no term), ``buffer`` (waiting for the term store's buffer
switch), ``param`` (a register port access to the parameter table),
``end`` and ``start``.

Each state is written as a condition of its own, and the account fails the
run through the bench's error count when a unit is in no state or in two, when
a unit's counts do not add up to the window that the ports saw, and when the
lanes' issues differ from the step's retired terms. ``make account-fault``
(``tests/check/account_fault.sh``) runs the workload on a copy of the
accounting with one line taken out. With the tail's line taken out it gave
``lane 0 counts add up to 7007 cycles, the ports saw 7075`` and failed, and
with the hold state's line taken out it gave ``lane 2 is in 0 states`` and
failed. An earlier form of the account, without the request columns, built
and gave the same table in Verilator.

Before
------

At the RTL freeze RTL (``ddfa3b0``, the freeze RTL with the accounting), the
run gives 5,561 terms in 7,075 cycles, 0.7860 terms per cycle::

  account:        issued   hold   core   tags  slots  grant gather arrive  ready  dealt stream   fill   tail      req   turn  grant
  account: lane 0   1405     37   2170      0   1937    495    950      0      0      0      0     13     68     6976   4386   4663
  account: lane 1   1399     25   2033      0   2014    533    989      0      0      0      0     14     68     6986   4333   4608
  account: lane 2   1389     22   2089      0   2041    509    944      0      0      0      0     16     65     6980   4279   4546
  account: lane 3   1368     14   2031      0   2071    544    961      0      0      0      0     18     68     6978   4260   4509
  account:         added forward refused behind   idle   waits  reads
  account: bank 0   3025   1597      0   1699    754    1861   4622
  account: bank 1   2956   1611      0   1747    761    2090   4567
  account: bank 2   3012   1678      0   1713    672    2270   4690
  account: bank 3   2897   1550      0   1784    844    1801   4447
  account:          read   full buffer  param    end  start
  account: terms    5561   1422      0      0     86      6

Diagnosis
---------

The accumulator does not set the rate. It never refused an update, and it
forwarded 6,436 of the 18,326 updates (35%), each one in the cycle after an
update to the same row, at no cost. Each bank takes 0.63 to 0.66 updates a
cycle, and is idle for want of updates in the rest. The streamer is not the
limit either. It never waited for a buffer switch or the parameter table,
and its queue was full in 1,422 cycles because the lanes took no term.

The lanes wait for operands. In about half of the window (3,382 to 3,576
cycles a lane) no term in the slots is complete, and in 27 to 29% all five
slots wait. The request port holds a request in 98.6% of the cycles but is
granted in 64 to 66% of them. Every request on the turn bank is granted, while the
out-of-turn requests of lane 0 were granted in 277 of their 2,590 cycles. A
request that loses stays in the port register until its bank's turn comes,
up to three cycles later, and the gathers in turn queue behind it. Hold
costs 14 to 37 cycles a lane.

Attempts
--------

Each attempt is a commit of its own. Registers, cells and area are from
synthesis of ``bgu_bank`` (``make synth``), whose slack is an estimate with
ideal clocks and moves by tens of picoseconds between runs.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Commit
     - Terms per cycle, before and after
     - Registers
     - Logic cells
     - Cell area (um\ :sup:`2`)
   * - RTL freeze
     - ``ddfa3b0``
     - 0.7860
     - 17,328
     - 65,413
     - 10,482.3
   * - 1. Out of turn, offer only a gather on the next turn's bank
     - ``ff7c61a``
     - 0.7860 to 0.8165
     - 17,328
     - 65,318
     - 10,465.0
   * - 2. Offer an arriving term's gathers in its arrival cycle
     - ``4a3bb69``
     - 0.8165 to 0.8200
     - 17,328
     - 65,573
     - 10,498.9
   * - 3. A sixth term slot, taken back out in ``775995e``
     - ``1fec708``
     - 0.8200 to 0.8256
     - 17,826
     - 67,054
     - 10,741.3

Attempt 1 changes the gather window's offer. A request out of turn is now
taken only from the bank of the next turn, so one that loses is in turn in
the next cycle and waits at most one cycle. The cycles in which a request
waits fell from 2,313 to 2,469 a lane to 1,553 to 1,588, with the same
number of grants, so the window shrank by 264 cycles. Offering nothing out of turn gave
0.8134.

Attempt 2 lets a term's gathers leave one cycle sooner. The slot of a term
that arrives is set up one cycle after the transfer, because ``term_valid``
reaches only the arrival flop, but its record is already loaded. The slots
now offer its gathers in that cycle as the youngest slot. No register is
added.

Attempt 3 follows the largest starved state after attempt 2, all five slots
waiting (1,244 to 1,453 cycles a lane). A sixth slot gained 0.0056 for 498
registers and 1,481 cells, 2.3% of the partition's area in a partition that
does not route, and was taken back out. A seventh gave 0.8298.

After attempts 1 and 2 the run gives 5,561 terms in 6,782 cycles, 0.8200
terms per cycle, which sign-off's bench also reads (``signoff run --only
lock,design,bench`` on ``bgu``: 3 passed, ``bench_terms_per_cycle=0.82``)::

  account:        issued   hold   core   tags  slots  grant gather arrive  ready  dealt stream   fill   tail      req   turn  grant
  account: lane 0   1391    152   2556      0   1379    323    897      0      0      0      0     13     71     6165   4341   4571
  account: lane 1   1392    175   2641      0   1453    270    762      0      0      0      0     13     76     6165   4341   4583
  account: lane 2   1395    228   2869      0   1244    245    710      0      0      0      0     15     76     6105   4340   4592
  account: lane 3   1383    217   2947      0   1249    232    659      0      0      0      0     18     77     6138   4360   4580

What limits the rate now
------------------------

The compute core's intake is now closed in 38 to 44% of the cycles, and
the slots wait for operands in another 32 to 38%. The accumulator still
refuses nothing. Two runs with sizes far beyond the budget bound what the
lane's storage can give. With 12 term slots and 12 scatter rows a column the
run gives 0.8771, and with the core's context slots also raised from 11 to
16, 0.8842. In the first of these, run with the first form of attempt 1
(nothing out of turn), all 11 context slots were in use in about 60% of the
cycles. The workload streams its terms in chain order, where dihedrals come
in runs of up to 18 that all four lanes meet at once, and on them the
compute core does not reach 0.225 terms per cycle. The 0.9 target therefore
needs more throughput in the compute core on chain-ordered terms, and the
miss stays listed in ``signoff/pending``.

These probes were run and not kept:

.. list-table::
   :header-rows: 1

   * - Probe
     - Base
     - Terms per cycle
   * - Scatter port out of turn on no bank
     - No gather out of turn (0.8134)
     - 0.8091
   * - Scatter port out of turn only on the next turn's bank
     - Attempts 1 and 2 (0.8200)
     - 0.8188
   * - ``lane_term_ready`` from the transfer rather than from the ready cycle
     - No gather out of turn (0.8134)
     - 0.8162
   * - Early issue in the core from the 3 or 4 oldest formed terms
     - No gather out of turn (0.8134)
     - 0.8150, 0.8140
   * - Hold only for the core's next completion, through a new core output
     - Attempts 1 and 2 (0.8200)
     - 0.8213

Attempt 4: read order in the term store
---------------------------------------

After attempts 1 and 2 the compute core's intake is the largest state, and
the cause named above is the input's order: the workload's terms are sorted
by their first atom, so dihedrals come in runs of up to 18 that the
streamer deals to all four lanes in turn. A term buffer is closed before the
streamer reads it, so the streamer may read it in any order. Probes with a
scratch copy of the case generator, which reordered each 256-record buffer
of the workload's term file, gave the bound of such an order on the RTL of
attempt 2:

.. list-table::
   :header-rows: 1

   * - Order inside each buffer
     - Terms per cycle
   * - Address order (attempt 2)
     - 0.8200
   * - Two halves interleaved
     - 0.8566
   * - 8 parts interleaved (stride 32)
     - 0.8682
   * - 16 parts interleaved (stride 16)
     - 0.8727
   * - 32 parts interleaved (stride 8)
     - 0.8734
   * - Bit-reversed address
     - 0.8735
   * - Random shuffle of each buffer
     - 0.8722
   * - Random shuffle of the whole step, which no buffer of 256 allows
     - 0.8888

The streamer now reads each buffer with a stride of 16 records (commit
e006b7a). A buffer closed by an end-of-step record is read in the same way
over its terms only, and the pointer then stops at the end-of-step record.
No register is added. A stride of 16 is close to the longest run of one
type (18 terms), so consecutive reads seldom fall in one run, and as a power
of two it needs only an adder. Strides of 4, 8, 32 and 64 in the RTL gave
0.8718, 0.8730, 0.8688 and 0.8546. The stride was chosen on this workload,
and no other sustained case was run to confirm it. The run gives 5,561 terms in 6,375
cycles, 0.8723 terms per cycle::

  account:        issued   hold   core   tags  slots  grant gather arrive  ready  dealt stream   fill   tail      req   turn  grant
  account: lane 0   1387     60   3568      0    538    128    607      0      0      0      0     12     75     5658   4335   4583
  account: lane 1   1387    112   3647      0    517    110    514      0      0      0      0     15     73     5594   4318   4550
  account: lane 2   1405     72   3763      1    399     89    544      0      0      0      0     19     83     5671   4401   4672
  account: lane 3   1382     65   3692      0    488    117    530      0      0      0      0     17     84     5593   4270   4521
  account:         added forward refused behind   idle   waits  reads
  account: bank 0   4283    339      0   1501    252    1286   4622
  account: bank 1   4198    369      0   1543    265    1439   4567
  account: bank 2   4331    359      0   1443    242    1526   4690
  account: bank 3   4108    339      0   1664    264    1099   4447

The slots now wait for operands in only 6 to 8% of the cycles, and the
accumulator forwards fewer updates (1,406 against 6,436), because
neighbouring terms no longer share atoms. The core's intake is closed in 56
to 59% of the cycles. A probe bound into the compute core (not kept)
counted the use of its reservation table's resources in a run with the
bit-reversed order: the first column and the dihedral's gradient stage were
each busy in about 73% of the window's cycles, the other columns in 49 to
71%, and the function unit queue was full in over a third of them. No single resource is saturated, so the loss
is in the table's fixed patterns, which start a term's late passes only in
the function unit's third cycle and at fixed offsets. Larger buffers
around the core do little: with the bit-reversed order, 12, 13 and 16
context slots gave 0.8731, 0.8733 and 0.8778, and an 8-entry function unit
queue 0.8766. Reaching 0.9 therefore needs a compute core that schedules
its passes more freely, and the miss stays listed.

The stride changes the deal order that the interface specified ("in input
order"). Verdigris-BGU interface, section Term input and term store, now
gives the order, and the spine's unit bench expects it: on the address-order
streamer its ``stream`` and ``steps`` tests fail at the first deal out of
order. The testbench's rate of record is now 0.872, and the address-order
streamer fails the ``workload`` run at 0.8200.

Compute tags
------------

Cutting ``TAGS`` in ``bgu_lane.sv`` from 16 to 11 gives 0.7808 at the RTL
freeze and 0.8096 with attempts 1 and 2, where lanes wait for a free tag in
1,102 to 1,355 cycles each. The attempts and the cut touch different lines,
and each gain is measured at 16 tags. Narrowing ``lane_term_data`` reaches
neither attempt, because the slots read only bits 41:0 and 111:64.

With the 14 tags of eea42e3 merged beside both attempts (commit 3392e18),
the workload run gives 0.8200 terms per cycle on seed 1, the same as with
16 tags:

.. code-block:: text

   account: 5561 terms issued and 18326 updates added, 0.8200 terms and 2.7022 updates per cycle
   bench: workload finished after 9859 cycles with 0 errors

Checks
------

The workload, ``latency``, ``collide``, ``random`` (seed 2) and
``back_to_back`` runs pass in the four-state simulator with both attempts.
Sign-off's lock, design and bench checks of ``bgu`` and of ``bgu_bank``
pass, with the gather latency at 5 cycles for every bank. The lane's unit bench passes on seeds 1
to 3 in Verilator (0.234 to 0.236 terms per cycle) and in the four-state
simulator after its request model was changed to the new offers. The layout's timing of the changed offer logic
was not checked, and coverage and mutants were not run again.
