bgu: aspect goal at sign-off 1.6d
=================================

The top's aspect goal (``height_um / width_um`` between 1.33 and 1.47, in
the specification's limits) ended as an error at sign-off 1.2, because no
check measured a figure of those names. Sign-off 1.6d's help for its
layout checks names "die\_ and core\_ area_um2, width_um and height_um",
so the goal was run again.

Run: commit e607230, the top built with ``make build/bgu/6_final.odb``
(partition views from its clock tree stage, as the flow's default), then

.. code-block:: text

   signoff run signoff/bgu.toml --only placement,goals --out <own folder> -j 2

Excerpt of its output:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 12 s
   ERROR goals        0 of 8 items passed, 0 s
           fail die_area_um2: 1.4356e+05 (at most 1.4274e+05)
           error aspect_ratio: this run measured no figure height_um; it has cell_area_um2,
             core_area_um2, core_height_um, core_width_um, die_area_um2, die_height_um,
             die_width_um, macro_area_um2, placed_cells, utilisation_pct
   figures: die_area_um2=1.4356e+05 core_area_um2=1.4356e+05 cell_area_um2=2073.2

The bench goals end as errors in this run only because ``--only`` left the
bench out. The placement check writes ``die_width_um`` 320.112 and
``die_height_um`` 448.47, a ratio of 1.401, inside the goal's range, but the
goal's expression names ``height_um`` and ``width_um``, which the command
does not measure under those names. The ``tool:`` row of
``signoff/pending`` stays, with this figure; the project's floorplan check
(``make check-floorplan-bgu``) still stands in for it.

Retried on 2026-12-22
---------------------

The issue asked for every ``tool:`` row to be tried again. Same command
(sign-off 1.6d, ``--only placement,goals``, its own ``--out`` folder, ``-j 4``)
on the top built at ca9e31f (the 42% partition, die 358.992 x 501.660 um):

.. code-block:: text

   PASS  placement    4 of 4 items passed
   ERROR goals
           fail die_area_um2: 1.8009e+05 (at most 1.4274e+05)
           error aspect_ratio: this run measured no figure height_um; it has cell_area_um2,
             core_area_um2, core_height_um, core_width_um, die_area_um2, die_height_um,
             die_width_um, macro_area_um2, placed_cells, utilisation_pct

The result is unchanged: the goal still names a figure that the command does
not measure, and the ``tool:`` row stays. The die's ratio is 1.397, inside
the range, by the project's floorplan check.

Retried on 2026-12-23
---------------------

The issue asked again for every ``tool:`` row to be tried. Same command
(sign-off 1.6d, ``--only placement,goals``, its own ``--out`` folder, ``-j 2``)
on the top built from the layout of d00db3a (die 358.128 x 501.660 um):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 14 s
   ERROR goals        0 of 8 items passed, 0 s
           fail die_area_um2: 1.7966e+05 (at most 1.4274e+05)
           error aspect_ratio: this run measured no figure height_um; it has cell_area_um2,
             core_area_um2, core_height_um, core_width_um, die_area_um2, die_height_um,
             die_width_um, macro_area_um2, placed_cells, utilisation_pct

The result is unchanged, and the ``tool:`` row stays with the project's
floorplan check standing in (ratio 1.401).

Retried on the layout of a5c78f1
--------------------------------

The issue's note asked once more for every ``tool:`` row to be tried. Same
command (sign-off 1.6d, ``--only placement,goals``, its own ``--out`` folder,
``-j 2``) on the top of the release build of a5c78f1 (die 358.128 x
501.660 um):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 10 s
   ERROR goals        0 of 8 items passed, 0 s
           fail die_area_um2: 1.7966e+05 (at most 1.4274e+05)
           error aspect_ratio: this run measured no figure height_um; it has cell_area_um2,
             core_area_um2, core_height_um, core_width_um, die_area_um2, die_height_um,
             die_width_um, macro_area_um2, placed_cells, utilisation_pct

The goal still names a figure that the command does not measure, so the
``tool:`` row stays, with the project's floorplan check standing in (ratio
1.401).

Retried on the layout of release 1.1
------------------------------------

The issue's note still asks for every ``tool:`` row to be tried again. Same
command (sign-off 1.6d, ``--only placement,goals``, its own ``--out``
folder, ``-j 1``), on 2026-12-23, on the top of the release 1.1 build of
ff17e8a (die 358.128 x 501.660 um):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 12 s
   ERROR goals        0 of 8 items passed, 0 s
           fail die_area_um2: 1.7966e+05 (at most 1.4274e+05)
           error aspect_ratio: this run measured no figure height_um; it has cell_area_um2,
             core_area_um2, core_height_um, core_width_um, die_area_um2, die_height_um,
             die_width_um, macro_area_um2, placed_cells, utilisation_pct

The command is still 1.6d and the result is unchanged, so the ``tool:`` row
stays, with the project's floorplan check standing in (ratio 1.401).

Retried at the start of the session of 2026-12-23 (eighth)
----------------------------------------------------------

The issue's newest note asks again for every ``tool:`` row to be tried. Same
command (sign-off 1.6d, ``--only placement,goals``, its own ``--out``
folder, ``-j 2``), on the release 1.1 top of ff17e8a (die 358.128 x
501.660 um), in 12 s:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 12 s
   ERROR goals        0 of 8 items passed, 0 s
           fail die_area_um2: 1.7966e+05 (at most 1.4274e+05)
           error aspect_ratio: this run measured no figure height_um; it has cell_area_um2,
             core_area_um2, core_height_um, core_width_um, die_area_um2, die_height_um,
             die_width_um, macro_area_um2, placed_cells, utilisation_pct

The command is still 1.6d and the result is unchanged. The whole sign-off
of the release 1.2 top (the 46% partition, die 341.712 x 477.630 um) meets
the same error in its ``goals`` check; the ``tool:`` row stays, with the
project's floorplan check standing in (ratio 1.398 on that layout).

Retried in the session of 2026-12-24 (ninth)
--------------------------------------------

The issue's newest note asks again for every ``tool:`` row to be tried. The
whole sign-off of the release 1.3 top (sign-off 1.6d, ``make signoff-bgu``
with ``--record``, the die still 341.712 x 477.630 um) ends its ``goals``
check with the same error:

.. code-block:: text

   OPEN  goals        5 of 8 items passed, 0 s
           error aspect_ratio: this run measured no figure height_um; it has all_levels_cells, ...
             core_height_um, core_width_um, ... die_height_um, die_width_um, ...

The command is still 1.6d and the result is unchanged, so the ``tool:`` row
stays, with the project's floorplan check standing in (ratio 1.398, ``make
check-floorplan-bgu`` on the release 1.3 layout).
