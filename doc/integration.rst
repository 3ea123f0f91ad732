Verdigris-BGU integration notes
===============================

You place one Verdigris-BGU in each compute tile, beside the tile router and
the non-bonded pipelines. The block is a hardened top level (``bgu``) of
305.4 x 427.1 um at its latest placement (``runs/second-placement.rst``,
commit eb8eb13), with the spine running north-south and four placements of
the hardened bank partition (``bgu_bank``) on either side. Its term, atom
and force ports are on the south edge below the spine, and the register
port, both clocks, both resets and the test ports are at the southwest
corner. The block uses every metal layer up to M9, so the chip routes no
signal over it.

The plan's outline of 221 x 322 um no longer holds, because the partition
synthesizes to 2.75 times its estimated cell count. Until RTL freeze the
outline follows the partition's synthesized area at a fixed 1.4:1 shape, so
you should expect it to change.

The ports, records, registers and reset behaviour are specified in
Verdigris-BGU interface (``doc/interface.rst``). The sizes, budgets and
estimates behind these notes are derived in Verdigris-BGU specification
(``doc/specification.rst``).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Scan shift
   * - ``clk``
     - 1,066.7 MHz, locked to the tile memory's LPDDR5X command clock
     - 100 MHz from the tester clock
   * - ``cfg_clk``
     - 250 MHz, asynchronous to ``clk``
     - 100 MHz from the same tester clock as ``clk``

Both clocks enter at the southwest corner. Inside the block the ``clk`` tree
is limited to an insertion delay of 595 ps to every flop and macro. The
top's tree has not been built on the current outline, so the delay is not
yet measured. The stream ports are timed from the mean clock arrival at the
block's port registers, so the tile's registers on those ports must be
clocked at that same arrival.
Balance the tile's ``clk`` tree to the insertion delay that the block's
Liberty view reports at its clock pin.

Keep both clocks running while either reset is asserted, because every flop
in the block resets synchronously.

Resets
------

``rst_n`` resets the core and ``cfg_rst_n`` the register port. Both are
asynchronous and active low, and each passes a two-flop synchronizer on its
own clock, so assertion and release each take effect two edges after the pin
changes. Hold a reset low for at least three cycles of its clock so that the
synchronizer sees it. With ``test_mode`` at 1 the synchronizers are
bypassed and the pins reset the logic directly.

You may assert either reset alone, in the middle of traffic. No port accepts
a transfer on the edge at which its reset begins or while it lasts. After
``rst_n`` is released the block runs a clearing sweep of about 130 cycles,
during which ``term_ready`` and ``atom_ready`` stay 0 and register accesses
wait. No status bit shows the sweep. Software must then write
``ATOM_COUNT`` and the box lengths again, because a write that was
acknowledged around the reset can be lost to it. A register access that is
open across a core reset is acknowledged once. After ``cfg_rst_n`` is
released the port takes a new request once the core half of the handshake
is idle, and a host that holds ``cfg_req`` until it sees ``cfg_ack`` needs
no other wait. The full rules are in Verdigris-BGU
interface, section Resets.

Stream ports and the tile router
--------------------------------

The term input, the atom input and the force output are valid/ready
interfaces on ``clk`` that the tile router drives and takes. The router sits
alongside the block and gets a fixed share of each cycle at these ports, as
given in the specification, section Timing budgets (420 ps on the term and
atom ports and 375 ps on the force port). No ready output of the block
depends combinationally on a valid input. Each port is assumed to be driven
by a ``BUFx4_ASAP7_75t_L`` and to drive at most 10 fF, so a longer route on
the tile's side needs its own buffer.

The atom source must follow ``atom_ready``, which drops after a last-atom
record and stays low until the COMPUTE phase that uses those positions has
ended. The force sink may hold ``force_ready`` low for as long as it needs.
The next step's COMPUTE then waits, while terms and the next frame's
positions are still accepted.

Plan the tile's step time on the rate that the block reaches now, not on
its target. On the sustained workload it retires 0.785 terms per cycle
against the 0.9 of its specification (5,561 terms in 7,083 cycles at commit
9575c1d), and the miss is open (specification, Throughput).

Register port
-------------

The register port runs on ``cfg_clk``. The host holds ``cfg_req``, the
address and the data until ``cfg_ack`` pulses for one cycle, and an access
takes about ten ``cfg_clk`` cycles. The host's logic gets 2.0 ns of the
4.0 ns period on each direction of the port.

Hand-off views
--------------

``make views`` writes the views of each level into its own folder, where
``<level>`` is ``bgu`` or ``bgu_bank``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``build/views/<level>/<level>.gds``
   * - Abstract
     - ``build/views/<level>/<level>.lef``
   * - Timing model, slow corner (SS, 0.63 V, 100 C)
     - ``build/views/<level>/<level>.slow.lib``
   * - Timing model, typical corner (TT)
     - ``build/views/<level>/<level>.typical.lib``
   * - Timing model, fast corner (FF, 0.77 V, 0 C)
     - ``build/views/<level>/<level>.fast.lib``
   * - Netlist
     - ``build/views/<level>/<level>.v``
   * - Parasitics
     - ``build/views/<level>/<level>.spef``
   * - Constraints, functional mode
     - ``build/views/<level>/<level>.func.sdc``
   * - Constraints, scan shift
     - ``build/views/<level>/<level>.shift.sdc``

The Liberty views leave out the assumed port drivers, so their arcs start at
the pins. Each corner's view is written in a session of its own. The spine
pin order, the order of the partition pins along the spine-facing edge that
the spine's buses follow, is generated by the flow with the partition
abstract and copied with the views as ``bgu_bank.pins.csv``, beside the
partition's port budgets (``bgu_bank.toml``). The flat timing reports of
both levels go to ``build/views/flat/``.

At RTL freeze the partition's views carry its routing's violations and
slack (``runs/rtl-freeze-signoff.rst``), so they are not a production
abstract yet.

Port budgets
------------

The top's ports are budgeted from the mean clock arrival at the port
registers, so the clock tree's insertion delay does not reduce them. The
figures are in the specification, section Timing budgets. If you reuse the
partition abstract, its pins are budgeted by interface group, and the
budgets hold in both of its placed orientations:

.. list-table::
   :header-rows: 1

   * - Pins
     - Left to the partition
   * - Crossbar, term and drain (``lane_``, ``bank_req_``, ``bank_rsp_``,
       ``bank_sct_``, ``bank_drain_valid`` and ``bank_drain_data``)
     - 15% of the period, the partition's side of the one-cycle hop
   * - Step registers, reset, atom loads, drain ready and status (``ctl_``,
       ``rst_n``, ``bank_load_``, ``bank_drain_ready``, ``mon_``)
     - 50%
   * - Test (``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``)
     - 60%

Scan
----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Chains
     - 8 (``scan_in[7:0]`` to ``scan_out[7:0]``)
   * - Shift
     - 100 MHz, ``scan_en`` = 1, ``test_mode`` = 1
   * - Clock gates
     - Open in shift, through their test enable on ``scan_en``
   * - Changes of clock domain in a chain
     - Lockup latches inside the block
   * - Resets in test
     - Straight from ``rst_n`` and ``cfg_rst_n`` with ``test_mode`` = 1

Your test patterns must follow one rule in capture. Drive ``clk`` and
``cfg_clk`` as two separate tester clocks, and pulse only one of them in any
capture cycle. The ``cfg_clk`` tree is about 500 ps shorter than the
``clk`` tree, so a path that crosses between the domains and is shorter than
that difference would race if both clocks pulsed together. No sign-off mode
times capture, so this rule is the only protection, and your ATPG setup must
declare the two clocks as never pulsed together.

Power
-----

The block's supply nets are ``VDD`` and ``VSS``. Feed them at the block's
M9 straps, on a 40 um grid for each rail, which is where the block expects
the chip's bump array. The block holds its static drop within 3% of the
supply, measured from those feed points (1% inside each partition and 2% in
the top). The drop of the chip's own grid down to those points is outside
that share.

The SRAM macros are estimated at 97 mW in all (6 mW for each 256x128, 4 mW
for each 128x64 register file and 3 mW for each 256x64). Standard-cell power
comes from the sign-off power analysis on the sustained workload, which has
not been run yet.

Estimates
---------

The kit gives the SRAM macros a typical Liberty view only, which the flow
derates by 10% at every corner. Every figure that rests on those views is an
estimate: the access and setup times of the macros, the slack of paths
through them, the macro power and the IR drop that follows from it.

The block is not signed off. The partition does not route yet at its
current outline, so no routed or extracted figure exists for the block as
it now stands.
