Verdigris-BGU interface
=======================

Verdigris-BGU computes the bonded forces of one compute tile. You load the
positions of up to 1,024 atoms, stream in the bond, angle and dihedral terms
of a step, and drain one force and energy record per atom at the end of the
step. Configuration and the parameter table are reached through a register
port on its own clock. What the ports of the top (``bgu``) and of the
partition (``bgu_bank``) show is given here cycle by cycle where it matters,
and where two events can come in either order the outcome is given or the
order is said to be free. The arithmetic of the terms is given in the
document Verdigris-BGU arithmetic and in the reference model under
``model/``.

Conventions
-----------

All core ports are synchronous to the rising edge of ``clk``, and all
register port signals to the rising edge of ``cfg_clk``. Edges are counted
on the clock of the port in question. A transfer on a valid/ready interface
takes place on a rising edge at which both valid and ready are 1. A source
must not drop valid or change data while valid is 1 and ready is 0. No ready
output depends combinationally on a valid input, and ``force_valid`` does
not depend on ``force_ready``. The block keeps ``force_valid`` and its record
until the transfer, and only a core reset drops them earlier.

Data inputs are ignored while their valid is 0 and may then be unknown, and
so may ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` while ``cfg_req`` is 0.
An output is free while the signal that qualifies it is 0 (``force_data``
and ``force_last`` while ``force_valid`` is 0).

Fixed-point quantities use these units:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Unit
   * - Position coordinate
     - 32-bit unsigned
     - 2\ :sup:`-16` Å
   * - Box length
     - 32-bit unsigned
     - 2\ :sup:`-16` Å
   * - Force component, accumulated
     - 32-bit two's complement
     - 2\ :sup:`-12` kcal mol\ :sup:`-1` Å\ :sup:`-1`
   * - Energy, accumulated
     - 32-bit two's complement
     - 2\ :sup:`-12` kcal mol\ :sup:`-1`

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1,066.7 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``term_valid``
     - in
     - 1
     - clk
     - Term record offered
   * - ``term_ready``
     - out
     - 1
     - clk
     - A term buffer can take the record
   * - ``term_data``
     - in
     - 64
     - clk
     - Term record
   * - ``atom_valid``
     - in
     - 1
     - clk
     - Atom record offered
   * - ``atom_ready``
     - out
     - 1
     - clk
     - The position cache can take the record
   * - ``atom_data``
     - in
     - 128
     - clk
     - Atom record
   * - ``force_valid``
     - out
     - 1
     - clk
     - Force record offered
   * - ``force_ready``
     - in
     - 1
     - clk
     - Sink takes the force record
   * - ``force_data``
     - out
     - 128
     - clk
     - Force record
   * - ``force_last``
     - out
     - 1
     - clk
     - Marks the record of the last atom, qualified by ``force_valid``
   * - ``cfg_clk``
     - in
     - 1
     -
     - Register port clock, 250 MHz, asynchronous to ``clk``. It may stop
       while no access is open and neither reset is asserted
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``cfg_req``
     - in
     - 1
     - cfg_clk
     - Access request, held until acknowledged
   * - ``cfg_we``
     - in
     - 1
     - cfg_clk
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 16
     - cfg_clk
     - Byte address of a 32-bit register
   * - ``cfg_wdata``
     - in
     - 32
     - cfg_clk
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - cfg_clk
     - One-cycle acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - cfg_clk
     - Read data, valid while ``cfg_ack`` is 1 after a read
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, 0 in functional mode. At 1 the reset pins act without
       their synchronizers (see Resets)
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs, ignored while ``scan_en`` is 0
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs, free while ``scan_en`` is 0 (the RTL drives 0,
       the netlist the last flop of each chain)

Records
-------

Term record (``term_data``, 64 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 9:0
     - ``atom0``
     - First atom index
   * - 19:10
     - ``atom1``
     - Second atom index (the vertex of an angle)
   * - 29:20
     - ``atom2``
     - Third atom index
   * - 39:30
     - ``atom3``
     - Fourth atom index
   * - 42:40
     - ``type``
     - 0 bond, 1 angle, 2 dihedral, 7 end of step, 3 to 6 unknown
   * - 50:43
     - ``param``
     - Parameter table entry
   * - 63:51
     -
     - Reserved, ignored

A bond uses ``atom0`` and ``atom1``, an angle ``atom0`` to ``atom2`` and a
dihedral all four. Unused index fields are ignored, and the indices of one
term need not differ. Every step ends with an end-of-step record, whose other
fields are ignored.

Atom record (``atom_data``, 128 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31:0
     - ``x``
     - Coordinate, in [0, box length x)
   * - 63:32
     - ``y``
     - Coordinate, in [0, box length y)
   * - 95:64
     - ``z``
     - Coordinate, in [0, box length z)
   * - 105:96
     - ``index``
     - Atom index
   * - 126:106
     -
     - Reserved, ignored
   * - 127
     - ``last``
     - Last atom of the frame

A frame is any number of atom records, ending with one whose ``last`` bit is
set. An index loaded twice in a frame keeps the later position, and an
index at or above the atom count is stored like any other. An atom that a
frame does not load keeps the position of the last frame that did, through
resets too, so a position that was never written since power-up is unknown.

Force record (``force_data``, 128 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31:0
     - ``fx``
     - Force on the atom, x
   * - 63:32
     - ``fy``
     - Force on the atom, y
   * - 95:64
     - ``fz``
     - Force on the atom, z
   * - 127:96
     - ``energy``
     - The atom's share of the step's bonded energy

Parameter record (64 bits, one parameter table entry):

.. list-table::
   :header-rows: 1

   * - Term
     - Bits 15:0
     - Bits 31:16
     - Bits 47:32
     - Bits 63:48
   * - Bond
     - ``k``, unsigned, 2\ :sup:`-4` kcal mol\ :sup:`-1` Å\ :sup:`-2`
     - ``r0``, unsigned, 2\ :sup:`-12` Å
     - ignored
     - ignored
   * - Angle
     - ``k``, unsigned, 2\ :sup:`-6` kcal mol\ :sup:`-1` rad\ :sup:`-2`
     - ``theta0``, unsigned, π·2\ :sup:`-15` rad
     - ignored
     - ignored
   * - Dihedral
     - ``k1``, signed, 2\ :sup:`-10` kcal mol\ :sup:`-1`
     - ``k2``, signed, same unit
     - ``k3``, signed, same unit
     - ignored

Step phases
-----------

A step runs through three phases, LOAD, COMPUTE and DRAIN, and the unit then
returns to LOAD. The phase can be read in the ``STATUS`` register.

LOAD
   The atom input is ready. Each accepted atom record writes the atom's
   position into the position cache of bank ``index[1:0]``. The record with
   ``last`` set sets the positions-loaded flag, and ``atom_ready`` is 0 from
   the cycle after its transfer until the COMPUTE phase that uses these
   positions has ended, so a source that runs ahead cannot overwrite them.

COMPUTE
   COMPUTE starts at the edge after the later of two transfers: the frame's
   last-atom record and the previous step's ``force_last`` (after a reset,
   the last-atom record alone). At that edge the atom count and the three
   box lengths are copied from their registers, and the copies are used for
   the whole step and its drain. A write that the core performs after that
   edge takes effect at the next step, so a write acknowledged after the
   previous step's COMPUTE has started and before the frame's last atom is
   offered sets this step. The term streamer deals every stored term of the
   step to the four lanes, in the read order given under Term input and term
   store, and does not deal the end-of-step record. COMPUTE ends once the streamer has reached the end-of-step record,
   every term dealt before it has retired and every force update has been
   written into the accumulators. How many cycles this takes is free, and
   ``STEP_CYCLES`` reports it. At the edge that ends COMPUTE the
   positions-loaded flag is cleared and ``atom_ready`` returns to 1.

DRAIN
   The force output sends one record for each atom from index 0 to the atom
   count minus one, in index order, with ``force_last`` set on the last
   record. It sends one record a cycle while ``force_ready`` is 1. Each
   drained record is cleared to zero in the accumulator. DRAIN ends with the
   transfer of the last record, at whose edge the phase returns to LOAD.
   The atom input is ready during DRAIN, so the next frame's positions can be
   loaded while the forces are drained.

With S the edge that starts COMPUTE, COMPUTE ends at edge S +
``STEP_CYCLES``, and ``force_valid`` rises at edge S + ``STEP_CYCLES`` + 4.

The term input is independent of the phases. ``term_ready`` is 1 whenever a
term buffer has room, in any phase, so the next step's terms can be stored
while the current step computes or drains.

Term input and term store
-------------------------

The term store has two buffers of 256 records. The input fills one buffer
while the streamer reads the other. A buffer is closed when it holds 256
records or when an end-of-step record has been written into it, and the
streamer reads closed buffers only, so the first terms of a step wait until
256 records or the end-of-step record have arrived. When a buffer closes,
the input moves to the other buffer if that one is free, and otherwise
``term_ready`` is 0 until a buffer is freed. The streamer frees a buffer once
it has read every record of the buffer, and frees the buffer that holds the
end-of-step record at the edge that ends COMPUTE. A ``term_ready`` that is
0 for want of a buffer then rises at the next edge. A step can span any
number of buffers.

The streamer reads one record per cycle in COMPUTE, looks up its parameter
entry and deals the term with its parameter record to the next lane, in
round-robin order, that has a free term slot. It stalls when no lane has a
free slot, and for one cycle for each register port access that uses the
parameter table (a ``PARAM_HI`` write or a read of either word). The
streamer never reads an end-of-step record, or any address above it, and
does not leave it until the step has moved on to DRAIN.

The streamer reads each buffer with a stride of 16 records, so that a run
of terms of one type in the input reaches the lanes mixed with other types.
Let M be the number of term records in the buffer: the address of the
end-of-step record when the buffer holds one, and 256 otherwise. A buffer
whose 256th record is the end-of-step record therefore has M = 255. The streamer reads addresses 0, 16, 32 and so on while they
are below M, then 1, 17, 33 and so on, and ends with the class that starts
at address 15, or at M - 1 when M is below 16. For example, a buffer
closed by an end-of-step record at address 18 is read in the order 0, 16,
1, 17, 2, 3 and so on to 15. After the last term of a buffer that ends the
step, the streamer stops at the end-of-step record. A buffer of 16 terms or
fewer is read in address order. The terms of one buffer
therefore reach the lanes in this order, and the buffers of a step in
input order. The order does not change the drained sums. Where the
register port rewrites a parameter entry during COMPUTE, it changes which
terms see the new entry, which is free in any case.

A term is dropped and never reaches a lane when:

* its type is unknown (3 to 6), which sets ``ERROR.unknown_type`` and no
  other flag;
* an index that its type uses is equal to or greater than the atom count of
  the step, which sets ``ERROR.index_range``.

A dropped term contributes nothing and is not counted in ``TERMS_RETIRED``,
and the step goes on.

Forces and accumulation
-----------------------

Each term adds a force to each of its atoms and its energy to one or two of
them:

.. list-table::
   :header-rows: 1

   * - Term
     - Energy share
   * - Bond
     - ``atom0`` gets E minus floor(E/2), ``atom1`` gets floor(E/2)
   * - Angle
     - ``atom1`` (the vertex) gets E
   * - Dihedral
     - ``atom1`` gets E minus floor(E/2), ``atom2`` gets floor(E/2)

The accumulators add every update in 32-bit two's complement, wrapping on
overflow, so the drained sums do not depend on the order in which updates
arrive. The force and energy of each term are given by the reference model.
A term whose displacements do not fit the 16-bit operand range (any
component of a corrected displacement outside ±8 Å) is cancelled: it adds
nothing to any atom and sets ``ERROR.range``. A cancelled term is counted in
``TERMS_RETIRED``.

Register port
-------------

The port captures an access at a rising edge of ``cfg_clk`` at which
``cfg_req`` is 1, no access is open, the handshake of the previous access
has returned to idle in both domains and neither domain is in reset. At that
edge it captures ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``. Because you
cannot see that edge, hold ``cfg_req`` and the other inputs until
``cfg_ack`` is 1. ``cfg_ack`` is 1 for exactly one cycle. After a read,
``cfg_rdata`` holds the data in that cycle, and after a write it is free.
The port does not capture at the edge that ends the acknowledge cycle, so you
may leave ``cfg_req`` at 1 and present the next access right after the
acknowledge.

The request and the acknowledge each pass a two-stage synchronizer, and the
core performs the access in one ``clk`` cycle, in which a write takes effect
and a read samples its register. At the nominal rates of both clocks,
``cfg_ack`` is 1 in the fifth cycle after the capture edge, and a request
held at 1 is captured again two edges after the edge that ends the
acknowledge cycle, so back-to-back accesses take seven cycles each. These
counts change with the ratio of the clocks, and an access waits while the
core is in reset or in its clearing sweep, so a host must wait for
``cfg_ack`` rather than count cycles.

Every address is a 32-bit register. Reads of unmapped addresses return 0,
writes to them and to read-only registers are ignored, and all are
acknowledged. The two low address bits are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x4247_0001
     - Block identifier and revision
   * - 0x0004
     - ``STATUS``
     - RO
     - 0x0000_0040
     - See below
   * - 0x0008
     - ``ATOM_COUNT``
     - RW
     - 0x0000_0400
     - Atoms in the step, 1 to 1,024 (bits 10:0). A write of any other
       32-bit value is ignored.
   * - 0x000C
     - ``BOX_X``
     - RW
     - 0x0040_0000
     - Box length x (64 Å after reset)
   * - 0x0010
     - ``BOX_Y``
     - RW
     - 0x0040_0000
     - Box length y
   * - 0x0014
     - ``BOX_Z``
     - RW
     - 0x0040_0000
     - Box length z
   * - 0x0018
     - ``ERROR``
     - RW1C
     - 0
     - Sticky error flags, cleared by writing 1. A flag raised in the cycle
       of the clear stays set
   * - 0x001C
     - ``TERMS_RETIRED``
     - RO
     - 0
     - Terms retired since the last COMPUTE started, dropped ones excluded
   * - 0x0020
     - ``STEP_CYCLES``
     - RO
     - 0
     - ``clk`` cycles of the last complete COMPUTE phase
   * - 0x0024
     - ``CONTROL``
     - WO
     - 0
     - Bit 0: writing 1 resets every latency monitor. Reads return 0
   * - 0x0100 + 0x10·lane + 4·bank
     - ``LATENCY``
     - RO
     - 0x0000_00FF
     - Gather latency of lane ``lane`` from bank ``bank``, in ``clk``
       cycles: bits 7:0 the smallest, bits 15:8 the largest seen
   * - 0x1000 + 8·entry
     - ``PARAM_LO``
     - RW
     - none
     - Low word of parameter entry ``entry`` (0 to 255)
   * - 0x1004 + 8·entry
     - ``PARAM_HI``
     - RW
     - none
     - High word of parameter entry ``entry``

``STATUS`` fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 1:0
     - ``phase``
     - 0 LOAD, 1 COMPUTE, 2 DRAIN
   * - 2
     - ``positions_loaded``
     - The last-atom record has been accepted
   * - 3
     -
     - Reserved, reads 0
   * - 5:4
     - ``buffer_full``
     - Term buffer 0 or 1 is closed, or is filling and holds records
   * - 6
     - ``drain_done``
     - The previous step's ``force_last`` has been sent (0 exactly in
       DRAIN)

``ERROR`` fields: bit 0 ``index_range``, bit 1 ``unknown_type``, bit 2
``range``.

Bits that no field names read 0.

Parameter writes
~~~~~~~~~~~~~~~~

A write to ``PARAM_LO`` of an entry only loads a staging register. A write
to ``PARAM_HI`` then writes the whole entry, the staged low word with the new
high word, into the table in one cycle. A term therefore sees either the old
or the new entry, never a mix. Which of the terms in flight around the write
see the new entry is free. The staging register is shared by all entries and
is not cleared by a reset, so a ``PARAM_HI`` write uses the last
``PARAM_LO`` value written, whatever its entry. A ``PARAM_LO`` write does not
touch the table. A read of ``PARAM_LO`` or ``PARAM_HI`` returns the word from
the table, not the staging register. The table is not cleared by a reset.

Latency monitors
~~~~~~~~~~~~~~~~

Each lane measures every gather from the cycle in which the request is
loaded into its request port register to the cycle in which the operand
built from the response is registered. Without contention this is 5 cycles
for every bank, including the lane's own. The smallest and largest figure of
each bank are kept, saturating at 255. ``CONTROL`` bit 0 and a core reset
return them to 255 and 0. A gather measured in the cycle of the clear counts
after it, so which gathers around a ``CONTROL`` write are kept is free.

Resets
------

Both resets are asynchronous, active-low inputs. Each passes a two-stage
synchronizer on its own clock, so it acts from the second edge that samples
the pin low and is released at the second edge that samples it high. A pin
that one edge samples low resets its domain fully, but hold it low for at
least three cycles of its clock so that the synchronizer is sure to see it.
At power-up assert both resets with both clocks running, because the core
half of the register port handshake is cleared only through the register
port reset. With ``test_mode`` at 1 each pin takes the place of its
synchronizer, so the outputs named below are 0 for as long as the pin is
low.

Core reset (``rst_n`` low) alone, counting the first ``clk`` edge that
samples the pin low as edge 1:

* A transfer can still take place at edges 1 and 2. From the cycle after
  edge 2 until the sweep below has ended, ``term_ready``, ``atom_ready`` and
  ``force_valid`` are 0. A term record taken at edge 1 or 2 is lost to the
  reset, an atom record taken then is still written into the position cache,
  and a force record sent then counts as sent.
* All core state is cleared: the term buffers are emptied, the phase returns
  to LOAD, the positions-loaded flag is cleared, ``drain_done`` is set, the
  registers return to their reset values and any partly drained step is
  lost, with ``force_valid`` falling before its record is taken.
* After the release, a clearing sweep writes zero into every accumulator
  row. Counting the first edge that samples the pin high as edge 1,
  ``term_ready`` and ``atom_ready`` rise after edge 135, so the first
  transfer can take place at edge 136. After a reset with ``test_mode`` at 1
  the length of the sweep is free, and they rise after one of the edges 128
  to 135.
* The position cache, the parameter table and the staging register keep
  their contents.
* The register port captures no new request while the core is in reset and
  captures again a few ``cfg_clk`` cycles after the release, but the core
  performs the access only after the sweep. An access that is open when the reset arrives is
  performed once after the sweep and acknowledged then. If the core had
  already performed it before the reset, its acknowledge may reach
  ``cfg_ack`` during the reset or the sweep, and the effect of a write to a
  core register is then lost to the reset. Software must therefore write the
  core registers again after a core reset. Parameter table writes are not
  lost, and a read returns the value from before the reset or the reset
  value.

Register port reset (``cfg_rst_n`` low) alone, counting the first
``cfg_clk`` edge that samples the pin low as edge 1:

* ``cfg_ack`` may still be 1 in the cycles that end at edges 1 and 2, and
  is 0 from then until the port has captured a new access.
* Every core register, the phase and all traffic on the core ports are
  unchanged.
* An access that is open is still performed once in the core, and its
  acknowledge is discarded. If the core is in reset or in its sweep at the
  same time, the access may be dropped instead.
* Counting the first edge that samples the pin high as edge 1, the port
  captures a request at edge 5 at the earliest (edge 3 with ``test_mode`` at
  1), so a request presented right after the release waits and is not lost.

An access that is open across both resets is never acknowledged, and
whether the core performed it is free.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two lanes scatter to one atom
     - Both updates are added. The scatter arbiter of the atom's bank takes
       one lane per cycle, a turn-bank update first and round robin among
       equals. The order is free because the sum does not depend on it. An
       update that is not granted waits in the scatter port register.
   * - Updates to one atom in consecutive cycles, or in any two cycles
     - The accumulator accepts one update per cycle. An update that follows
       one to the same row in the next cycle is added to the forwarded sum,
       and a later one reads the written row, so every update is counted.
   * - Two lanes gather from one bank
     - The gather arbiter grants one lane per cycle. A request on its
       lane's turn bank wins over one that is not, and round robin decides
       among equals. The other request waits in its port register, and its
       latency grows by the wait.
   * - A gather and an atom load on one position cache
     - Cannot meet at the top, because atom records are accepted only
       outside COMPUTE and gathers happen only in it. At the partition's
       ports a load and a gather in one cycle give the load, and the gather
       gets no response. A gather whose request enters the bank request port
       register before a load of its row returns the old position, and one
       that enters after it the new.
   * - Term input while the streamer reads the store
     - They never meet on one buffer, because the input writes the filling
       buffer and the streamer reads closed ones.
   * - Term input with both buffers closed
     - ``term_ready`` is 0 until a buffer is freed, as given in Term input
       and term store.
   * - A ``PARAM_HI`` write or a table read while the streamer reads
     - The streamer stalls for one cycle. Each term sees the old or the new
       entry, never a mix, and which terms see which is free.
   * - A write of ``ATOM_COUNT`` or a box length during a step
     - It takes effect at the next step, as given in Step phases.
   * - A register read during a step
     - It returns the register in the ``clk`` cycle in which the core
       performs the access. Which cycle of the step that is, is free.
   * - An ``ERROR`` write in the cycle in which a flag is raised
     - The raised flag stays set.
   * - A ``CONTROL`` write as gathers complete
     - As given in Latency monitors.
   * - Atom records during DRAIN
     - They are accepted and written into the position cache, which the
       drain does not use. The COMPUTE of the new frame starts at the edge
       after ``force_last`` is transferred.
   * - Force output held off
     - The drain waits with ``force_valid`` at 1 and the record held. The
       next COMPUTE does not start before ``force_last`` has been
       transferred. Terms and the next frame's positions are still accepted.
   * - Any port in the first cycle after a reset ends, or a register access
       across a reset
     - As given in Resets.

Partition ports
---------------

``bgu_bank`` holds one geometry lane and one bank. It is placed four times,
as ``u_bank0`` to ``u_bank3``, and instance ``b`` holds lane ``b`` and bank
``b``. Bank ``b`` holds the atoms whose index has ``index[1:0] = b``, at local
index ``index[9:2]``. All ports are synchronous to ``clk``. The parameter
``MUL_COLUMNS`` sets the lane's multiplier columns: 4 (the default) or 3. Any
other value stops elaboration with an error. A term gathers and scatters
once for each index field that its type uses, also where indices repeat.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Clock, and the spine's synchronized core reset (synchronous).
       Registered once more inside, so the partition's state is reset from
       the edge after the first that samples it low (from that edge with
       ``test_mode`` at 1), for a pulse of one cycle too; ``mon_ready``
       falls at the first
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - Two scan chains
   * - ``ctl_lane_id``
     - in
     - 2
     - Instance number, tied at the top
   * - ``ctl_box_x``, ``ctl_box_y``, ``ctl_box_z``
     - in
     - 32
     - Box lengths of the step, static during COMPUTE
   * - ``ctl_atom_count``
     - in
     - 11
     - Atom count of the step, static during COMPUTE and DRAIN
   * - ``ctl_drain_start``
     - in
     - 1
     - One-cycle pulse that starts the bank's drain. At least two cycles
       after the last ``bank_sct_valid``; no update arrives during the drain
       or before ``mon_ready``
   * - ``ctl_mon_clear``
     - in
     - 1
     - One-cycle pulse. The monitors are reset at the edge after the one
       that samples it, and a gather whose operand is registered at that edge
       counts after the reset
   * - ``lane_term_valid``, ``lane_term_ready``
     - in, out
     - 1
     - Term handshake from the streamer
   * - ``lane_term_data``
     - in
     - 90
     - Parameter record bits 47:0 in bits 89:42, term record bits 41:0
       (atoms and type) in bits 41:0
   * - ``lane_req_valid``
     - out
     - 1
     - Gather request port register holds a request
   * - ``lane_req_atom``
     - out
     - 10
     - Atom index of the request; bits 1:0 select the bank
   * - ``lane_req_turn``
     - out
     - 1
     - The request is on the lane's turn bank in this cycle
   * - ``lane_req_grant``
     - in
     - 1
     - The bank's arbiter takes the request in this cycle
   * - ``lane_rsp_valid``
     - in
     - 1
     - Gather response, in the cycle that ends at edge 4 of the gather
       path below
   * - ``lane_rsp_data``
     - in
     - 96
     - Position ``{z, y, x}``
   * - ``lane_sct_valid``
     - out
     - 1
     - Scatter port register holds an update
   * - ``lane_sct_atom``
     - out
     - 10
     - Atom index of the update
   * - ``lane_sct_data``
     - out
     - 128
     - Update ``{energy, fz, fy, fx}``
   * - ``lane_sct_turn``
     - out
     - 1
     - The update is on the lane's turn bank in this cycle
   * - ``lane_sct_grant``
     - in
     - 1
     - The bank's scatter arbiter takes the update in this cycle
   * - ``bank_req_valid``, ``bank_req_index``
     - in
     - 1, 8
     - Gather request into the bank request port register
   * - ``bank_rsp_valid``, ``bank_rsp_data``
     - out
     - 1, 96
     - Response port register, two cycles after the request port register
   * - ``bank_sct_valid``, ``bank_sct_index``, ``bank_sct_data``
     - in
     - 1, 8, 128
     - Force update into the bank scatter port register
   * - ``bank_load_valid``, ``bank_load_index``, ``bank_load_data``
     - in
     - 1, 8, 96
     - Position write into the position cache
   * - ``bank_drain_valid``, ``bank_drain_ready``, ``bank_drain_data``
     - out, in, out
     - 1, 1, 128
     - Drained records of the bank's atoms, in local index order
   * - ``mon_latency``
     - out
     - 64
     - Latency monitors, ``{max, min}`` of bank ``b`` in bits 16b+15:16b
   * - ``mon_idle``
     - out
     - 1
     - The lane holds no term, no pending gather or scatter, and its
       scatter port register is empty
   * - ``mon_retired``
     - out
     - 1
     - One-cycle pulse for each term that the lane retires
   * - ``mon_range``
     - out
     - 1
     - One-cycle pulse for each term cancelled for its range
   * - ``mon_ready``
     - out
     - 1
     - The bank's clearing sweep has ended

The gather path, edge by edge, with edge 0 the one that loads the lane's
request port register:

.. list-table::
   :header-rows: 1

   * - Edge
     - Gather step
   * - 0
     - Lane request port register loaded
   * - 1
     - Request crosses the spine arbiter into the bank request port register
   * - 2
     - Position cache captures the address
   * - 3
     - Read data captured in the bank response port register
   * - 4
     - Response crosses the spine into the lane response port register
   * - 5
     - Position filed into the term's operand store (the operand)

The request-to-operand time is therefore 5 cycles for every bank. The lane
may issue a term's gathers out of order, so it keeps raw positions and forms
the displacements, with the nearest-image correction and the narrowing to 16
bits, when the term enters the compute pipeline.

A scatter crosses the spine the same way, from the lane scatter port register
to the bank scatter port register in one cycle. The bank reads the atom's
accumulator row on the next edge, adds the update and writes the row back on
the edge after that. The drain of bank ``b`` sends records for local indices
0 to n - 1, with n = floor((count + 3 - b) / 4), and clears each one.
