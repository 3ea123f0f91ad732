Layout checks on bad inputs
===========================

The layout stages that CI runs stop on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro and an unconnected
supply, and ``scripts/check_floorplan.tcl`` holds a placed level to the
floorplan and scan targets. Each was run once on an input made bad on
purpose, on a scratch netlist with the partition's ports and memories,
made before the lane's RTL was in git. The netlist and the bad inputs were
made in the build folder and are not kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Unconstrained endpoint (floorplan stage)
     - ``constraints/bgu_bank.func.sdc`` without the late output delay of
       the ``mon_`` ports
     - Exit 1, ``There are 68 unconstrained endpoints`` with the ports
       listed
   * - Constraint that matches nothing (floorplan stage)
     - The same file with ``set_false_path -to [get_ports mon_busy]``
     - Exit 1, ``constraint matches nothing: get_ports mon_busy``
   * - Illegal macro
     - The floorplan with the position cache turned MX and moved 10 nm
     - ``3 illegal macros``: turned MX, off the placement grid, outside
       the core
   * - Unconnected supply
     - The floorplan with one cell's VDD pin taken off its net
     - ``1 supply pins are unconnected``
   * - Floorplan and scan targets
     - The placed partition with a register file turned MY, the clock pin
       moved to the south edge on M5 and one scan flop's SI pin opened
     - Exit 1, 10 of 24 checks fail: macro orientation, the register-file
       column, the accumulator channel, rows in keep-outs, pin side, pin
       layer, clock pin position, chains, flops on no chain, chain balance

The same scripts pass on the unchanged inputs. The check of wires above
the top signal layer was tried on the routed top with M6 given as the top
layer and found 4,998 nets on M7.

The check runner's count of open items (3dec2d6) was tried both ways at
f98fd66's layout: with the listed ``check-floorplan-bgu_bank``, which fails
its 54% items, it printed ``0 passed, 1 open, 0 failed`` and exited 0; with
a target that does not exist and is not listed it printed ``failed:
no-such-target`` and ``0 passed, 0 open, 1 failed`` and exited 1.

The flat check of the term data's outside budget (``scripts/measure_term_budget.tcl``,
sourced by ``measure_flat.tcl`` at the slow corner) was tried on the layout
of 66fa95b, once with the 72% of the constraints and once with 60%
(``TERM_DATA_BUDGET_PCT=60``):

.. code-block:: text

         latest term data: u_bank3/lane_term_data[76] at 61.8% of the period after its partition's mean clock arrival
   FIGURE flat_slow_term_data_latest_pct 61.8
   MISS  1 term data pins arrive later than their 60.0% outside budget

At 72% the same run printed no ``MISS`` for the term data.
