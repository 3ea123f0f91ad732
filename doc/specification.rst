Verdigris-BGU specification
===========================

Verdigris-BGU is the bonded-force geometry unit of one compute tile of the
molecular dynamics accelerator. The chip carries 16 of them, one per tile.
Each unit evaluates the bond, angle and dihedral terms of the atoms that its
tile holds, while the tile's non-bonded pipelines run beside it. It is built
in ASAP7 for a 1,066.7 MHz core clock, as a top level (``bgu``) that holds a
crossbar spine and four placements of one hardened bank partition
(``bgu_bank``), with 23 SRAM macros. The plan counted about 110,000 placed
cells. The synthesized design holds 271,411 logic cells, four partitions
of 66,049 and a spine of 7,215 (``runs/second-placement.rst``, commit
eb8eb13), and the sizes below are derived from those figures.

What you see at the ports and registers, cycle by cycle, is specified in
Verdigris-BGU interface (``doc/interface.rst``), and the lane arithmetic in
Verdigris-BGU arithmetic.

Data flow
---------

You load the positions of up to 1,024 atoms over the atom input, and each
record is written into the position cache of bank ``index[1:0]``. Terms
arrive over the term input and are stored in a double-buffered term store
in the spine. The term streamer reads one 64-bit record per cycle, looks up
its force constants in the parameter table and deals the term, with its
parameter record, to one of four geometry lanes, one in each partition.

A lane gathers the positions of the term's atoms through the spine crossbar
from the banks that hold them. It forms the displacements with the
nearest-image correction, narrows them to 16-bit fixed point and runs them
through its vector unit (dot and cross products) and its function unit
(reciprocal square root, arctangent and the dihedral's cosine series). A
bond takes one pass, an angle two and a dihedral three. Each term in the
lane's compute core carries one of 12 tags, and the core shares one function
unit among the three term types. The lane then scatters one force and energy
update for each atom back through the crossbar to the atom's bank, where the
force accumulator adds it by read-modify-write in 32-bit fixed point.
Because integer addition is exact, the sums do not depend on the order in
which updates arrive. At the end of the step the force output drains one
record per atom.

Units and memories
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - Term store
     - Spine
     - Two buffers of 256 term records, filled from the term input
   * - Parameter table
     - Spine
     - 256 entries of 64 bits, written whole through a staging register
   * - Term streamer
     - Spine
     - Reads records with a stride of 16 in each buffer, drops bad terms and
       deals the rest to the lanes
   * - Crossbar
     - Spine
     - A gather arbiter and a scatter arbiter for each bank, each serving
       turn-bank requests first, and response steering by a delayed copy of
       the grant
   * - Atom loader and drain sequencer
     - Spine
     - Steer atom records to their bank, and merge the four banks' drains
       into the force output in index order
   * - Register block
     - Spine
     - Register port handshake across ``cfg_clk`` and ``clk``, core
       registers, reset synchronizers
   * - Geometry lane (``bgu_lane``)
     - Partition
     - Five term slots, 12 compute tags, the gather window, a scatter
       window of 19 entries, the compute core (``bgu_lane_compute``) and
       the latency monitors
   * - Position cache
     - Partition
     - Positions of the bank's 256 atoms, 96 bits each
   * - Force accumulator
     - Partition
     - 256 rows of ``{energy, fz, fy, fx}``, read-modify-write with
       forwarding, clearing sweep and drain

Every memory is a macro of the kit behind a wrapper in ``rtl/common/``. The
sizes below are taken from the kit's LEF files.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
     - Size (um)
     - Area each (um\ :sup:`2`)
     - Area in all (um\ :sup:`2`)
   * - ``fakeram_256x128``
     - 4
     - Position cache, one per partition
     - 16.72 x 84.00
     - 1,404.5
     - 5,617.9
   * - ``fakeregfile_128x64``
     - 16
     - Force accumulator, four per partition (rows 0 to 127 in one pair
       and rows 128 to 255 in the other, each pair 128 bits wide)
     - 8.36 x 33.60
     - 280.9
     - 4,494.3
   * - ``fakeram_256x64``
     - 3
     - Spine: the two term buffers and the parameter table
     - 16.72 x 42.00
     - 702.2
     - 2,106.7
   * - In all
     - 23
     -
     -
     -
     - 12,218.9

The kit gives these macros a typical Liberty view only (0.7 V, 25 C). The
flow derates them by 10% at every corner, and every figure that rests on
them (macro access and setup times, macro power, and the slack of paths
through them) is an estimate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 1,066.7 MHz (937.5 ps)
     - Locked to the tile memory's LPDDR5X command clock
     - 30 ps
     - 8 ps
   * - ``cfg_clk``
     - 250 MHz (4.0 ns)
     - Asynchronous to ``clk``
     - 120 ps
     - 8 ps

Timing is closed at SS, 0.63 V, 100 C with 5% OCV, and must also hold at
FF, 0.77 V, 0 C.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
     - Timed at sign-off
   * - ``func``
     - 0
     - 0
     - ``clk`` and ``cfg_clk`` at full rate, asynchronous
     - Yes
   * - ``shift``
     - 1
     - 1
     - Both at 100 MHz, timed together
     - Yes
   * - Capture
     - 0
     - 1
     - One pulse of one clock per capture cycle
     - No, see Scan

Every flop resets synchronously from an active-low reset, because the ASAP7
scan flops have no asynchronous reset. ``rst_n`` and ``cfg_rst_n`` each pass
a two-flop reset synchronizer on their own clock, and ``test_mode`` selects
the pin in place of the synchronizer so that a tester controls the reset
directly. Each ready output and ``cfg_ack`` is forced low by the synchronized
reset itself, so no transfer is taken on the edge at which a reset begins.
Datapath registers that need no reset have none. What a reset of either
domain alone does to the state and to an open register access is given in
Verdigris-BGU interface, section Resets.

Every register group of 8 bits or more that has a load enable is clocked
through an integrated clock gate (``bgu_clock_gate``, cell
``ICGx1_ASAP7_75t_R`` in the RTL) whose test enable is tied to ``scan_en``, so
gated registers shift. The layout swaps each gate for the stronger
``ICGx3_ASAP7_75t_R`` in the top and ``ICGx3_ASAP7_75t_SL`` in the partition
before the clock tree is built, since the smallest gate driving the root of
its gated tree took up to 55 ps. Single control flops and the port registers that a
crossbar grant holds use a D-input mux instead.

The register port crosses into ``clk`` by a request and acknowledge
handshake, each through a two-stage synchronizer (``bgu_sync``). Address and
data are held in the port register while the access is open, so they are
stable whenever the core samples them.

Step phases and gather timing
-----------------------------

A step runs through LOAD, COMPUTE and DRAIN. The conditions that start and
end each phase, and the ports that are ready in each, are given in
Verdigris-BGU interface, section Step phases. The next step's COMPUTE does
not start before the previous drain has sent ``force_last``, and
``atom_ready`` stays low from the last atom until the COMPUTE that uses
those positions has ended.

A gather takes a fixed 5 cycles from request to operand without contention,
the same for every bank including the lane's own, against a limit of 6. The
testbench's ``latency`` run measured 5 cycles from every lane to every bank
at commit 9575c1d. The edge-by-edge table is in Verdigris-BGU interface,
section Partition ports. The path has two one-cycle hops across the spine,
lane to bank for the request and bank to lane for the response, and a
scatter uses the same hop from the lane's scatter port register to the
bank's. Each hop is budgeted below.

Throughput
----------

The target is 0.9 terms per cycle sustained on the workload below. The
requirements set it for 6 multiplier columns and allow 0.75 with 3. The
design is built with 4 columns and is held to 0.9.

.. list-table::
   :header-rows: 1

   * - Term
     - Atoms
     - Vector-unit columns
     - Terms in the workload
   * - Bond
     - 2
     - 2
     - 1,023
   * - Angle
     - 3
     - 7
     - 1,872
   * - Dihedral
     - 4
     - 19
     - 2,666
   * - Mean per term
     - 3.30
     - 11.8
     - 5,561 in all

The column counts are the passes of Verdigris-BGU arithmetic, section
Passes.

Crossbar
~~~~~~~~

Every atom of a term costs one gather and one scatter. At 0.9 terms per
cycle the four lanes need 0.9 x 3.30 = 2.97 gathers and as many scatters per
cycle. Atoms interleave across the banks by ``index[1:0]``, so each bank's
position cache and accumulator see about 0.74 accesses per cycle, and each
lane must move 0.74 requests per cycle through each of its two crossbar
ports.

A lane with a single in-order request register behind a 4x4 round-robin
crossbar saturates near 0.66 requests per cycle, because a request that
loses arbitration blocks the requests behind it. The design review found
that this holds a synthetic 70-residue chain near 0.80 terms per cycle.
Each lane therefore offers, from its window of pending gathers (the open
atoms of its term slots) and from its window of pending scatters, the
oldest one whose bank is its turn bank, (lane + cycle) mod 4. When none is
in turn, the scatter window offers an update of the bank whose turn comes
first, and the gather window the oldest gather of the next cycle's
turn bank only, because a request that loses waits in the port register and
one for a later bank would block the gathers in turn behind it for up to
three cycles (commit ff7c61a). The four lanes' turn banks differ in every
cycle, so requests offered in turn do not contend with each other.

A request offered in turn can still lose to another lane's request that is
not, if the arbiters keep plain round robin. Each lane therefore drives a
turn bit with each port register (``lane_req_turn``, ``lane_sct_turn``,
from commit 16eca7c), and the spine's gather and scatter arbiters rank a
turn request above every other request and keep round robin among requests
of the same kind (commit a659fba). With this change the workload went from
0.693 to 0.773 terms per cycle, and the share of turn-bank gathers granted
in their first cycle from about 67% to 100% (commit a659fba, on the compute
core of that commit). The design review's queueing model gave about 0.88
requests per lane per cycle, which allows 0.88 x 4 / 3.30 = 1.07 terms per
cycle.

Accumulator
~~~~~~~~~~~

Terms of a chain share atoms. Each atom receives 3.30 x 5.43 = 17.9 updates
a step. Neighbouring terms in the input often share atoms and are dealt to
different lanes, so updates to one atom often reach its bank in consecutive
cycles. The accumulator must take one update per cycle in every case. It
reads the atom's row on the edge after the scatter port register, adds the
update and writes the row back on the next edge, and it forwards the new sum
when the next update hits the same row. This loop (two-port read, 32-bit
add, forwarding compare) has no spare cycle, and any stall on a collision
would come straight off the term rate. In the ``workload`` run it took
every update that the crossbar offered. It forwarded 35% of them when the
streamer read in input order, and 7.7% with the stride read order of the
term streamer (``runs/term-rate.rst``), because neighbouring terms then
reach the lanes 16 reads apart.

Compute core
~~~~~~~~~~~~

A multiplier column is a slice of three 16x16 multipliers in the vector
unit, so a lane has 3 x ``MUL_COLUMNS`` of them. The compute core was
rebuilt around one function unit that the three term types share (commit
0a6be4c). The function unit takes a term every third cycle. A term starts
its first passes, its entry into the function unit and its last passes as
each fits a reservation table of the columns and the function unit. The
core is built for ``MUL_COLUMNS`` of 3 or 4 only. Any other value stops
elaboration with an error in synthesis, the simulator and Verilator. The
schedule uses no more than four columns, and 5 or 6 used to build the
four-column core without notice. Its unit bench measured 0.270 terms per
cycle per lane at four columns with 16 tags and 0.146 at three, on a mix of
20% bonds, 35% angles and 45% dihedrals (commit 0a6be4c). Four lanes then
allow 1.08 terms per cycle at four columns and 0.58 at three. A build with
three columns therefore misses the requirements' 0.75 at three columns (the
workload gave 0.500, ``runs/first_synthesis.rst``), and 3 is kept only as a
smaller configuration for experiments, not as a product setting.

The core has no backpressure on its output. The lane's scatter window
stops it instead, through the core's registered ``hold`` input. At each
edge the window counts each column's entries as they will stand after that
edge (the entries in use, plus the updates written at the edge, less the one
that leaves for the scatter port), and sets ``hold`` for the next cycle when
a column has no free entry and a term inside the core uses that column. A
completion is taken only in a cycle without ``hold``, so a write never
finds its column full, and the assertion ``insert_into_free_entry`` checks
this on every testbench run. Before commit 19578a8 the window reserved an entry for every update
that the core could still deliver, which took 44 entries. The lane sizes
are now:

.. list-table::
   :header-rows: 1

   * - Resource
     - Size
     - Reason
   * - Term slots
     - 5
     - 4 slots gave 0.7627
   * - Compute tags
     - 12
     - 14 until commit bd5fe66, where 11, 12 and 13 tags gave 0.7808,
       0.7832 and 0.7852; with the stride read order, 12 keep the rate
       (see Measured rate)
   * - Scatter window, columns 0 to 3 (atom position in the term)
     - 6, 5, 5 and 3 rows, 19 entries
     - One row fewer in column 0, 1, 2 or 3 gave 0.7847, 0.7833, 0.7814
       or 0.7810, before the stride read order, which keeps the rate with 5
       rows in column 1 (see Measured rate). Column 3 takes dihedrals only
   * - Compute core's term slots (context store)
     - 11
     - 10 slots gave 0.7822 and 9 gave 0.7768
   * - Function unit queue
     - 4 entries
     - 2 entries gave 0.7015. The depth must be a power of two

The slots and the scatter window were first sized on the lane bench's
sustained run with the first compute core (commit 19578a8). Every size was
then measured on the testbench's ``workload`` run at commit 4319f6f, one
size changed at a time, on seeds 1 to 3 of the four-state simulator. The
seeds differed by one cycle at most, and the sizes of that commit gave
0.7860 terms per cycle (5,561 terms in 7,075 cycles). Each size above is
the smallest that keeps that figure, and the reasons give terms per cycle of
the whole block. Tags were 16 until this measurement, and 14 to 16 give the
same figure. The tags and column 1 were measured again with the stride read
order and cut at commit bd5fe66 (see Measured rate).

Measured rate
~~~~~~~~~~~~~

The testbench's ``workload`` run gives the sustained rate of the whole
block:

.. list-table::
   :header-rows: 1

   * - Commit
     - Design
     - Terms per cycle
     - Record
   * - 03099fc
     - First compute core, 4 columns, round-robin arbiters
     - 0.700
     - ``runs/first_synthesis.rst``
   * - a659fba
     - First compute core, turn priority in the arbiters
     - 0.773
     - Commit a659fba
   * - 844449a
     - Rebuilt compute core, 3 columns
     - 0.500
     - ``runs/first_synthesis.rst``
   * - 844449a
     - Rebuilt compute core, 4 columns
     - 0.785
     - ``runs/first_synthesis.rst``
   * - 9575c1d
     - As built, 4 columns
     - 0.785 (5,561 terms in 7,083 cycles, seed 1)
     - ``workload`` run at that commit
   * - 6ffb769
     - RTL freeze
     - 0.786 (5,561 terms in 7,075 cycles, seed 1)
     - ``runs/term-rate.rst``
   * - 4a3bb69
     - Gathers out of turn only on the next turn's bank, and offered in the
       term's arrival cycle
     - 0.820 (5,561 terms in 6,782 cycles, seed 1)
     - ``runs/term-rate.rst``
   * - e006b7a
     - Each term buffer read with a stride of 16 records
     - 0.872 (5,561 terms in 6,375 cycles, seed 1)
     - ``runs/term-rate.rst``
   * - bd5fe66
     - 12 tags and 5 rows in scatter column 1
     - 0.872 (5,561 terms in 6,376 cycles, seeds 1 to 3)
     - ``runs/partition-density.rst``

The ``workload`` run is one chain. On the mix, 26 chains of the project's
generator built as Workload below describes give 0.843 to 0.881 terms per
cycle, median 0.869, and 15 of them are below the ``workload`` chain's
0.872 (``scripts/term_rate_chains.py``, ``runs/term-rate-chains.rst``). The
block misses the 0.9 target by 0.019 to 0.057 terms per cycle on the mix,
and the miss is an open item of sign-off. The records make three causes
unlikely. The multiplier columns are not the limit on the whole mix,
because the first core ran as fast with 4 columns as with 6. In a run of
dihedrals four columns bound a lane at one term in 4.75 cycles (19 column
passes, 0.21 terms per cycle), which bounds the block at 0.84, and the
rebuilt core cannot use more than four columns; the core's schedule holds
a lane below that bound, at one dihedral in about 7.1 cycles, so a step of
dihedrals alone runs at 0.562 terms per cycle
(``runs/term-rate-chains.rst``). The
crossbar's turn order is not the limit, because every turn-bank gather was
granted in its first cycle at commit a659fba. The compute core alone is not
the limit, because its schedule allows 1.08 terms per cycle on four lanes.
The cycle accounting of ``runs/term-rate.rst`` located the loss at RTL
freeze in the lanes' gathers. The accumulator refused no update and the
streamer never waited, but in half of the cycles no term in a lane's slots
had its operands, because a gather request that lost arbitration blocked the
request port for up to three cycles. The two changes above took the rate to
0.820. The compute core then limited the rate on chain-ordered terms, where
the dihedrals come in runs that every lane meets at once. Reading each term
buffer with a stride of 16 records deals those runs mixed with other terms
and took the rate to 0.872. The core's intake is then closed in 56 to 59%
of the cycles, although none of its columns or stages is busy in more than
about 73% of them: the fixed patterns of its reservation table, not a
single resource, set what is left. A random order of the whole step gave
0.889, and larger buffers around the core under 0.878. A sixth term slot
gave 0.826 before the stride, for 498 registers, and was not kept.
The lane sizes, measured on the rebuilt core at the RTL freeze (commit
4319f6f, see Compute core), are none of them larger than the rate then
needed. With the stride read order, one size fewer at a time still costs
rate for the term slots (4 gave 0.866), the context slots (10 gave 0.864)
and scatter columns 0, 2 and 3, but 12 tags (0.873) and 5 rows in scatter
column 1 (0.876) keep it, and both together give 0.8722. Commit bd5fe66
cut both, which takes 226 flops out of each partition, for the 46% outline
(see Sizes; ``runs/partition-density.rst``).

The stride helps input in which runs of one type are shorter than the
buffer. An input whose types repeat every 16 records, such as 9 dihedrals
and 7 angles in turn, is read as one long run of each type. During the run
of dihedrals the block runs at the rate of dihedrals alone, 0.562 terms per
cycle, and such input gives 0.709 to 0.716 as a whole
(``runs/term-rate-chains.rst``).

.. note::

   ``MUL_COLUMNS`` is 4, chosen at the first synthesis
   (``runs/first_synthesis.rst``, commits 03099fc and 82ec5d0). Four
   columns kept the rate of six (0.700 against 0.702 terms per cycle) with
   5,009 fewer cells, and three cut the rate to 0.450. On the rebuilt core
   four columns give 64,694 cells and 0.785 terms per cycle against 60,344
   cells and 0.500 for three (commit 844449a). The RTL of ``bgu_bank`` and
   ``bgu_lane`` defaults to 4 (commit 16eca7c), and the top instantiates
   the partitions without an override (commit 5cbc2cc).

Workload
--------

The sustained run uses a synthetic polypeptide-like chain of 1,024 atoms,
built from residue templates with hydrogens, whose bonded terms are taken
from its bond graph as a force field would take them. It has 1,023 bonds,
1,872 angles and 2,666 dihedrals, about 1.0, 1.8 and 2.6 per atom, which is
typical of the bonded terms of protein force fields. The 5,561 terms are
streamed in chain order, and the streamer reads them as 21 full buffers and
one of 185 terms, each with a stride of 16. At 0.9 terms per cycle they would take about 6,180
cycles of COMPUTE, and at commit 9575c1d ``STEP_CYCLES`` reads 7,077. The
chain is written by the project's own generator (``tests/gen/chain.py``,
through ``tests/gen/bgu_cases.py``), and no outside structure or data set
is used. The testbench's ``workload`` run prints the rate as ``FIGURE
terms_per_cycle`` and gives the activity for power analysis.

Floorplan
---------

The die is 1.40 times as tall as it is wide. The spine runs north-south
through the middle and the partitions sit in pairs on either side.

.. list-table::
   :header-rows: 1

   * - Instance
     - Position
     - Orientation
     - Pin edge
   * - ``u_bank0``
     - Southwest
     - MY
     - East
   * - ``u_bank1``
     - Southeast
     - R0
     - West
   * - ``u_bank2``
     - Northwest
     - MY
     - East
   * - ``u_bank3``
     - Northeast
     - R0
     - West

Every partition's pins face the spine. The channel between the north and the
south partition of a pair is 10.0 um wide, within the 12 um limit. A
top-level strip 12.1 um tall runs along the south edge under the south pair.
It holds the port buffers, the clock entry and the southwest-corner ports,
because the top has no horizontal signal layer over a partition.

Inside a partition the four register files stand in one column along the far
edge (4 x 33.6 = 134.4 um of macro, about 144 um with the halos between
them), centred on the partition's height. The position cache stands in a
column between the lane logic and the accumulator logic, each with its pins
toward the spine side. The crossbar pins sit at the middle of the
spine-facing edge, with the load, drain and term pins beside them. In the
spine the two term store buffers stand back to back at the south end, with
their pins toward the logic on either side, and the parameter table stands
above the western one. No macro stands in the crossbar's region.

Sizes
~~~~~

The plan sized the partition from an estimate of 24,000 cells, which gave an
outline of 75.7 x 150 um and a die of 221 x 322 um. That estimate does not
hold. At the first RTL freeze the partition synthesized to 65,413 logic
cells, 2.7 times the estimate, while its cells average about 0.16
um\ :sup:`2`, close to the plan's 0.15. The outline therefore follows the
synthesized area at 54% utilization, with every flop that goes on a scan
chain counted at the area of its scan twin, since the layout flow swaps them
in after the floorplan. The height is chosen so that the die keeps its 1.4:1
shape. The figures below are those of the synthesis at the first freeze
(6ffb769) and at the second (3392e18, see RTL freeze).

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - First freeze
     - Second freeze
   * - Standard cells
     - Synthesized cells with every chained flop counted as its scan flop
     - 65,413 cells, 17,328 flops, 11,745.5 um\ :sup:`2`
     - 66,594 cells, 17,242 flops, 11,816.3 um\ :sup:`2`
   * - Macros
     - 1,404.5 + 4 x 280.9
     - 2,528.1 um\ :sup:`2`
     - 2,528.1 um\ :sup:`2`
   * - Outline area
     - (cells + macros) / 0.54
     - 26,432.6 um\ :sup:`2`
     - 26,563.7 um\ :sup:`2`
   * - Partition height h
     - Solves 2h + 22 = 1.4 (2 x area / h + 70), rounded up to whole
       0.27 um rows, at least 150 um for the register-file column
     - 212.49 um (787 rows)
     - 213.03 um (789 rows)
   * - Partition width
     - Area / h, rounded up to the 0.432 um grid
     - 124.416 um
     - 124.848 um

In the height's equation, 22 um is the south strip and the channel, and
70 um the spine. The die then follows:

.. list-table::
   :header-rows: 1

   * - Dimension
     - Derivation
     - Plan (um)
     - First freeze (um)
     - Second freeze (um)
   * - Partition
     - From the outline above
     - 75.7 x 150
     - 124.416 x 212.49
     - 124.848 x 213.03
   * - Spine width
     - From its routing, rounded up to the 0.432 um grid
     - 70
     - 70.416
     - 70.416
   * - Die width
     - Two partitions and the spine
     - 221
     - 319.248
     - 320.112
   * - Die height
     - Strip (12.096), two partitions and the channel, rounded up to whole
       rows
     - 322
     - 447.12
     - 448.47
   * - Aspect
     - Height over width
     - 1.46
     - 1.40
     - 1.40

The second freeze's outline is 0.6% over the area that the specification's
limits lock (26,438 um\ :sup:`2` for the partition and 142,743
um\ :sup:`2` for the top). The cuts after the first freeze took 86 flops
off, but synthesis now names array registers bit by bit, so that sign-off
can pair them with the RTL, and its cell count moves by about 1,000 cells
between equivalent inputs. Both areas stand as open goals in
``signoff/pending``.

The partition does not route cleanly at this outline. Its wires need about
10 to 15% more horizontal tracks than M2, M4 and M6 give in the lane logic,
and the router leaves violations, as recorded in
``runs/partition-routing.rst``.

The flow therefore builds the partition at 42% utilization, the same
derivation with 0.42 in place of 0.54 (``runs/partition-region.rst``). With
the wire-priced synthesis of f98fd66 (66,570 logic cells, 11,964.2
um\ :sup:`2` with scan flops counted) that gives 888 rows, a partition of
144.288 x 239.76 um (34,594 um\ :sup:`2`) and a die of 358.992 x 501.66
um, 1.40 times as tall as wide. At 50% and 54% the partition did not route
clean. Since commit bd5fe66 the flow builds it at 46%, with the lane cut to
12 tags and 5 rows in scatter column 1 (63,712 cells, 17,024 flops, 10,395.8
um\ :sup:`2` in synthesis), the lane straps narrowed to 0.12 um and a
placement density of 0.50: 843 rows, a partition of 135.648 x 227.61 um
(30,875 um\ :sup:`2`) and a die of 341.712 x 477.63 um (163,212
um\ :sup:`2`), 1.40 times as tall as wide. These are 17% and 14% over the
locked areas, and both stay open goals. At 46% the partition routes clean
and drops 0.81%, as at 42%, and it meets timing with the layout tool's own
routed-database repair and a shift ECO that is also timed in function
(``runs/partition-density.rst``). At 44% and 46% with a density of 0.52 or
0.54 the router left violations.

The spine needs 1,042 + 2,106.7 = 3,149 um\ :sup:`2`, its cells at the
first synthesis (``runs/first_synthesis.rst``) and its macros, which fills
about 10% of the 70.4 um wide strip that runs the die's height. Its width comes from its routing.
The timed buses that cross the spine north-south, between the south
partitions' crossbar pins and the arbiters at mid-height, are counted
below, with the static buses of the north pair added on the assumption that
the register block sits at the south end beside the register port.

.. list-table::
   :header-rows: 1

   * - Buses across the spine
     - Wires
   * - Crossbar buses of ``u_bank0`` and ``u_bank1`` (``lane_req_``,
       ``lane_rsp_``, ``lane_sct_``, ``bank_req_``, ``bank_rsp_``,
       ``bank_sct_``), 2 x 494
     - 988
   * - Term, load and drain buses of ``u_bank2`` and ``u_bank3``
       (``lane_term_``, ``bank_load_``, ``bank_drain_``), 2 x 327
     - 654
   * - ``ctl_`` and ``mon_`` of ``u_bank2`` and ``u_bank3``, 2 x 179
     - 358
   * - In all
     - 2,000

A 70.4 um spine holds 1,956 M3 tracks (36 nm pitch), 1,467 M5 tracks
(48 nm) and 1,100 M7 tracks (64 nm), 4,523 in all. With about 14% of each
layer given to power straps and the router's global-routing derating of
25%, about 2,900 remain, so the spine's vertical routing is about 69% full.
At the first placement (``runs/top-first-placement.rst``, commit 0169feb)
the global route of the top left 41 gcell edges 43 tracks over the derated
capacity, all with free tracks. The top has not been routed on the current
die.

Partition pins
~~~~~~~~~~~~~~

Every partition pin sits on the 212.49 um spine-facing edge. Counted from the
partition port table in Verdigris-BGU interface:

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
   * - ``lane_req_``, ``lane_rsp_``, ``lane_sct_``
     - 13 + 97 + 141 = 251
   * - ``bank_req_``, ``bank_rsp_``, ``bank_sct_``
     - 9 + 97 + 137 = 243
   * - ``lane_term_``, ``bank_load_``, ``bank_drain_``
     - 92 + 105 + 130 = 327
   * - ``ctl_``
     - 111
   * - ``mon_``
     - 68
   * - Clock, reset and test
     - 8
   * - In all
     - 1,008

The term bus carries only the fields that a lane reads. Bits 41:0 of
``lane_term_data`` are bits 41:0 of the term record (the four atom indices
and the low two type bits), and bits 89:42 are bits 47:0 of the parameter
record. Type bit 42 is zero in every term that is dealt, the streamer has
already used the parameter index, and no term type uses parameter bits
63:48, so the spine drops them and 38 pins of the 128-bit bus are saved.
The turn outputs ``lane_req_turn`` and ``lane_sct_turn`` added two pins to
the 1,044 of the plan. The edge offers 4,427 M4 tracks (48 nm pitch) and
3,320 M6 tracks (64 nm), 7,747 in all, so the pins take about one track in
eight. The flow places pins on every second M4 and M6 track, clear of the
M6 power straps, in groups from the middle of the edge outward, with the
494 crossbar pins innermost. Of the edge's 3,554 such slots, that puts the
1,008 pins on about 62 um of the edge and the crossbar pins on about 30 um
at its middle.

Timing budgets
--------------

The one-cycle hop across the spine is split from the mean clock arrival at
the port registers:

.. list-table::
   :header-rows: 1

   * - Segment
     - Share
     - Budget (ps)
   * - Partition output, port register to pin
     - 15%
     - 140.6
   * - Spine, pin to pin with the arbiter and steering
     - 50%
     - 468.8
   * - Partition input, pin to port register with setup
     - 15%
     - 140.6
   * - Reserve
     - 20%
     - 187.5

.. list-table::
   :header-rows: 1

   * - Reserve item
     - Budget (ps)
   * - Setup uncertainty
     - 30
   * - Skew between any two partitions' port registers, at most
     - 50
   * - OCV on the unshared clock, 5% of each of two branches of about
       550 ps
     - 55
   * - Margin for the refinement after the first placement
     - 52.5

The longest hops are the far-diagonal request (lane 0 to bank 3), the
response on the way back, and the grant's round trip from a lane to an
arbiter at mid-height and back. On the current die each is about 280 um of
spine wiring (230 um on the plan's die), so the spine's 468.8 ps must cover
that wire and the four-way arbiter. The partition budgets are written once
for the one abstract and take the worst of the four instance positions, so
they hold in both orientations. The flow refines them after the first
placement.

The partition's ports are budgeted by interface group (commits fbef32c and
d922270). The external delay is counted from the mean clock arrival at the
port registers.

The partition's own timing check charges three items of the reserve to its
port paths: the setup uncertainty of 30 ps, the 5% OCV on both its clock
branches (the port register's and the mean reference's) and the distance of
the port register's clock from the mean. At a 15% share the partition then
kept 140.6 - 30 = 110.6 ps for the register's clock-to-output, the output
buffer and the OCV, which no placement met: in the first run with the port
registers beside the pins (``runs/port-budgets.rst``), the drain and scatter
outputs still took 112 to 135 ps from the register's clock pin to the port,
and the output classes missed by up to 54 to 74 ps after the clock tree.
The refinement after placement therefore gives each partition side its 15%
with the reserve items that its own check charges: the uncertainty (30 ps),
its half of the OCV (27.5 ps) and 22 ps for the distance of its port
registers from their mean, 220.3 ps or 23.5%. The spine keeps its 50%:

.. list-table::
   :header-rows: 1

   * - Segment
     - Share
     - Budget (ps)
   * - Partition output, as its own check counts it
     - 23.5%
     - 220.3
   * - Spine, pin to pin with the arbiter and steering
     - 50%
     - 468.8
   * - Partition input, as its own check counts it
     - 23.5%
     - 220.3
   * - Left of the reserve
     - 3%
     - 28.1

A flat check charges the uncertainty once, the OCV on both unshared
branches (55 ps) and the real skew between the two partitions (at most
50 ps), so it allows 937.5 - 30 - 55 - 50 = 802.5 ps of data delay. A hop
that meets both partitions' checks and the spine's uses at most
(220.3 - 57.5) x 2 + 468.8 = 794.4 ps of it, which leaves 8.1 ps. A 24%
share would leave -1.25 ps on the far-diagonal hop and on a grant that one
lane's request sets for another's, because neither partition's own check
charges the skew between partitions.

The budgets by interface group:

.. list-table::
   :header-rows: 1

   * - Ports
     - Interface
     - External delay
     - Left to the partition
   * - Every ``lane_`` port but ``lane_term_data``, the ``bank_req_`` and
       ``bank_sct_`` inputs and every ``bank_`` output
     - Crossbar, term handshake and drain
     - 76.5% (717.2 ps)
     - 23.5% (220.3 ps)
   * - ``lane_term_data`` inputs
     - Term records
     - 72% (675.0 ps)
     - 28% (262.5 ps)
   * - ``rst_n``, ``ctl_``, ``bank_load_`` and ``bank_drain_ready``
       inputs, ``mon_`` outputs
     - Step registers, atom loads, status
     - 50% (468.8 ps)
     - 50% (468.8 ps)
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - Test
     - 40% (375 ps)
     - 60% (562.5 ps)

The step registers, the atom loads and the drain's ready leave spine
registers and pass no logic in the spine, so their wire may take half the
period. The term data leaves the term streamer's output register and
passes no logic either, but crosses the spine from its south end to the far
partition, so it does not fit half the period. It crosses no second
partition, so the hop's split does not bind it. Flat at the slow corner on
the layout of 66fa95b (``runs/partition-setup.rst``), the latest term data
pin (``u_bank3/lane_term_data[76]``) was reached 61.8% of the period after
that partition's mean late clock arrival, and the worst term path met the
clock by 171.2 ps. Inside the partition the same data bits
carry the hold padding that their 20 ps minimum needs: three buffers took
119.7 ps at the slow corner on ``lane_term_data[54]``, and the partition's
own check missed by 2.1 ps (sign-off at 66fa95b) and 10.6 ps (the flow's
final report at 710d8ef) on these inputs. The term data is given 72%,
which leaves the partition 262.5 ps and the spine 10.2% (96 ps) over the
latest arrival measured. ``make measure-flat`` measures that arrival at
every term data pin of every instance and fails above 72%. The
term valid stays with the hops, since the streamer's arbiter forms it from
every lane's ready, which makes it a path between two partitions. The box lengths are registered at the partition's pins (commit
d922270). They are copied when COMPUTE starts, at least eight cycles before
the first term reaches the nearest-image correction, so the extra cycle
changes no result, and the correction no longer shares a cycle with a
50% input. At commit d062703 that path held 484 of the partition's 1,805
failing endpoints (``runs/second-placement.rst``).

Synthesis leaves a late margin of 12% over the layout's derate (commit
dc3a5bf). It was raised from 5% because the accumulator's loop and the
function unit met the synthesis estimate by a few picoseconds and then
missed by 81 ps after placement. The higher margin costs 1,355 cells in the
partition. After placement at commit eb8eb13, with ideal clocks, the
partition missed the clock by 41.3 ps and the top met it by 101.9 ps
against the partition's placed abstract (``runs/second-placement.rst``).
The partition's remaining misses are the scatter grant into the scatter
port register and paths inside the function unit.

The stream, register and test ports take their external delays from the
specification's limits. The share left inside the block is the period less
the external delay and the setup uncertainty:

.. list-table::
   :header-rows: 1

   * - Ports
     - Period
     - External delay
     - Inside the block
   * - ``term_*``, ``atom_*``
     - 937.5 ps
     - 420 ps
     - 487.5 ps
   * - ``force_*``
     - 937.5 ps
     - 375 ps
     - 532.5 ps
   * - ``cfg_*``
     - 4.0 ns
     - 2.0 ns
     - 1.88 ns
   * - ``scan_*``, ``test_mode``
     - 937.5 ps
     - 40% (375 ps)
     - 532.5 ps
   * - Every port in ``shift``
     - 10 ns
     - 40% (4.0 ns)
     - 5.97 ns (5.88 ns on ``cfg_*``)

Ports are driven by ``BUFx4_ASAP7_75t_L`` and drive 10 fF. Port budgets
count from the mean clock arrival at the port registers, so the clock tree's
insertion delay does not reduce them, but the port registers must stay near
that mean.

Minimum delays
~~~~~~~~~~~~~~

Every partition input leaves a register, in the spine or in another
partition, so no input can change sooner than that register's
clock-to-output plus the spine's shortest path. The partition's minimum
input delays are set from the earliest arrivals measured flat at the fast
corner, against each instance's mean early clock arrival, and keep about two
thirds of them. They are written once for the one abstract from the earliest
of the four instances, so they hold in both orientations (R0 and MY):

.. list-table::
   :header-rows: 1

   * - Partition inputs
     - Earliest arrival, flat, fast corner
     - Minimum delay
   * - ``lane_req_grant``, ``lane_rsp_*``, ``lane_sct_grant``,
       ``bank_req_*``, ``bank_sct_*`` (crossbar)
     - 149.8 ps (``u_bank3/bank_req_index[7]``)
     - 100 ps
   * - ``lane_term_*``
     - 80.8 ps (``u_bank0/lane_term_data[39]``); 31.9 ps at release 1.0;
       24.2 ps (``u_bank0/lane_term_data[26]``) with the upsized clock gates
     - 20 ps
   * - ``rst_n``, ``ctl_*``, ``bank_load_*``, ``bank_drain_ready``
     - 89.4 ps (``u_bank0/ctl_box_y[28]``); 31.9 ps at release 1.0; 18.5 ps
       (``u_bank1/bank_load_data[87]``) with the upsized clock gates
     - 12 ps
   * - The same step inputs in ``shift``
     - As in ``func``
     - 12 ps
   * - Every other input in ``shift`` but ``scan_in``
     - 89.4 ps; 31.9 ps at release 1.0
     - 20 ps, the crossbar inputs 100 ps
   * - ``scan_in`` in ``shift``
     - Not measured in ``shift``
     - 0

The arrivals were measured flat on the routed RTL freeze build, with the
trees of both levels in place and extracted parasitics
(``runs/rtl-freeze-signoff.rst``), so they include the skew between the
spine's registers and each partition's. ``make measure-flat`` measures them
again on every build and fails when an arrival falls below its minimum.
At release 1.0 (commit 393f497) the spine's clock reached its registers
37 ps earlier than at the freeze, since the trunk was aimed at the middle of
the partition's tree, and 85 term and step inputs arrived 31.9 to 49.6 ps
after the reference, under the first minimum of 50 ps
(``runs/closure-build.rst``). Their minimum became 20 ps, two thirds of that
earliest arrival, as for the other inputs. With the partition's clock gates
upsized (``runs/partition-setup.rst``), the partition's tree is about 30 ps
shorter, and flat at the fast corner four bits of ``u_bank1/bank_load_data``
arrived 18.5 to 19.8 ps after the reference, so the step inputs' minimum is
now 12 ps, two thirds of 18.5 ps. The term inputs, whose earliest arrival was
24.2 ps in the same run, keep 20 ps, 83% of it and 4.2 ps under it, against
the two-thirds rule: a lower minimum would pad their data paths further,
and setup binds those paths. Outputs keep a minimum delay of 0, so that an output
never changes before the clock edge. What the capture side beyond a
partition output needs is repaired in the top and signed off against the
partition's timing views. The test inputs are held constant in ``func``
and keep 0. Before these minimums, the partition's hold repair padded its
inputs for arrivals that cannot occur, with about 3,000 buffers and 128 ps
on the far-diagonal request.

The top holds its paths to these minimums itself. Its hold repair sees only
the hold arcs of the partition's fast view, so a top layout once put two
response bits of ``u_bank3`` 3.4 and 0.5 ps under their 100 ps minimum
while flat hold passed. The top's routed-database ECO therefore measures
every budgeted input at the fast corner from the arrival at the partition's
clock pin plus the partition's mean early register clock arrival behind it,
and buffers each input that arrives less than 5 ps past its minimum
(``runs/budget-eco.rst``).

Clock tree
----------

The clock enters at the southwest corner, runs along the south strip to a
riser west of the spine's memories and up to a hub halfway between the
partitions' clock pins, at the middle of their spine-facing edges. Branches
of equal length run from the hub to the four pins, so the nearer south pair
is delayed by wire to match the north pair. All four partitions carry the
same tree from their clock pin. The spine's registers, gates and memories
hang on one tap behind delay stages, aimed at the middle of the partition's
own tree. Macros hang on the register tree, not on a separate macro tree. In
the partition the five memories share one column buffer, fed from the tree
net that clocks them latest without passing the registers
(``runs/memory-clock.rst``).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Limit
   * - Insertion delay to every flop and macro
     - 595 ps
   * - Skew across both levels
     - 100 ps
   * - Skew between the port registers of any two partitions
     - 50 ps

At the first placement, on a 359.9 x 322.4 um die, the partition's own tree
took 249 to 276 ps and the top brought the partition's registers to about
545 ps (``runs/top-first-placement.rst``, commit 0169feb). On the RTL
freeze die (319.248 x 447.12 um) the routed tree of both levels gave 603.1
ps of insertion and 103.8 ps of skew flat at the slow corner
(``runs/rtl-freeze-signoff.rst``). On the 42% partition with upsized clock
gates (layout of d00db3a) they were 615.8 ps and 83.3 ps, 20.8 ps over the
insertion limit, set by the partition's memories on one long feed net
(``runs/partition-setup.rst``). With the memory column (39b0254, partition
rebuilt from its clock tree stage on that placement) they are 576.5 ps and
68.0 ps, the southwest partition latest, and the four partitions' port
registers lie within 4.4 ps (``runs/memory-clock.rst``). In release 1.1,
with the same partition and the top built after the stride read order, they
are 576.1 ps and 71.6 ps, with the port registers within 1.3 ps (the
``make signoff`` run of ff17e8a). In release 1.3, with the partition at 46% and the
die at 341.712 x 477.63 um, they are 547.3 ps and 60.1 ps, with the port
registers within 1.9 ps (the project checks of release 1.3,
``runs/release-1-3.rst``).

Power and IR drop
-----------------

The macro power figures are estimates for IR analysis. Standard-cell power
comes from the sign-off power analysis on the activity of the ``workload``
run.

.. list-table::
   :header-rows: 1

   * - Macro
     - Power each (mW)
     - Count
     - Power in all (mW)
   * - ``fakeram_256x128``
     - 6
     - 4
     - 24
   * - ``fakeregfile_128x64``
     - 4
     - 16
     - 64
   * - ``fakeram_256x64``
     - 3
     - 3
     - 9
   * - In all
     -
     - 23
     - 97

A partition's macros take 22 mW. The static drop is at most 3% on each
rail, shared as 1% inside the partition and 2% in the top, because the drops
of the two levels add. The top's analysis must carry each partition's full
power, its macros and its cells at the workload's activity, as current drawn
at the partition's M6 power pins. Note that the sign-off power check adds
each hardened instance's power from the partition's own run to the top.

The top is fed at points on its M9 straps on a 40 um grid for each rail,
which stands for the chip's bump array.

Layers and Vt mix
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Power
   * - Partition
     - M1 to M6
     - Grid ending in M6 straps, which are the partition's power pins
   * - Top
     - M1 to M7
     - M7 straps onto the partition pins, an M8 and M9 mesh, feed points on
       M9

M8 and M9 carry only power. SLVT cells may be at most 35% of the cells at
each level. LVT is not restricted.

Scan
----

The block has eight scan chains (``scan_in[7:0]``, ``scan_out[7:0]``), two
through each partition, and the spine's flops are stitched into the same
chains at the top level. Chains shift at 100 MHz with both clocks timed
together in ``shift``. The ``cfg_clk`` tree is about 500 ps shorter than the
``clk`` tree, so a lockup latch is placed at each change of clock domain
along a chain to avoid a hold failure in shift.

In the capture cycle the two clock ports must be driven separately, and only
one clock domain may be pulsed in any capture cycle. A path that crosses
between the domains and is shorter than the difference of the two trees'
insertion delays would otherwise race, and no sign-off mode times capture.
This is a pattern constraint for test integration.

RTL freeze
----------

The RTL was first frozen at commit 6ffb769, with a partition outline of
124.416 x 212.49 um and a die of 319.248 x 447.12 um. The changes below,
each with its reason, led to the second freeze at commit 3392e18, whose
outline is 124.848 x 213.03 um and die 320.112 x 448.47 um (see Sizes).
Later RTL changes need a reason from a report, a review or a failing test,
and each one is listed here with its reason.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - eea42e3
     - The lane has 14 compute tags instead of 16
     - The partition does not route at 54% (``runs/partition-routing.rst``),
       so storage that the term rate does not need is cut. The workload run
       gives 0.7860 terms per cycle with 14, 15 and 16 tags and less with
       13 (see Compute core). The other lane and compute core sizes were
       measured in the same way and kept
   * - 2657dce
     - ``lane_term_data`` is 90 bits instead of 128, and the term
       streamer's lookup register and deal queue keep only the bits that
       it sends
     - The same routing report. The partition never read term bits 63:42
       or parameter bits 63:48, so they cost 38 pins and 38 spine wires
       per partition and 108 spine registers (see Partition pins)
   * - e306e28
     - Elaboration stops with an error when ``MUL_COLUMNS`` is not 3 or 4
     - Values 5 and 6 built the four-column core without notice, so a
       build could claim columns that it does not have (see Compute core)
   * - ff7c61a
     - The gather window offers a gather out of turn only on the next
       cycle's turn bank
     - A request that lost arbitration held the request port for up to three
       cycles. The workload went from 0.786 to 0.8165 terms per cycle
       (``runs/term-rate.rst``)
   * - 4a3bb69
     - The term slots offer an arriving term's gathers in its arrival cycle
     - Every term held its slot one cycle longer than its record needed.
       The workload went from 0.8165 to 0.8200 (``runs/term-rate.rst``)
   * - e006b7a
     - The term streamer reads each buffer with a stride of 16 records
     - Runs of up to 18 dihedrals reached all four lanes at once. The
       workload went from 0.8200 to 0.8723 (``runs/term-rate.rst``)
   * - bd5fe66
     - The lane has 12 compute tags instead of 14, and scatter column 1 has
       5 rows instead of 6
     - The partition's outline misses its locked area. With the stride read
       order the workload keeps 0.8722 terms per cycle with both cuts
       (0.8723 before), and the 226 flops fewer let the partition route
       clean and meet timing at 46% instead of 42%
       (``runs/partition-density.rst``, see Sizes)
