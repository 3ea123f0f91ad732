bgu: clock tree and route on the placed partition's abstract
=============================================================

This run took the top of ``second-placement.rst`` (commit c8f5968, die
305.4 x 427.1 um) through its clock tree and detailed routing on M1 to M7,
with the partition as the abstract of its placement, since the partition
itself does not route yet (``partition-routing.rst``). It took under a
minute at 8 threads.

Results
-------

.. code-block:: text

   4_1_cts: worst slack 10.2 ps, total negative slack 0.0 ps, worst hold slack 10.0 ps
   DRT-0199 Number of violations = 0
   5_route: worst slack 6.3 ps, total negative slack 0.0 ps, worst hold slack 10.2 ps

The spine routes clean and meets the clock against the partition's
placed timing model. The clock tree does not meet its limits:

.. code-block:: text

   CTS-0901  Latency 571.3 - 624.4 ps, skew 53.2 ps, largest slew at a register 883.7 ps, wire 4049 um
   CTS-0915  4 clock net(s) may not reach the rails within a pulse ... clknet_leaf_1_clk: slews of 884 and 779 ps
   clk latency  282.81  u_spine.u_term_store.g_sram[0].u_sram.u_macro/clk
                655.64  u_bank1/clk

The partition's clock pin of ``u_bank1`` is reached at 656 ps, and the
partition's own tree adds 226 to 250 ps, so its registers sit near 900 ps
against the 595 ps limit. The term store's memories are clocked 373 ps
before it. Four leaf nets have slews near 880 ps, which is no tree: the tool
left long nets to the partitions' clock pins unbuffered. The plan's trunk
along the south strip and up the spine, with the nearer partitions delayed
to match the northeast one, is not written yet; the stock tree builder was
used, with its skew bound of 30 ps, which it applies within its own
clusters only.

The ``cfg_clk`` tree reached its registers at 139 to 256 ps.

Not run
-------

No top GDS (the partition has none), no extraction, flat timing, power or
sign-off run.
