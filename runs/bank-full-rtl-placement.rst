bgu_bank: placement with the compute core
=========================================

With the lane's compute core in git (commit 8c934ed), the partition was
synthesized whole, with ``MUL_COLUMNS`` at 6, and run through the layout to
the clock tree and a global route at 4 threads. Nothing stands in for any
part of it now.

.. code-block:: text

   FLOW-040 102620 cells, 27389 of them registers, area 18636.8
   outline: cells 16160.1 um2, macros 2528.1 um2, at 54% a core of 34607.6 um2
   outline: 556 rows make 150.12 um, so the width is 230.688 um
   3_2_place: worst slack -337.9 ps, total negative slack -239780.6 ps
   4_1_cts: worst slack -332.5 ps, total negative slack -296645.2 ps, worst hold slack 1.0 ps
   GRT-9012 85% of the die asks for more than detailed routing can fill, up to 387% near (96.9, 16.0) um

The partition is 4.3 times the 24,000 cells of the plan and 3.0 times its
outline area. At 54% its outline is 230.7 x 150.1 um, so four of them and
the spine make a die of about 531 x 322 um, 0.6 times as tall as wide. Scan
swap, repair and the tree took utilization from 54% to 68%.

The worst paths are logic, not wire. The box lengths come in at 50% of the
period and pass the nearest-image correction of ``u_displacement`` within
the same cycle (-338 ps, about 30 cells), and the function unit's
multipliers miss by up to 213 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Scratch core (``bank-first-placement.rst``)
     - Compute core in git
   * - Cells after synthesis
     - 24,000
     - 55,363
     - 102,620
   * - Registers
     -
     - 15,009
     - 27,389
   * - Outline (um)
     - 75.7 x 150
     - 144.7 x 150.1
     - 230.7 x 150.1
   * - Insertion delay of the partition's tree (ps)
     -
     - 249 to 276
     - 259 to 280
   * - Area over routing capacity
     -
     - 75%
     - 85%
   * - SLVT cells
     - at most 35%
     - 18.8%
     - 15.9%

.. image:: bgu_bank_placed.png

The picture shows the placement before the clock tree.

Not run
-------

Detailed routing, the top with this partition, flat timing and sign-off
were not run: the partition cannot be routed at this size, and its outline
breaks the die's plan. The size and the two logic paths are for the RTL's
and the plan's owners to settle.
