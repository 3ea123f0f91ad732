"""Synthetic polypeptide-like chains for the testbench cases

A chain is a backbone of N, CA and C atoms with their side atoms, built from
five residue templates with hydrogens. Bonded terms are taken from the graph
as a force field would: every bond, every pair of bonds that share an atom
(an angle) and every path of three bonds (a dihedral). Over a mixed sequence
this gives about 1.0 bond, 1.8 angles and 2.6 dihedrals per atom, the share
of bonded terms that typical protein force fields produce for proteins with
explicit hydrogens.
"""

import math
import random

# Residue templates: (name, element, parent) with the parent listed first.
# N of each residue bonds to C of the one before.
RESIDUES = {
    "GLY": [("N", "N", None), ("H", "H", "N"), ("CA", "C", "N"), ("HA1", "H", "CA"), ("HA2", "H", "CA"),
            ("C", "C", "CA"), ("O", "O", "C")],
    "ALA": [("N", "N", None), ("H", "H", "N"), ("CA", "C", "N"), ("HA", "H", "CA"), ("CB", "C", "CA"),
            ("HB1", "H", "CB"), ("HB2", "H", "CB"), ("HB3", "H", "CB"), ("C", "C", "CA"), ("O", "O", "C")],
    "SER": [("N", "N", None), ("H", "H", "N"), ("CA", "C", "N"), ("HA", "H", "CA"), ("CB", "C", "CA"),
            ("HB1", "H", "CB"), ("HB2", "H", "CB"), ("OG", "O", "CB"), ("HG", "H", "OG"), ("C", "C", "CA"),
            ("O", "O", "C")],
    "VAL": [("N", "N", None), ("H", "H", "N"), ("CA", "C", "N"), ("HA", "H", "CA"), ("CB", "C", "CA"),
            ("HB", "H", "CB"), ("CG1", "C", "CB"), ("HG11", "H", "CG1"), ("HG12", "H", "CG1"),
            ("HG13", "H", "CG1"), ("CG2", "C", "CB"), ("HG21", "H", "CG2"), ("HG22", "H", "CG2"),
            ("HG23", "H", "CG2"), ("C", "C", "CA"), ("O", "O", "C")],
    "LEU": [("N", "N", None), ("H", "H", "N"), ("CA", "C", "N"), ("HA", "H", "CA"), ("CB", "C", "CA"),
            ("HB1", "H", "CB"), ("HB2", "H", "CB"), ("CG", "C", "CB"), ("HG", "H", "CG"), ("CD1", "C", "CG"),
            ("HD11", "H", "CD1"), ("HD12", "H", "CD1"), ("HD13", "H", "CD1"), ("CD2", "C", "CG"),
            ("HD21", "H", "CD2"), ("HD22", "H", "CD2"), ("HD23", "H", "CD2"), ("C", "C", "CA"), ("O", "O", "C")],
}

SEQUENCE = ["ALA", "LEU", "SER", "VAL", "GLY", "LEU", "ALA", "VAL", "SER", "LEU", "ALA", "GLY"]

# Bond lengths (A) and stretch constants (kcal/mol/A^2) by element pair
BOND_TYPES = {
    ("C", "C"): (1.526, 310.0),
    ("C", "H"): (1.090, 340.0),
    ("C", "N"): (1.449, 337.0),
    ("C", "O"): (1.229, 570.0),
    ("H", "N"): (1.010, 434.0),
    ("H", "O"): (0.960, 553.0),
}

# Angle at a centre element: (theta0 in degrees, constant in kcal/mol/rad^2)
ANGLE_TYPES = {
    "C": (110.5, 50.0),
    "N": (118.0, 45.0),
    "O": (108.5, 55.0),
}

# Dihedral cosine-series constants (kcal/mol) by the central bond's elements
DIHEDRAL_TYPES = {
    ("C", "C"): (0.20, -0.25, 0.16),
    ("C", "N"): (-0.45, 2.50, 0.00),
    ("C", "O"): (0.15, 0.00, 0.25),
}


class Chain:
    """Atoms, elements, bonds and the bonded terms of one chain."""

    def __init__(self, atom_count, rng, sequence=SEQUENCE):
        self.elements = []
        self.parents = []
        self.backbone_c = None
        residue_number = 0
        while len(self.elements) < atom_count:
            names = {}
            for name, element, parent in RESIDUES[sequence[residue_number % len(sequence)]]:
                if len(self.elements) == atom_count:
                    break
                index = len(self.elements)
                if parent is None:
                    parent_index = self.backbone_c
                else:
                    parent_index = names[parent]
                names[name] = index
                self.elements.append(element)
                self.parents.append(parent_index)
            self.backbone_c = names.get("C", self.backbone_c)
            residue_number += 1
        self.count = len(self.elements)
        self.neighbours = [[] for _ in range(self.count)]
        self.bonds = []
        for child, parent in enumerate(self.parents):
            if parent is not None:
                self.bonds.append((parent, child))
                self.neighbours[parent].append(child)
                self.neighbours[child].append(parent)
        self.angles = []
        for centre in range(self.count):
            around = sorted(self.neighbours[centre])
            for first in range(len(around)):
                for second in range(first + 1, len(around)):
                    self.angles.append((around[first], centre, around[second]))
        self.dihedrals = []
        for j, k in self.bonds:
            for i in sorted(self.neighbours[j]):
                for l in sorted(self.neighbours[k]):
                    if i != k and l != j and i != l:
                        self.dihedrals.append((i, j, k, l))
        self.rng = rng

    def bond_type(self, a, b):
        return tuple(sorted((self.elements[a], self.elements[b])))

    def build(self, start, noise=0.04, seed_direction=None):
        """Place every atom in A from a start point, at its bond length and near its angle."""
        rng = self.rng
        positions = [None] * self.count
        turns = {}
        for atom in range(self.count):
            parent = self.parents[atom]
            if parent is None:
                positions[atom] = tuple(start) if atom == 0 else self._away(positions[atom - 1], 1.5)
                continue
            length = BOND_TYPES[self.bond_type(parent, atom)][0]
            grand = self.parents[parent]
            if grand is None:
                grand = next((n for n in self.neighbours[parent] if n != atom and positions[n] is not None), None)
            if grand is None:
                positions[atom] = self._away(positions[parent], length)
                continue
            theta = math.radians(ANGLE_TYPES[self.elements[parent]][0])
            placed = turns.get(parent, 0)
            turns[parent] = placed + 1
            base = turns.setdefault(("base", parent), rng.uniform(0, 2 * math.pi))
            phi = base + placed * 2 * math.pi / 3 + rng.uniform(-0.2, 0.2)
            positions[atom] = self._place(positions[grand], positions[parent], length, theta, phi)
        return [tuple(c + rng.gauss(0, noise) for c in p) for p in positions]

    def _away(self, point, length):
        direction = [self.rng.gauss(0, 1) for _ in range(3)]
        norm = math.sqrt(sum(c * c for c in direction))
        return tuple(p + length * c / norm for p, c in zip(point, direction))

    def _place(self, grand, parent, length, theta, phi):
        axis = _unit(_sub(parent, grand))
        helper = (1.0, 0.0, 0.0) if abs(axis[0]) < 0.9 else (0.0, 1.0, 0.0)
        first = _unit(_cross(axis, helper))
        second = _cross(axis, first)
        along = -math.cos(theta)
        across = math.sin(theta)
        direction = [along * axis[k] + across * (math.cos(phi) * first[k] + math.sin(phi) * second[k]) for k in range(3)]
        return tuple(parent[k] + length * direction[k] for k in range(3))


def _sub(a, b):
    return tuple(x - y for x, y in zip(a, b))


def _cross(a, b):
    return (a[1] * b[2] - a[2] * b[1], a[2] * b[0] - a[0] * b[2], a[0] * b[1] - a[1] * b[0])


def _unit(a):
    norm = math.sqrt(sum(c * c for c in a))
    return tuple(c / norm for c in a)


def distance(a, b):
    return math.sqrt(sum((x - y) ** 2 for x, y in zip(a, b)))


def angle_degrees(a, centre, b):
    u = _unit(_sub(a, centre))
    v = _unit(_sub(b, centre))
    return math.degrees(math.acos(max(-1.0, min(1.0, sum(x * y for x, y in zip(u, v))))))


def rng_for(seed):
    return random.Random(seed)
