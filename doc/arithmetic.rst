Verdigris-BGU arithmetic
========================

Each geometry lane turns the raw positions of a term's atoms into one force
and energy update per atom. It forms nearest-image displacements, narrows
them to 16-bit operands and runs them through a vector unit of 16x16 signed
multipliers and a function unit that evaluates reciprocal square roots, an
arctangent and the dihedral's cosine series. The reference model
``model/bgu_model.py`` is the specification of this arithmetic. It is
written as the same sequence of integer operations, and the compute core
(``bgu_lane_compute``) must equal it bit for bit. This document explains
the steps, the widths and the reasons for them. Where the two disagree, the
model is right and this document is to be corrected.

You can print the updates of one term with the model's command line, for
example::

   python3 model/bgu_model.py bond --param 0x100012C0 655360,655360,655360 753664,655360,655360

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Unit
   * - Position, box length
     - 32-bit unsigned
     - 2\ :sup:`-16` Å
   * - Displacement operand
     - 16-bit signed (Q4.12)
     - 2\ :sup:`-12` Å
   * - Bond length, bond deviation
     - signed integer
     - 2\ :sup:`-16` Å
   * - Angle, angle deviation
     - signed integer
     - π·2\ :sup:`-21` rad
   * - Cosine (dihedral), arctangent argument
     - Q0.16 magnitude and sign
     -
   * - Dihedral polynomial sums
     - signed integer
     - 2\ :sup:`-26` kcal mol\ :sup:`-1`
   * - Force update
     - 32-bit signed, saturated to ±(2\ :sup:`31` - 1)
     - 2\ :sup:`-12` kcal mol\ :sup:`-1` Å\ :sup:`-1`
   * - Energy update
     - 32-bit signed, saturated to ±(2\ :sup:`31` - 1)
     - 2\ :sup:`-12` kcal mol\ :sup:`-1`

The parameter record formats are those of the document Verdigris-BGU
interface, section Records.

Inside the function unit a scalar is held as a sign, a 16-bit mantissa
``m`` with bit 15 set (or zero) and an exponent ``e``, for the value
m·2\ :sup:`e`. Exact integers enter this format through leading-zero
normalization, which keeps the top 16 bits and drops the rest (truncation).
The product of two scalars is the 32-bit product of the mantissas, shifted
right by 16 when bit 31 is set and by 15 otherwise, so every multiply
truncates once. A conversion back to a fixed-point integer is a floor shift
of the mantissa.

Displacements
-------------

For a pair of atoms the lane forms d = p\ :sub:`j` - p\ :sub:`i` per axis
as a 34-bit signed value. With L the box length of the axis and h = L >> 1,
d becomes d - L when d >= h and d + L when d < -h, which is the nearest
image for coordinates inside the box. The operand is d >> 4 (floor). A
term is cancelled when any operand of any of its displacements falls
outside -32,768 to 32,767, that is outside ±8 Å. A cancelled term sends no
update.

.. list-table::
   :header-rows: 1

   * - Term
     - Displacements
   * - Bond
     - r = d(p\ :sub:`1` - p\ :sub:`0`)
   * - Angle
     - a = d(p\ :sub:`0` - p\ :sub:`1`), b = d(p\ :sub:`2` - p\ :sub:`1`)
   * - Dihedral
     - b\ :sub:`1` = d(p\ :sub:`1` - p\ :sub:`0`), b\ :sub:`2` = d(p\ :sub:`2` - p\ :sub:`1`),
       b\ :sub:`3` = d(p\ :sub:`3` - p\ :sub:`2`)

Vector unit
-----------

A column holds three 16x16 signed multipliers, one per component. Every
operand is 16 bits, so every vector that feeds the unit is narrowed first.
A column performs one of three operations:

* dot: the three products summed, exact in 34 bits;
* cross half: u\ :sub:`y`\ v\ :sub:`z`, u\ :sub:`z`\ v\ :sub:`x`,
  u\ :sub:`x`\ v\ :sub:`y` or the mirrored half, so that one cross product
  takes two columns and is exact in 33 bits;
* scale: one 16-bit scalar mantissa times the three components.

Two scale columns whose scalars share an exponent are added component by
component (a scale sum, exact in 33 bits). Results stay exact until they are
narrowed or turned into forces.

Narrowing takes one or more exact vectors and one shift ``s`` for all of
them, the smallest that brings every component into 16-bit signed range
after a floor shift. The shift joins the vector's exponent. Scalars that
feed one scale sum are first brought to a common exponent: the largest
exponent sets it, and each mantissa is shifted right to 15 bits and given
its sign (truncation of the magnitude).

A force component is an exact vector-unit result P with exponent E, written
as floor(P·2\ :sup:`E`) and saturated to ±(2\ :sup:`31` - 1). Where a force
is a sum or difference of such components (angle atom 1, dihedral atoms 1
and 2), the saturated components are combined and saturated again, so the
forces of an unsaturated term add up to exactly zero.

Function unit
-------------

Reciprocal square root
   The input mantissa m stands for w = m/2\ :sup:`15` in [1, 2) when the
   exponent e plus 14 is odd and for w = m/2\ :sup:`14` in [2, 4) when it
   is even (even normalization). Bits 14:9 of m select one of 64 segments
   in each half, and bits 8:0 are the fraction f. The result mantissa is
   ``start - ((slope * f) >> 9)`` and its exponent is -16 - (e + 15)/2 or
   -16 - (e + 14)/2. The largest error is 3.6·10\ :sup:`-5` relative.

Arctangent
   The input t is a Q0.16 value in [0, 1). Bits 15:9 select one of 128
   segments and bits 8:0 are the fraction. The result is
   ``start + ((slope * f) >> 9)`` in units of π·2\ :sup:`-21` rad.
   Octant folding keeps t in range.

Tables
   ``model/gen_tables.py`` computes both tables once in double precision
   and writes them to ``model/bgu_tables.py`` and to the RTL modules
   ``bgu_rsqrt_table`` and ``bgu_atan_table``. Each slope is the secant of
   its segment, rounded to the nearest integer. Each start value is chosen
   so that the largest errors above and below the function, with the floor
   of the interpolation product, are equal, and is then rounded to the
   nearest integer. The reciprocal square root table has 16-bit starts and
   10-bit slopes, the arctangent table 19-bit starts and 13-bit slopes.

Cosine front
   The angle and the dihedral share one sequence. From x = u·u, y = v·v and
   z = u·v (u, v are a, b or m, n) it computes P = x·y, r = 1/sqrt(P) =
   1/(\|u\| \|v\|), r², 1/x = y·r², 1/y = x·r², the cosine c = z·r, its Q0.16
   magnitude c\ :sub:`16` (at most 65,535) and c/x, c/y. A single
   reciprocal square root of the product is about twice as accurate as the
   product of two of them.

Bond
----

#. s = r·r on the vector unit (one dot column).
#. 1/\|r\| = rsqrt(s), with s taken as at least 1. The length \|r\| = s·rsqrt(s)
   is converted to 2\ :sup:`-16` Å, and δ = \|r\| - 16·r0.
#. g = (k·rsqrt(s))·\|δ\|·2\ :sup:`-7` with the sign of -δ, and
   E = (k·\|δ\|)·\|δ\|·2\ :sup:`-24`.
#. F1 = floor(g·r), F0 = -F1 (one scale column). Atom 0 gets E - floor(E/2)
   of the energy and atom 1 gets floor(E/2).

Angle
-----

The angle is θ = atan2(sin θ, \|cos θ\|) folded into one octant. Because
sin²θ = 1 - cos²θ = D/P with P = \|a\|²\|b\|² and D = P - (a·b)², the
tangent of the octant is sqrt(D)/\|a·b\| or its inverse, so sine and cosine
come from the same two products and their errors stay consistent near 0 and
180 degrees. Every reciprocal is a reciprocal square root of a square.

#. x = a·a, y = b·b, z = a·b (three dot columns). x and y are taken as at
   least 1.
#. Cosine front, giving P, r, c, c/x and c/y.
#. Q = z², D = P - Q (P's exponent, 32 bits, floor alignment of Q), at least
   P·2\ :sup:`-14` (sin θ >= 2\ :sup:`-7`, which keeps a straight angle
   finite). 1/sqrt(D) and 1/sqrt(Q) from the table, sqrt(D) = D/sqrt(D) and
   1/sin θ = sqrt(P)/sqrt(D) with sqrt(P) = P·r.
#. When D >= Q (sin θ >= \|cos θ\|), t = \|z\|/sqrt(D) and the folded angle
   is π/2 - atan(t), otherwise t = sqrt(D)/\|z\| and it is atan(t). t is
   taken in Q0.16 (at most 65,535). For z < 0, θ = π minus the folded
   angle. θ is in π·2\ :sup:`-21` rad, and δ = θ - 64·θ0.
#. With kπ = k·π and h = kπ/sin θ, the force coefficients are
   A = h·r·δ/4, B = -h·(c/x)·δ/4 and C = -h·(c/y)·δ/4, and
   E = k·π²·δ²·2\ :sup:`-36` (π² is one constant).
#. F0 = floor(A·b + B·a), F2 = floor(A·a + C·b) (four scale columns) and
   F1 = -(F0 + F2). Atom 1 (the vertex) gets the energy.

Dihedral
--------

#. m = b\ :sub:`1` × b\ :sub:`2`, n = b\ :sub:`2` × b\ :sub:`3` (four cross
   half columns), each narrowed on its own, with shifts s\ :sub:`m` and
   s\ :sub:`n`.
#. x = m·m, y = n·n, z = m·n (three dot columns). When s\ :sub:`m` is 0, x
   is taken as at least 2\ :sup:`28`, which keeps \|m\| at least
   2\ :sup:`-10` Å\ :sup:`2`, and likewise y.
#. Cosine front. With c\ :sub:`2` = c\ :sub:`16`\ :sup:`2` >> 16 and
   c\ :sub:`3` = c\ :sub:`2`\ ·c\ :sub:`16` >> 16 (both Q0.16), and every
   k·c product exact,

   * dE/dc = 2\ :sup:`16`\ (k1 - 3k3) + 4·k2·c + 12·k3·c\ :sub:`2`,
   * E = 2\ :sup:`16`\ (k1 + k3) + k1·c + 2·k2·c\ :sub:`2` + 4·k3·c\ :sub:`3`
     - 3·k3·c, then E >> 14 into the energy unit,

   both in 2\ :sup:`-26` kcal mol\ :sup:`-1`. These are the series
   k1(1 + T1) + k2(1 + T2) + k3(1 + T3) with the Chebyshev polynomials
   T1 = c, T2 = 2c² - 1, T3 = 4c³ - 3c.
#. The coefficients of G\ :sub:`m`' = -(dE/dc)·∂c/∂m and
   G\ :sub:`n`' = -(dE/dc)·∂c/∂n in the narrowed units are
   A\ :sub:`m` = -(dE/dc)·r·2\ :sup:`-2-s_m`,
   B\ :sub:`m` = (dE/dc)·(c/x)·2\ :sup:`-2-s_m`,
   A\ :sub:`n` = -(dE/dc)·r·2\ :sup:`-2-s_n` and
   C\ :sub:`n` = (dE/dc)·(c/y)·2\ :sup:`-2-s_n`, all four on one exponent.
#. G\ :sub:`m`' = A\ :sub:`m`\ ·n + B\ :sub:`m`\ ·m and
   G\ :sub:`n`' = A\ :sub:`n`\ ·m + C\ :sub:`n`\ ·n (four scale columns),
   narrowed together with one shift.
#. u1 = b\ :sub:`2` × G\ :sub:`m`', u2 = G\ :sub:`m`' × b\ :sub:`1` +
   b\ :sub:`3` × G\ :sub:`n`', u3 = G\ :sub:`n`' × b\ :sub:`2` (eight cross
   half columns), each turned into forces. F0 = -u1, F1 = u1 - u2,
   F2 = u2 - u3, F3 = u3. Atom 1 gets E - floor(E/2) of the energy and atom
   2 gets floor(E/2).

Passes
------

A bond makes one pass through the vector and function units, an angle two
and a dihedral three, and each term ends with its force formation on the
vector unit. The second pass of an angle runs through the function unit
only.

.. list-table::
   :header-rows: 1

   * - Term
     - Pass 1
     - Pass 2
     - Pass 3
     - Force formation
     - Columns in all
   * - Bond
     - 1 dot, bond section
     -
     -
     - 1 scale
     - 2
   * - Angle
     - 3 dot, cosine front
     - sine, tangent, arctangent, coefficients
     -
     - 4 scale
     - 7
   * - Dihedral
     - 4 cross half, narrowing
     - 3 dot, cosine front, series
     - 4 scale, narrowing
     - 8 cross half
     - 19

With fewer columns than a pass needs, the pass takes more cycles of the
vector unit, as the section Compute core shows.

Compute core
------------

``bgu_lane_compute`` runs the passes above on a vector unit of
``MUL_COLUMNS`` columns (four; a value of 3 builds three columns, and values
above 4 build four) and on one function unit that takes a term every third
cycle. Each term keeps a slot until its last pass has read its operands,
and every pass after the first one starts on a schedule that is fixed for
its type, so a term never stalls once it has started. A reservation table
with one row for the current cycle and each later one decides whether a
pass may start: the pass marks the resources that it uses in each row, and
it starts only where none of them is taken. At most one term completes in a
cycle, and ``out_update`` is not defined when ``out_cancel`` is 1.

The core accepts a term in a cycle in which ``hold`` is 0, a slot is free,
the displacement unit is idle or forms the last displacement of its term,
and ``in_type`` is not 3. In a cycle with ``hold`` = 1 every clock gate of
the core is closed, so no register changes, ``in_ready`` is 0 and the
outputs keep their values.

.. list-table::
   :header-rows: 1

   * - Part
     - Size
     - What it does
   * - Displacement unit
     - One displacement per cycle
     - Subtracts the raw positions in one cycle and corrects to the nearest
       image, narrows and checks the range in the next
   * - Context store
     - 11 slots
     - Holds the three displacements, the parameter record (replaced by the
       narrowed normals of a dihedral) and the tag of each term
   * - Ready list
     - 11 entries
     - Formed terms in intake order; of the two oldest, the first whose
       first pass fits starts it
   * - Function unit queue
     - 4 entries
     - Normalized dot products and parameters of the terms that wait for
       the function unit
   * - Vector unit
     - Three multipliers per column
     - Operand registers, then two 16x8 halves of each 16x16 signed product,
       then the sums of a pair slot; a result comes three cycles after its
       pass
   * - Function unit
     - 8 multipliers
     - Each 16x16 unsigned product in two 16x8 halves over two cycles, with
       one reciprocal square root unit (10x9 interpolation multiplier), one
       arctangent unit (13x9) and shared one-cycle steps
   * - Force former
     - 3 stored vectors
     - Shifts and saturates one vector per cycle into s0, s1 and s2 (F1, 0
       and 0 for a bond, -F0, F2 and 0 for an angle, u1, u2 and u3 for a
       dihedral) and sends -s0, s0 - s1, s1 - s2 and s2, the differences
       saturated, as the updates of atoms 0 to 3

The reservation table has these resources:

.. list-table::
   :header-rows: 1

   * - Resource
     - Taken by
   * - Columns 0 to 3
     - A pass of the vector unit in the cycle in which it loads its operands
   * - Narrowing
     - The narrowing of a cross pass or of G'
   * - Normals
     - The registers that hold m and n from their load to their last read
   * - Completion
     - The cycle in which the term's last forces are formed, or the cycle of
       a cancelled term's completion
   * - Last operands
     - The registers that the late passes read
   * - Gradients
     - G'm, G'n, their exponent and the dihedral's energy, from the cycle
       that takes the energy to the last cross
   * - Queue write
     - The cycle in which the dot products enter the function unit queue
   * - First operands
     - The registers that the first pass reads
   * - Store read
     - The store's port that reads the parameter record or the normals

A term enters the function unit in the last cycle of a three-cycle count,
when it heads the queue, its dot products are in and its late passes fit.
The late passes of a bond and an angle start 12 and 19 cycles after that
decision, those of a dihedral 17 cycles after it, each with a delay of 0 to
2 cycles (0 to 1 with three columns) that the table chooses. A dihedral's
crosses may wait up to 2 more cycles behind its G' pass. The function unit's
own schedule is fixed, and ``bgu_function_unit`` implements the table
below. Offsets count from the cycle in which the term is in the unit's
entry register:

.. list-table::
   :header-rows: 1

   * - Offset
     - Bond
     - Angle
     - Dihedral
   * - 0
     -
     - P (multiplier 0), Q (multiplier 1)
     - P (multiplier 0)
   * - 2
     - rs (reciprocal square root)
     - r (reciprocal square root), D (one-cycle step)
     - r (reciprocal square root)
   * - 3
     -
     - Dn (one-cycle step)
     -
   * - 4
     - len (multiplier 0)
     - cos (multiplier 0), rd (reciprocal square root), larger (one-cycle step)
     - cos (multiplier 0)
   * - 5
     - krs (multiplier 0)
     - r2 (multiplier 0), kpi (multiplier 1), rootP (multiplier 2)
     - r2 (multiplier 0)
   * - 6
     - delta (one-cycle step)
     - rq (reciprocal square root), rootD (multiplier 2)
     - c16 (one-cycle step)
   * - 7
     - nd (one-cycle step)
     - iy (multiplier 1), rsin (multiplier 2)
     - iy (multiplier 1), c2 (multiplier 2)
   * - 8
     - g (multiplier 3), kd (multiplier 4)
     - ix (multiplier 3), tan (multiplier 4)
     - ix (multiplier 3), k2c (multiplier 4)
   * - 9
     -
     - krs (multiplier 3)
     - k3c2 (multiplier 3)
   * - 10
     - e (multiplier 3)
     - ciy (multiplier 3), t16 (one-cycle step)
     - ciy (multiplier 3)
   * - 11
     - coef (one-cycle step)
     - cix (multiplier 5), phi (arctangent), hr (multiplier 6)
     - cix (multiplier 5), c3 (multiplier 6), slope (one-cycle step)
   * - 12
     -
     -
     - ns (one-cycle step)
   * - 13
     - energy (one-cycle step)
     - delta (one-cycle step), hb (multiplier 4), hc (multiplier 5)
     - sr (multiplier 6), bm (multiplier 4), cn (multiplier 5)
   * - 14
     -
     - nd (one-cycle step), kpi2 (multiplier 7)
     - k2c2 (multiplier 7)
   * - 15
     -
     - ca (multiplier 4), cb (multiplier 5), cc (multiplier 6)
     - k1c (multiplier 4), k3c (multiplier 5), k3c3 (multiplier 6), top (one-cycle step)
   * - 16
     -
     - dd (multiplier 7)
     - coef (one-cycle step)
   * - 17
     -
     - top (one-cycle step)
     - esum (one-cycle step)
   * - 18
     -
     - E (multiplier 7), coef (one-cycle step)
     - energy (one-cycle step)
   * - 20
     -
     - energy (one-cycle step)
     -

The table below gives the cycle of each step of a term that waits nowhere,
counted from the cycle in which the core takes it (cycle 0). A term waits
in the ready list while its first pass does not fit, in the queue for the
function unit's phase and its late passes, and for the delay and gap that
the table chooses.

.. list-table::
   :header-rows: 1

   * - Step
     - Bond
     - Angle
     - Dihedral, 4 columns
     - Dihedral, 3 columns
   * - Displacements stored
     - 2
     - 2, 3
     - 2 to 4
     - 2 to 4
   * - First pass of the vector unit
     - 4
     - 5
     - 6
     - 6, 7
   * - Dot products of the normals
     -
     -
     - 10
     - 11
   * - Dot products into the queue
     - 7
     - 8
     - 13
     - 14
   * - Function unit entry decided
     - 8
     - 9
     - 14
     - 15
   * - Scale pass (G' for a dihedral)
     - 21
     - 29 (29, 30 with 3 columns)
     - 32
     - 33, 34
   * - Cross products of the forces
     -
     -
     - 36, 37
     - 38 to 41
   * - ``out_valid``
     - 25
     - 34
     - 42
     - 45

A cancelled term takes no pass, and its ``out_valid`` comes in cycle 6, 7 or
8 for the three types.

The unit bench (``tests/unit/compute``) measured these rates on its model
terms (20% bonds, 35% angles, 45% dihedrals, about 10% of them cancelled):

.. list-table::
   :header-rows: 1

   * - Columns
     - Schedule limit, tags reused
     - With 16 tags, every term checked
     - Latency in that run, not cancelled
   * - 4
     - 0.254 terms per cycle
     - 0.254 terms per cycle
     - 26 to 81 cycles
   * - 3
     - 0.138 terms per cycle
     - 0.138 terms per cycle
     - 25 to 160 cycles

With 16 tags the mean latency sets the rate together with the 11 slots, so
a lane gets the second figure at most.

Clamps
------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Floor
     - Effect
   * - Bond s, angle x and y
     - 1
     - Coincident atoms give a zero force instead of a division by zero
   * - Angle sin²θ (D over P)
     - 2\ :sup:`-14` (sin θ >= 2\ :sup:`-7`)
     - A straight or folded angle (within 0.45 degrees) gives a finite force
   * - Dihedral \|m\|², \|n\|²
     - 2\ :sup:`28` in the operand units (\|m\| >= 2\ :sup:`-10` Å\ :sup:`2`)
     - Three collinear atoms give a finite force
   * - Cosine magnitude, arctangent argument
     - at most 65,535/65,536
     - Keeps both in their table and Q0.16 ranges

Accuracy
--------

``tests/unit/model/test_physics.py`` compares the model with a float64
evaluation of the same energies, and its forces with central finite
differences of the float energy, on random terms in a 64 x 72 x 96 Å box,
about half of them placed within 2.5 Å of a box face. Bonds are 0.9 to 2 Å
long, angles are drawn both uniformly in 5 to 175 degrees and like random
directions, and dihedrals take any torsion. The float side uses the model's
own narrowed displacements, so the 2\ :sup:`-12` Å operand step is not
counted. The force error of a term is relative to its largest force
component, or to the force of a 0.05 Å (0.05 rad) excursion from its
minimum when that is larger. The energy error is relative to the energy,
or to k·0.05² (bonds, angles) or \|k1\| + \|k2\| + \|k3\| (dihedrals) when
that is larger. The run with seed 1 and 4,000 terms of each type gave:

.. list-table::
   :header-rows: 1

   * - Band
     - Terms
     - Force error, worst
     - Force error, mean
     - Limit in the test
   * - Bonds
     - 4,000
     - 1.2·10\ :sup:`-3`
     - 9.7·10\ :sup:`-5`
     - 2·10\ :sup:`-3`
   * - Angles, 30 to 150 degrees
     - 3,180
     - 9.0·10\ :sup:`-4`
     - 8.8·10\ :sup:`-5`
     - 2·10\ :sup:`-3`
   * - Angles, 5 to 30 degrees
     - 412
     - 2.0·10\ :sup:`-3`
     - 2.9·10\ :sup:`-4`
     - 5·10\ :sup:`-3`
   * - Angles, 150 to 175 degrees
     - 408
     - 2.8·10\ :sup:`-3`
     - 2.8·10\ :sup:`-4`
     - 5·10\ :sup:`-3`
   * - Dihedrals, torsion 20 to 160 degrees
     - 3,106
     - 3.5·10\ :sup:`-3`
     - 1.8·10\ :sup:`-4`
     - 5·10\ :sup:`-3`
   * - Dihedrals, within 5 to 20 degrees of 0 or 180
     - 671
     - 1.9·10\ :sup:`-3`
     - 3.3·10\ :sup:`-4`
     - 5·10\ :sup:`-3`
   * - Dihedrals, within 5 degrees of 0 or 180
     - 223
     - 4.8·10\ :sup:`-3`
     - 9.3·10\ :sup:`-4`
     - 2·10\ :sup:`-2`

Energies met 3·10\ :sup:`-3` (bonds), 2·10\ :sup:`-3` (angles from 30 to
150 degrees), 5·10\ :sup:`-3` (other angles) and 10\ :sup:`-3` (dihedrals)
in the same run, and seeds 2 to 6 also passed every limit.
The bond error comes from the 16-bit mantissas (the length is good to
about 4·10\ :sup:`-5` relative, a quarter of the operand step at 1.5 Å).
Angle and torsion errors grow as 1/sin near 0 and 180 degrees, and more for
the dihedral, which takes its torsion from the cosine alone (error about
5·10\ :sup:`-5`). The dihedral's worst
case in the middle band is a term whose dE/dc nearly cancels between the k2
and k3 series. Moving every term of a step across the box faces changes no
bit of its updates.

What is not modelled
--------------------

The model gives no timing: schedules, latency, the reservation of the
vector unit and the order of completions belong to the compute core. It
does not model the term slots, gathers or scatters of the lane, or the
accumulator's forwarding (``StepModel`` adds the updates in term order,
which gives the same sums because the additions wrap). Positions outside
[0, L) are corrected once per axis and are not checked.
