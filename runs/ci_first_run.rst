First CI run and the equivalence job
====================================

This run was the first whole ``make test``, from a fresh export of commit
82ec5d0 with an empty ``HOME`` and 2 threads, through ``.ci/run``. It took
27.6 minutes and ended with 2 passed and 5 failed. The partition's flow
through global placement (synthesis included) took 99 s and passed its
checks, and the early sign-off of the placed partition passed in 324 s.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - ``bench-bgu_bank``
     - fail
     - The top passed ``MUL_COLUMNS`` to the partitions, and the bench
       could not be built without a model of the spine's 256x64 memory
   * - ``bench-bgu``
     - fail
     - The ``core_reset`` run, an open item of the register port
   * - ``bank-gplace``
     - pass
     -
   * - ``equivalence``
     - fail
     - No answer within its budget of 1,200 s
   * - ``early-bgu_bank``
     - pass
     -
   * - ``early-bgu``
     - fail
     - The top's netlist wrote the partition's instances with their
       parameter, which the timer can't read
   * - ``check-gplace-bgu_bank``
     - fail
     - The partition is 228.96 um wide against about 76 um

Equivalence
-----------

The job compared the placed netlist (scan flops swapped in and stitched)
with the RTL from any start state. The checker found paired registers that
differed in its random runs, at the write data of the accumulator's register
files, but no port that showed it, and it named two likely causes: a start
state that the RTL cannot reach, and the reference's x values. The reference
has two of them, from a read that can pass the end of a three-entry array in
the compute core.

The checker's verdicts are kept in ``tools/logs/ci_equivalence.txt``. The
job now holds ``rst_n`` low for two cycles before the comparison and lets an
x of the reference take any value whenever the reference reports one. On the
same inputs:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Before
     - After
   * - Synthesized
     - not run
     - equal, 57 s
   * - Placed, with scan
     - no answer in 1,200 s
     - equal, 60 s
   * - Placed, with one AND2 turned into an OR2
     - not run
     - not equal (exit 1)

Fixes
-----

The top no longer overrides the partition's parameter (changed in the
spine's RTL), and the top is synthesized against a timing model of the
partition's port budgets in place of a black box, so its netlist names the
partition without parameters. The partition's configuration lists the
spine's memory with its model for the bench. The partition's width stays
open in ``signoff/pending``. The register port's ``core_reset`` miss was
already listed by the testbench.

The next run, from commit d45b98c under the same conditions, took 12.6
minutes and ended with 6 passed and 1 failed, the failure being the listed
width of the partition. Equivalence of the placed partition took 64 s and
the early sign-off of the top, on its netlist synthesized against the
budget model, passed in 52 s.

A third run, from commit fbef32c, first stopped at the partition's
floorplan: the lane had gained two crossbar outputs (``lane_req_turn`` and
``lane_sct_turn``) that no constraint named, and the flow's check on
unconstrained endpoints caught them. The partition's budgets now go by
interface group (every ``lane_`` and ``bank_`` port takes the hop's 85%), in
the constraints and in the sign-off configuration alike. Rerun, it ended
with 6 passed and the listed width failing, in 21.6 minutes at 2 threads, of
which the early sign-off of the placed partition took 880 s with its cores
held to 2.
