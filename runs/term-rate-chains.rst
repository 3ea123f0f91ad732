Term rate over chains of the generator
======================================

The ``workload`` run of the sign-off bench is one chain, written by
``tests/gen/bgu_cases.py`` from a fixed sequence of residues, and gives
0.8722 terms per cycle. This record measures the rate over other chains of
the same generator, built as the specification's Workload section
describes, and during runs of dihedrals.

Runs
----

``scripts/term_rate_chains.py`` at 6a2f529, on the RTL of 55e9bf5, whose
lane and bank RTL are those of bd5fe66 (12 tags, 5 rows in scatter column
1, stride 16). Each chain has 1,024 atoms from a random sequence of the
generator's five residue templates (``random.Random(1000 + chain)``), every
bonded term of its bond graph in chain order, and runs as one step through
the bench's ``workload`` run in the four-state simulator, term input and
force output at full rate. The rate is the bench's ``FIGURE
terms_per_cycle``, retired terms over the cycles from the last atom to the
first force record.

.. code-block:: text

   scripts/term_rate_chains.py --out <folder> --chains 26 --jobs 4
   scripts/term_rate_chains.py --out <folder> --chains 8 --jobs 4 --kind dihedrals
   scripts/term_rate_chains.py --out <folder> --chains 8 --jobs 4 --kind turns

Every run finished with its force records checked against the reference
model. The only errors were the ``workload`` run's own check of the rate of
record (0.872), which the script accepts, since it holds the project's own
chain and not these.

Mix
---

26 chains: 0.8431 to 0.8810 terms per cycle, median 0.8690, mean 0.8685.
15 of the 26 are below the ``workload`` chain's 0.8722.
Each row gives the chain's line as the script printed it in this run.

.. list-table::
   :header-rows: 1

   * - Chain
     - Terms
     - Terms per cycle
   * - 1
     - 5,510
     - 0.8674
   * - 2
     - 5,495
     - 0.8431
   * - 3
     - 5,527
     - 0.8696
   * - 4
     - 5,479
     - 0.8661
   * - 5
     - 5,560
     - 0.8756
   * - 6
     - 5,533
     - 0.8556
   * - 7
     - 5,533
     - 0.8785
   * - 8
     - 5,524
     - 0.8736
   * - 9
     - 5,534
     - 0.8748
   * - 10
     - 5,529
     - 0.8531
   * - 11
     - 5,522
     - 0.8740
   * - 12
     - 5,525
     - 0.8607
   * - 13
     - 5,563
     - 0.8798
   * - 14
     - 5,527
     - 0.8616
   * - 15
     - 5,535
     - 0.8728
   * - 16
     - 5,588
     - 0.8788
   * - 17
     - 5,551
     - 0.8628
   * - 18
     - 5,491
     - 0.8619
   * - 19
     - 5,510
     - 0.8683
   * - 20
     - 5,545
     - 0.8684
   * - 21
     - 5,542
     - 0.8673
   * - 22
     - 5,524
     - 0.8810
   * - 23
     - 5,552
     - 0.8697
   * - 24
     - 5,527
     - 0.8677
   * - 25
     - 5,549
     - 0.8758
   * - 26
     - 5,564
     - 0.8724

Dihedrals
---------

``--kind dihedrals`` streams only each chain's dihedrals (2,615 to 2,668)
as one step: 0.5622 to 0.5628 terms per cycle over chains 1 to 8, so each
lane takes a dihedral about every 7.1 cycles. The four multiplier columns
alone would allow one in 4.75 cycles (19 passes), 0.84 terms per cycle for
the block; the compute core's reservation table, not the columns, sets the
rate on dihedrals.

``--kind turns`` streams each chain's dihedrals and angles in turns of 9
dihedrals and 7 angles (4,208 to 4,272 terms), which the stride of 16 reads
as one long run of each type: 0.7092 to 0.7163 terms per cycle as a whole
over chains 1 to 8.

What was not run
----------------

No chain was run at more than one seed, since these runs have no random
gaps. The chains were not reordered, and no chain longer than 1,024 atoms
was run.
