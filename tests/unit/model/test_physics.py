#!/usr/bin/env python3
"""Physics check of the fixed-point model

Compares the energies of model/bgu_model.py with a float64 evaluation of the
same energy functions, and its forces with central finite differences of the
float energy, on random bonded geometry in a non-cubic box, many terms
across the box boundary. The float side works on the narrowed displacements
(multiples of 2^-12 A), so that the narrowing itself is not counted as an
error of the arithmetic. Exits 1 when a tolerance is exceeded.
"""

import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import bgu_model  # noqa: E402

BOX = (64.0, 72.0, 96.0)
BOX_INT = tuple(int(length * 65536) for length in BOX)
FORCE_UNIT = 2.0 ** -12
ENERGY_UNIT = 2.0 ** -12
STEP = 1e-5

# The force error of a term is taken relative to its largest force component,
# or, near the term's minimum, to the force of a thermal-size excursion
# (0.05 A or 0.05 rad over 1 A), whichever is larger
EXCURSION = 0.05

# Relative force error allowed in each band of geometry. Angles and dihedrals
# take their angle from the cosine, so the error grows as 1/sin near 0 and 180
# degrees. Dihedral bands are by distance of the torsion from 0 or 180 degrees.
# The energy error is taken relative to the term's energy, or to k times
# 0.05^2 for bonds and angles and to |k1| + |k2| + |k3| for dihedrals if
# larger, and four output units are allowed on top.
BANDS = [
    ("bond", 0, 2, 2e-3, 3e-3),
    ("angle 30 to 150 degrees", 30, 150, 2e-3, 2e-3),
    ("angle 5 to 30 degrees", 0, 30, 5e-3, 5e-3),
    ("angle 150 to 175 degrees", 150, 181, 5e-3, 5e-3),
    ("dihedral 20 to 90 degrees", 20, 91, 5e-3, 1e-3),
    ("dihedral 5 to 20 degrees", 5, 20, 5e-3, 1e-3),
    ("dihedral 0 to 5 degrees", 0, 5, 2e-2, 1e-3),
]
ENERGY_ABSOLUTE = 4 * ENERGY_UNIT


# Float energies

def sub(u, v):
    return [u[k] - v[k] for k in range(3)]


def dotf(u, v):
    return sum(u[k] * v[k] for k in range(3))


def crossf(u, v):
    return [u[1] * v[2] - u[2] * v[1], u[2] * v[0] - u[0] * v[2], u[0] * v[1] - u[1] * v[0]]


def norm(u):
    return math.sqrt(dotf(u, u))


def bond_energy(p, k, r0):
    return k * (norm(sub(p[1], p[0])) - r0) ** 2


def angle_energy(p, k, theta0):
    a = sub(p[0], p[1])
    b = sub(p[2], p[1])
    theta = math.atan2(norm(crossf(a, b)), dotf(a, b))
    return k * (theta - theta0) ** 2


def dihedral_energy(p, ks):
    b1 = sub(p[1], p[0])
    b2 = sub(p[2], p[1])
    b3 = sub(p[3], p[2])
    m = crossf(b1, b2)
    n = crossf(b2, b3)
    c = dotf(m, n) / (norm(m) * norm(n))
    c = max(-1.0, min(1.0, c))
    return ks[0] * (1 + c) + ks[1] * (1 + 2 * c * c - 1) + ks[2] * (1 + 4 * c ** 3 - 3 * c)


def gradient(energy, points):
    forces = []
    for atom in range(len(points)):
        row = []
        for axis in range(3):
            plus = [list(p) for p in points]
            minus = [list(p) for p in points]
            plus[atom][axis] += STEP
            minus[atom][axis] -= STEP
            row.append(-(energy(plus) - energy(minus)) / (2 * STEP))
        forces.append(row)
    return forces


# Geometry

def random_unit(rng):
    while True:
        v = [rng.uniform(-1, 1) for _ in range(3)]
        length = norm(v)
        if 0.1 < length <= 1:
            return [c / length for c in v]


def rotate_towards(u, angle, rng):
    """A unit vector at the given angle from unit vector u."""
    while True:
        w = random_unit(rng)
        perpendicular = sub(w, [dotf(w, u) * c for c in u])
        length = norm(perpendicular)
        if length > 0.1:
            perpendicular = [c / length for c in perpendicular]
            return [math.cos(angle) * u[k] + math.sin(angle) * perpendicular[k] for k in range(3)]


def chain(rng, count, angles):
    """Atom positions in A of a chain with bond lengths 0.9 to 2 A and the given bond angles."""
    edge = rng.random() < 0.5
    start = []
    for length in BOX:
        if edge:
            start.append(rng.choice([rng.uniform(0, 2.5), rng.uniform(length - 2.5, length)]))
        else:
            start.append(rng.uniform(0, length))
    points = [start]
    direction = random_unit(rng)
    for index in range(1, count):
        if index > 1:
            direction = rotate_towards([-c for c in direction], angles[index - 2], rng)
        bond_length = rng.uniform(0.9, 2.0)
        points.append([points[-1][k] + bond_length * direction[k] for k in range(3)])
    return points


def to_int(points):
    coordinates = []
    for p in points:
        coordinates.append(tuple(int(math.floor(p[k] * 65536)) % BOX_INT[k] for k in range(3)))
    return coordinates


def narrowed_points(coordinates, pairs):
    """Float positions rebuilt from the model's own narrowed displacements."""
    vectors = [bgu_model.displacement(coordinates[j], coordinates[i], BOX_INT) for j, i in pairs]
    return [[c * 2.0 ** -12 for c in v] for v in vectors]


# Checks

class Tally:
    """Worst and mean errors of one band of geometry, with the tolerances it must meet."""

    def __init__(self, name, force_tolerance, energy_tolerance):
        self.name = name
        self.force_tolerance = force_tolerance
        self.energy_tolerance = energy_tolerance
        self.count = 0
        self.force_worst = 0.0
        self.force_sum = 0.0
        self.energy_worst = 0.0
        self.worst_case = None

    def add(self, fixed, reference, energy_fixed, energy_reference, floor, energy_floor, case):
        scale = max(floor, max(abs(c) for row in reference for c in row))
        error = max(abs(fixed[a][k] - reference[a][k]) for a in range(len(reference)) for k in range(3))
        relative = error / scale
        self.count += 1
        self.force_sum += relative
        if relative > self.force_worst:
            self.force_worst = relative
            self.worst_case = case
        energy_scale = max(energy_floor, abs(energy_reference))
        energy_error = abs(energy_fixed - energy_reference) / (ENERGY_ABSOLUTE + self.energy_tolerance * energy_scale)
        self.energy_worst = max(self.energy_worst, energy_error)

    def passed(self):
        return self.count > 0 and self.force_worst <= self.force_tolerance and self.energy_worst <= 1.0

    def report(self):
        verdict = "ok" if self.passed() else "FAIL"
        print(f"physics: {self.name:28s} {self.count:5d} terms  force error worst {self.force_worst:.1e}"
              f" (limit {self.force_tolerance:.0e}) mean {self.force_sum / max(self.count, 1):.1e}"
              f"  energy error {self.energy_worst:.2f} of limit {self.energy_tolerance:.0e}  {verdict}")
        if not self.passed():
            print(f"physics: worst case {self.worst_case}")
        return self.passed()


def fixed_forces(updates):
    return ([[u[1] * FORCE_UNIT, u[2] * FORCE_UNIT, u[3] * FORCE_UNIT] for u in updates],
            sum(u[4] for u in updates) * ENERGY_UNIT)


def band(tallies, prefix, value):
    for (low, high), tally in tallies.items():
        if tally.name.startswith(prefix) and low <= value < high:
            return tally
    raise ValueError(value)


def check_bonds(rng, count, tallies):
    for _ in range(count):
        points = chain(rng, 2, [])
        k = rng.uniform(100, 1000)
        r0 = rng.uniform(0.9, 2.0)
        param = int(round(k * 16)) | (int(round(r0 * 4096)) << 16)
        k = (param & 0xFFFF) / 16
        r0 = ((param >> 16) & 0xFFFF) / 4096
        coordinates = to_int(points)
        cancel, updates = bgu_model.term_updates(0, coordinates, param, BOX_INT)
        assert not cancel
        (r,) = narrowed_points(coordinates, [(1, 0)])
        geometry = [[0.0, 0.0, 0.0], r]
        energy = lambda p: bond_energy(p, k, r0)  # noqa: E731
        forces, energy_fixed = fixed_forces(updates)
        tally = band(tallies, "bond", 1.0)
        tally.add(forces, gradient(energy, geometry), energy_fixed, energy(geometry), 2 * k * EXCURSION, k * EXCURSION ** 2, (coordinates, param))


def check_angles(rng, count, tallies):
    for index in range(count):
        # Half the angles uniform in 5..175 degrees, half drawn like random directions
        if index % 2:
            theta = math.radians(rng.uniform(5, 175))
        else:
            theta = math.acos(rng.uniform(-0.996, 0.996))
        points = chain(rng, 3, [theta])
        k = rng.uniform(20, 200)
        theta0 = rng.uniform(math.radians(60), math.pi)
        param = int(round(k * 64)) | (min(int(round(theta0 / math.pi * 32768)), 65535) << 16)
        k = (param & 0xFFFF) / 64
        theta0 = ((param >> 16) & 0xFFFF) * math.pi / 32768
        coordinates = to_int(points)
        cancel, updates = bgu_model.term_updates(1, coordinates, param, BOX_INT)
        assert not cancel
        a, b = narrowed_points(coordinates, [(0, 1), (2, 1)])
        geometry = [a, [0.0, 0.0, 0.0], b]
        energy = lambda p: angle_energy(p, k, theta0)  # noqa: E731
        forces, energy_fixed = fixed_forces(updates)
        theta = math.degrees(math.atan2(norm(crossf(a, b)), dotf(a, b)))
        tally = band(tallies, "angle", theta)
        tally.add(forces, gradient(energy, geometry), energy_fixed, energy(geometry), 2 * k * EXCURSION, k * EXCURSION ** 2, (coordinates, param))


def check_dihedrals(rng, count, tallies):
    for _ in range(count):
        angles = [math.radians(rng.uniform(80, 150)) for _ in range(2)]
        points = chain(rng, 4, angles)
        ks = [rng.uniform(-10, 10) for _ in range(3)]
        raw = [int(round(value * 1024)) & 0xFFFF for value in ks]
        param = raw[0] | (raw[1] << 16) | (raw[2] << 32)
        ks = [bgu_model.signed(value, 16) / 1024 for value in raw]
        coordinates = to_int(points)
        cancel, updates = bgu_model.term_updates(2, coordinates, param, BOX_INT)
        assert not cancel
        b1, b2, b3 = narrowed_points(coordinates, [(1, 0), (2, 1), (3, 2)])
        p1 = b1
        p2 = [p1[k] + b2[k] for k in range(3)]
        p3 = [p2[k] + b3[k] for k in range(3)]
        geometry = [[0.0, 0.0, 0.0], p1, p2, p3]
        energy = lambda p: dihedral_energy(p, ks)  # noqa: E731
        forces, energy_fixed = fixed_forces(updates)
        m = crossf(b1, b2)
        n = crossf(b2, b3)
        phi = math.degrees(math.acos(max(-1.0, min(1.0, dotf(m, n) / (norm(m) * norm(n))))))
        tally = band(tallies, "dihedral", min(phi, 180 - phi))
        floor = (abs(ks[0]) + 4 * abs(ks[1]) + 9 * abs(ks[2])) * EXCURSION
        tally.add(forces, gradient(energy, geometry), energy_fixed, energy(geometry), floor, sum(abs(value) for value in ks), (coordinates, param))


def check_boundary(rng):
    """Terms whose atoms lie on both sides of a box face must match the same term moved inside."""
    failures = 0
    for _ in range(200):
        points = chain(rng, 4, [math.radians(110), math.radians(115)])
        coordinates = to_int(points)
        offset = [rng.randrange(0, length) for length in BOX_INT]
        moved = [tuple((c[k] + offset[k]) % BOX_INT[k] for k in range(3)) for c in coordinates]
        param = 0x0400_FC00_0800
        if bgu_model.term_updates(2, coordinates, param, BOX_INT) != bgu_model.term_updates(2, moved, param, BOX_INT):
            failures += 1
    print(f"physics: translation across the box faces, 200 dihedrals, {failures} differ")
    return failures == 0


def main():
    seed = int(os.environ.get("SEED", "1"))
    count = int(os.environ.get("TERMS", "4000"))
    rng = random.Random(seed)
    print(f"physics: seed {seed}, {count} terms of each type, box {BOX[0]} x {BOX[1]} x {BOX[2]} A")
    tallies = {}
    for name, low, high, force_tolerance, energy_tolerance in BANDS:
        tallies[(low, high)] = Tally(name, force_tolerance, energy_tolerance)
    check_bonds(rng, count, tallies)
    check_angles(rng, count, tallies)
    check_dihedrals(rng, count, tallies)
    passed = all([tally.report() for tally in tallies.values()])
    passed = check_boundary(rng) and passed
    print("physics: PASS" if passed else "physics: FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
