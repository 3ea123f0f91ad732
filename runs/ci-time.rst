CI time
=======

``make test`` ran its seven checks one after another, with every check
given the whole of ``THREADS``. Most of the time went into the mutant runs
of the two bench checks, which do not depend on the layout, while the
partition's flow and the checks that read it waited behind them. The checks
now run in three groups side by side, each with its own share of
``THREADS``:

.. list-table::
   :header-rows: 1

   * - Group
     - Checks, in order
     - Threads of 8
   * - Top bench
     - ``bench-bgu``
     - 4
   * - Partition bench
     - ``bench-bgu_bank``
     - 3
   * - Flow
     - ``bank-gplace``, ``equivalence``, ``early-bgu_bank``, ``early-bgu``,
       ``check-gplace-bgu_bank``
     - 1

The groups share no build step, and each sign-off run writes to a folder of
its own, so they can run at once. Synthesis runs once, in the flow group.
``.ci/run`` pins ``THREADS`` at 8, and ``scripts/run_checks.sh`` prints each
check's time and the wall time at the end.

With a group that held a target which does not exist, the script counted
that check as failed, printed the tail of its log and exited 1.

Results
-------

Before, ``make test THREADS=4`` ran in the working tree at commit 4319f6f.
After, ``.ci/run`` ran in a fresh clone of commit 645225f with an empty
``HOME`` and its build folder new. Both passed all seven checks.

.. list-table::
   :header-rows: 1

   * - Check
     - Before, one after another (s)
     - After, side by side (s)
   * - ``bench-bgu``
     - 847
     - 760
   * - ``bench-bgu_bank``
     - 519
     - 608
   * - ``bank-gplace``
     - 32
     - 57
   * - ``equivalence``
     - 27
     - 54
   * - ``early-bgu_bank``
     - 214
     - 600
   * - ``early-bgu``
     - 42
     - 79
   * - ``check-gplace-bgu_bank``
     - 2
     - 2
   * - Wall time of ``make test``
     - 1,683
     - 792
   * - Wall time of ``.ci/run``
     - not run
     - 795

A second ``.ci/run`` in a fresh clone of commit 440ef34, which differs from
645225f in this record and a comment of the checks script, passed in 795 s as
well (790 s of ``make test``, with ``bench-bgu`` at 778 s and the flow group
at 790 s).

Other jobs shared the machine during all three runs (load average about 10
before and 14 to 16 after, on 15 cores), so an idle machine will be faster.
The flow group and the top's bench now end within a minute of each other.
The flow group's time is mostly the partition's early sign-off, whose timing
checks took 598 s on one thread against 211 s on four. The top's mutant
runs took 757 s on four threads here and 511 s on eight in a run of their
own (``runs/mutants.rst``).

Release
-------

``.ci/run`` in a fresh clone of commit 461f5e7 with an empty HOME, while a
partition sign-off ran beside it on the same machine, passed 8 of 8 checks,
the lane bench among them, in 15 min 56 s:

.. code-block:: text

   == PASS lane-bench (41 s, log build/checks/lane-bench.log)
   == PASS bench-bgu (952 s, log build/checks/bench-bgu.log)
   8 passed, 0 failed

At 6a68460, ``.ci/run`` in a fresh clone with an empty ``HOME``, beside the
partition's sign-off on the same machine, ended in 14 min 30 s:

.. code-block:: text

   open: check-gplace-bgu_bank (failed, listed in signoff/pending)
   7 passed, 1 open, 0 failed
