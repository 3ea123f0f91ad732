Scan shift simulation
=====================

Every scan chain of the partition and of the top was shifted in the
simulator, at gate level, with ``scan_en`` and ``test_mode`` held at 1 and
one 100 MHz shift clock on ``clk`` and ``cfg_clk``. The netlists were written
from the placed databases (``3_2_place``) of both levels, and the partition's
stitched netlist after global placement (``3_1_gplace.v``) was run as well.
The top was simulated with the placed partition netlist inside each of its
four partitions, so each top chain runs through real partition flops. The
memories are the behavioural models of ``sim/``. The run started from X in
four states, with the kit's cell models and without their timing.

You run it with ``make scan-shift-bgu_bank``, ``make scan-shift-bgu`` and
``make scan-shift-fault``, which are part of the project checks. The
simulator and its options are in ``tools/``.

How the expected values are found
---------------------------------

The expected length of each chain comes from the stitching report of the
global placement stage (``logs/3_1_gplace.log`` of each level). At the top
it is the partition chain's length plus the spine flops that the report
gives for the chain, and the lockup latch adds no cycle, because it is open
while the clock is low. ``tests/scan/scan_shift.py`` traces every chain in
the netlist from ``scan_in`` to ``scan_out`` through buffers, inverters,
scan flops, lockup latches and the partitions, and fails when the traced
flop count differs from the report. The polarity at ``scan_out`` is the
parity of the inversions that it counts: one for each SDFH flop, which has
only QN, and one for each inverter on the chain's wires. No inverter was
found on any chain at either stage.

Each chain gets 96 bits: 0011 repeated for 64 bits, starting at a phase of
its own, then a single 1 in 32 zeros at a place of its own, so a chain
that is one cycle short or long, or crossed with another chain, fails.
The testbench compares all 96 bits at ``scan_out`` from exactly the
chain's length in cycles on.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level and netlist
     - Chain
     - Flops
     - Lockup latches
     - ``scan_out``
     - Result
   * - ``bgu_bank``, ``3_1_gplace`` and ``3_2_place``
     - 0
     - 8,156
     - 0
     - true
     - pass
   * - 
     - 1
     - 8,157
     - 0
     - inverted
     - pass
   * - ``bgu``, ``3_2_place``
     - 0
     - 8,353 (8,156 + 197)
     - 1
     - inverted
     - pass
   * - 
     - 1
     - 8,354 (8,157 + 197)
     - 0
     - true
     - pass
   * - 
     - 2, 4, 6
     - 8,352 (8,156 + 196)
     - 0
     - true
     - pass
   * - 
     - 3, 5, 7
     - 8,353 (8,157 + 196)
     - 0
     - inverted
     - pass

Each run ended with ``2 passed, 0 failed`` for the partition and
``8 passed, 0 failed`` for the top. A partition run took about 9 s and the
top run about 10 s, netlist tracing included.

The driver copies the kit's cell models into the build folder, under the
low and super-low threshold names too, because the kit ships them for the
regular threshold voltage only. In the copies, flop and latch outputs get
a 50 ps delay, to avoid a zero-delay race between a flop on the clock port
and a neighbour behind a clock gate. The top run was repeated once without
that delay and also gave ``8 passed, 0 failed``, so no race was seen at
this stage.

Bad inputs
----------

Two partition netlist copies were made in the build folder and run with
the same expected values.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - The SI nets of the 101st and the 10,001st scan input in the file
       swapped (``u_accumulator.addend_q[101]`` and
       ``u_lane.u_gather.u_port.port_data[1]``), the ``scan-shift-fault``
       target
     - Exit 1 with ``0 passed, 2 failed``: chain 0 had 63 of 96 bits wrong
       and chain 1 all 96. The trace found chain 0 ending at
       ``scan_out[1]`` after 15,480 flops and chain 1 at ``scan_out[0]``
       after 833.
   * - The SI pin of the 5,001st scan input tied to 0
     - Exit 1 with ``1 passed, 1 failed``: chain 0 had 33 of 96 bits wrong,
       and its trace stopped after 692 flops.

The first case is kept as ``make scan-shift-fault``, which passes only when
the scan shift fails on the copy.

What was not run
----------------

The routed top (``5_route``, with its clock tree) was run once by hand,
with the placed partition netlist inside, and gave ``8 passed, 0 failed``
at the same lengths and polarities. The partition was not routed in this
build, so no partition netlist with a clock tree was simulated, and no
``6_final`` netlist of either level was. Set ``SCAN_STAGE`` to run another
stage of both levels. The shift ran without timing, so shift
hold across the lockup latch is left to the timing of the ``shift`` mode.
Capture cycles (``scan_en`` at 0) were not simulated.
