#!/usr/bin/env python3
"""Testbench cases for Verdigris-BGU

Writes the inputs and the expected force records of every testbench run
into tests/cases/, taking the expected sums from the reference model.
Run from the repository root: python3 tests/gen/bgu_cases.py [--out DIR]
"""

import argparse
import math
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, HERE)

import bgu_model as model  # noqa: E402
import chain as chains  # noqa: E402

MAGIC = 0x4247CA5E
FRACTION = 1 << 16
DEFAULT_BOX = (0x400000, 0x400000, 0x400000)
END_OF_STEP = 7

FLAG_SERIAL = 1
FLAG_CHECK_REGISTERS = 2
FLAG_WRITES_IN_COMPUTE = 4

# Entries that the register tests and the reset runs write
RESERVED_ENTRIES = {200, 201, 202, 255}


def box_of(lengths):
    return tuple(int(round(length * FRACTION)) for length in lengths)


def fixed(position, box):
    return tuple(int(round(coordinate * FRACTION)) % length for coordinate, length in zip(position, box))


def term_record(ttype, atoms, param, reserved=0, unused=None):
    fields = list(atoms) + list(unused or [])
    fields += [0] * (4 - len(fields))
    record = 0
    for slot, atom in enumerate(fields[:4]):
        record |= (atom & 0x3FF) << (10 * slot)
    return record | (ttype << 40) | ((param & 0xFF) << 43) | ((reserved & 0x1FFF) << 51)


def end_record(junk=0):
    return (END_OF_STEP << 40) | (junk & ~(7 << 40) & ((1 << 64) - 1))


def atom_record(index, position, last, reserved=0):
    x, y, z = position
    return x | (y << 32) | (z << 64) | ((index & 0x3FF) << 96) | ((reserved & 0x1FFFFF) << 106) | (int(last) << 127)


# Parameter records in the units of the interface

def bond_param(r0, k, junk=0):
    return int(round(k * 16)) | (int(round(r0 * 4096)) << 16) | ((junk & 0xFFFFFFFF) << 32)


def angle_param(theta0, k, junk=0):
    return int(round(k * 64)) | (int(round(theta0 / 180.0 * 32768)) << 16) | ((junk & 0xFFFFFFFF) << 32)


def dihedral_param(k1, k2, k3, junk=0):
    words = [int(round(k * 1024)) & 0xFFFF for k in (k1, k2, k3)]
    return words[0] | (words[1] << 16) | (words[2] << 32) | ((junk & 0xFFFF) << 48)


class ChainParams:
    """Parameter entries for a chain's bonds (1 to 6), angles (10 to 12) and dihedrals (20 to 22)."""

    def __init__(self, rng, first_bond=1, first_angle=10, first_dihedral=20, junk=True):
        self.bond_entries = {}
        self.angle_entries = {}
        self.dihedral_entries = {}
        self.table = {}
        for number, (key, (r0, k)) in enumerate(sorted(chains.BOND_TYPES.items())):
            self.bond_entries[key] = first_bond + number
            self.table[first_bond + number] = bond_param(r0, k, rng.getrandbits(32) if junk else 0)
        for number, (key, (theta0, k)) in enumerate(sorted(chains.ANGLE_TYPES.items())):
            self.angle_entries[key] = first_angle + number
            self.table[first_angle + number] = angle_param(theta0, k, rng.getrandbits(32) if junk else 0)
        for number, (key, constants) in enumerate(sorted(chains.DIHEDRAL_TYPES.items())):
            self.dihedral_entries[key] = first_dihedral + number
            self.table[first_dihedral + number] = dihedral_param(*constants, rng.getrandbits(16) if junk else 0)

    def terms(self, chain, offset=0, rng=None, unused_junk=False):
        """Every bonded term of the chain as (first atom, type, record), sorted along the chain."""
        found = []

        def junk(count):
            return [rng.getrandbits(10) for _ in range(count)] if unused_junk and rng else None

        for a, b in chain.bonds:
            entry = self.bond_entries[chain.bond_type(a, b)]
            found.append((min(a, b), 0, term_record(0, (a + offset, b + offset), entry, unused=junk(2))))
        for a, centre, b in chain.angles:
            entry = self.angle_entries[chain.elements[centre]]
            found.append((min(a, centre, b), 1, term_record(1, (a + offset, centre + offset, b + offset), entry, unused=junk(1))))
        for i, j, k, l in chain.dihedrals:
            entry = self.dihedral_entries[chain.bond_type(j, k)]
            found.append((min(i, j, k, l), 2, term_record(2, (i + offset, j + offset, k + offset, l + offset), entry)))
        found.sort(key=lambda item: (item[0], item[1], item[2]))
        return [record for _, _, record in found]


class Case:
    """The steps of one testbench run, with the expected records from the model."""

    def __init__(self, name, about):
        self.name = name
        self.about = about
        self.steps = []
        self.terms = []
        self.atoms = []
        self.forces = []
        self.params = []
        self.rewrites = []
        self.alternatives = None
        self.groups = None
        self.cache = {}
        self.table = {}

    def set_params(self, table):
        for entry, value in sorted(table.items()):
            assert entry not in RESERVED_ENTRIES
            self.params.append((entry, value))
            self.table[entry] = value

    def step(self, count, box, atoms, terms, flags=0, end=None, table=None):
        """atoms lists (index, position) or full 128-bit records; terms are records, the end record is added."""
        records = []
        for number, atom in enumerate(atoms):
            if isinstance(atom, int):
                records.append(atom)
            else:
                index, position = atom
                records.append(atom_record(index, position, number == len(atoms) - 1))
        for record in records:
            index = (record >> 96) & 0x3FF
            self.cache[index] = (record & 0xFFFFFFFF, (record >> 32) & 0xFFFFFFFF, (record >> 64) & 0xFFFFFFFF)
        stream = list(terms) + [end_record() if end is None else end]
        result = model.StepModel(dict(self.cache), count, box, dict(table or self.table), stream).run()
        for term in stream:
            fields = model.term_fields(term)
            if fields["type"] == END_OF_STEP:
                break
            used = fields["atoms"][:model.ATOMS_PER_TYPE.get(fields["type"], 0)]
            if fields["type"] in model.ATOMS_PER_TYPE and all(atom < count for atom in used):
                assert all(atom in self.cache for atom in used), f"{self.name}: a term uses an atom that was never loaded"
        self.steps.append({
            "count": count, "box": box, "flags": flags,
            "atom_base": len(self.atoms), "atoms": len(records),
            "term_base": len(self.terms), "terms": len(stream),
            "force_base": len(self.forces),
            "error": result.error_bits, "retired": result.retired,
            "dropped": result.dropped, "cancelled": result.cancelled,
        })
        self.atoms += records
        self.terms += stream
        self.forces += [force_word(row) for row in result.forces]
        return result

    def write(self, folder):
        plan = [0] * 16
        plan[0] = MAGIC
        plan[1] = len(self.steps)
        plan[2] = len(self.params)
        plan[3] = len(self.rewrites)
        plan[4] = 1 if self.alternatives is not None else 0
        for step in self.steps:
            row = [step["count"], *step["box"], step["atom_base"], step["atoms"], step["term_base"], step["terms"],
                   step["force_base"], step["error"], step["retired"], step["flags"], step["dropped"], step["cancelled"], 0, 0]
            plan += row
        stem = os.path.join(folder, self.name)
        header = f"// Generated by tests/gen/bgu_cases.py from the reference model; do not edit. {self.about}"
        _write(stem + ".plan.hex", header, plan, 8)
        _write(stem + ".terms.hex", header, self.terms, 16)
        _write(stem + ".atoms.hex", header, self.atoms, 32)
        _write(stem + ".forces.hex", header, self.forces, 32)
        _write(stem + ".params.hex", header, [(entry << 64) | value for entry, value in self.params + self.rewrites], 20)
        if self.alternatives is not None:
            _write(stem + ".alternatives.hex", header, self.alternatives, 32)
            _write(stem + ".groups.hex", header, self.groups, 4)
        summary = ", ".join(f"{s['count']} atoms {s['terms']} records {s['retired']} retired error {s['error']}" for s in self.steps)
        print(f"{self.name}: {len(self.steps)} steps ({summary})")


def force_word(row):
    fx, fy, fz, energy = row
    return model.update_word((0, fx, fy, fz, energy))


def _write(path, header, values, digits):
    with open(path, "w") as file:
        file.write(header + "\n")
        for value in values:
            file.write(f"{value:0{digits}x}\n")


def place_chain(chain, start, box_lengths, offset=0, noise=0.04):
    box = box_of(box_lengths)
    positions = chain.build(start, noise=noise)
    return [(atom + offset, fixed(position, box)) for atom, position in enumerate(positions)]


# ----------------------------------------------------------------------
# Cases

def workload_case():
    rng = chains.rng_for(1)
    chain = chains.Chain(1024, rng)
    params = ChainParams(rng)
    case = Case("workload", f"Chain of {chain.count} atoms: {len(chain.bonds)} bonds, {len(chain.angles)} angles, "
                            f"{len(chain.dihedrals)} dihedrals in chain order.")
    case.set_params(params.table)
    atoms = place_chain(chain, (56.0, 58.0, 4.0), (64, 64, 64))
    case.step(1024, DEFAULT_BOX, atoms, params.terms(chain), FLAG_CHECK_REGISTERS)
    return case


def latency_case():
    """Dihedrals on atoms 4i to 4i+3, one per bank, each followed by 24 dropped records."""
    rng = chains.rng_for(2)
    chain = chains.Chain(64, rng)
    params = ChainParams(rng)
    case = Case("latency", "One dihedral at a time, its atoms in all four banks, spaced by records of unknown types.")
    case.set_params(params.table)
    positions = chain.build((20.0, 20.0, 20.0))
    atoms = [(atom, fixed(position, DEFAULT_BOX)) for atom, position in enumerate(positions)]
    terms = []
    for first in range(0, 64, 4):
        terms.append(term_record(2, (first, first + 1, first + 2, first + 3), 20 + (first // 4) % 3))
        for spacer in range(24):
            terms.append(term_record(3 + spacer % 4, (first, first + 1, first + 2, first + 3), spacer))
    case.step(64, DEFAULT_BOX, atoms, terms, FLAG_CHECK_REGISTERS)
    return case


def reset_case():
    rng = chains.rng_for(3)
    chain = chains.Chain(64, rng)
    params = ChainParams(rng, first_bond=30, first_angle=40, first_dihedral=50)
    box = (50, 50, 50)
    case = Case("reset", "A chain of 64 atoms in a 50 A box, stepped again after every reset.")
    case.set_params(params.table)
    atoms = place_chain(chain, (48.0, 2.0, 25.0), box)
    case.step(64, box_of(box), atoms, params.terms(chain))
    return case


def back_to_back_case():
    rng = chains.rng_for(4)
    chain = chains.Chain(200, rng)
    params = ChainParams(rng)
    case = Case("back_to_back", "Three steps of one 200-atom chain in new positions, run back to back.")
    case.set_params(params.table)
    for step in range(3):
        atoms = place_chain(chain, (10.0 + 7 * step, 30.0, 33.0 - 5 * step), (64, 64, 64), noise=0.05 + 0.02 * step)
        rng.shuffle(atoms)
        atoms = [atom for atom in atoms]
        case.step(200, DEFAULT_BOX, atoms, params.terms(chain))
    return case


def param_rewrite_case():
    """256 dihedrals on disjoint quads using 16 entries, each term followed by 11 dropped records."""
    rng = chains.rng_for(5)
    case = Case("param_rewrite", "Dihedrals on disjoint atoms, their 16 parameter entries rewritten during COMPUTE.")
    old = {}
    new = {}
    for number in range(16):
        constants = [rng.uniform(-3.0, 3.0) for _ in range(3)]
        changed = [c + rng.choice((-1, 1)) * rng.uniform(0.5, 2.0) for c in constants]
        old[60 + number] = dihedral_param(*constants)
        new[60 + number] = dihedral_param(*changed)
    case.set_params(old)
    case.rewrites = sorted(new.items())
    quad = chains.Chain(4, rng, sequence=["GLY"])
    atoms = []
    terms = []
    for term in range(256):
        start = [rng.uniform(0, 64) for _ in range(3)]
        positions = quad.build(start, noise=0.05)
        atoms += [(4 * term + slot, fixed(position, DEFAULT_BOX)) for slot, position in enumerate(positions)]
        terms.append(term_record(2, (4 * term, 4 * term + 1, 4 * term + 2, 4 * term + 3), 60 + term % 16))
        for spacer in range(11):
            terms.append(term_record(3 + spacer % 4, (0, 0, 0, 0), 0))
    first = case.step(1024, DEFAULT_BOX, atoms, terms, FLAG_CHECK_REGISTERS)
    table = dict(case.table)
    table.update(new)
    second = model.StepModel(dict(case.cache), 1024, DEFAULT_BOX, table, terms + [end_record()]).run()
    case.alternatives = [force_word(row) for row in second.forces]
    case.groups = [atom // 4 for atom in range(1024)]
    differing = sum(1 for a, b in zip(first.forces, second.forces) if a != b)
    print(f"param_rewrite: {differing} of 1024 atoms differ between the old and the new entries")
    return case


def straddling_atoms(box_lengths, count, rng, params, offset=0):
    """Short chains centred on every face, edge and corner of the box, so that terms cross each boundary."""
    atoms = []
    terms_of = []
    centres = []
    for x in (0.0, 0.5):
        for y in (0.0, 0.5):
            for z in (0.0, 0.5):
                if (x, y, z) != (0.5, 0.5, 0.5):
                    centres.append((x, y, z))
    size = count // len(centres)
    index = offset
    for number, centre in enumerate(centres):
        atoms_here = size if number < len(centres) - 1 else count - size * (len(centres) - 1)
        chain = chains.Chain(atoms_here, rng)
        start = [fraction * length + rng.uniform(-3, 3) for fraction, length in zip(centre, box_lengths)]
        positions = chain.build(start)
        atoms += [(index + atom, fixed(position, box_of(box_lengths))) for atom, position in enumerate(positions)]
        terms_of += params.terms(chain, offset=index, rng=rng, unused_junk=True)
        index += atoms_here
    return atoms, terms_of


def box_case():
    rng = chains.rng_for(6)
    case = Case("box", "Chains across every face, edge and corner of a 64 x 64 x 96 A box, then of a 72 x 56 x 100 A box "
                       "whose registers are written during the first step.")
    first = (64, 64, 96)
    params = ChainParams(rng)
    case.set_params(params.table)
    atoms, terms = straddling_atoms(first, 500, rng, params)
    case.step(500, box_of(first), atoms, terms)
    second = (72, 56, 100)
    atoms, terms = straddling_atoms(second, 600, rng, params)
    case.step(600, box_of(second), atoms, terms, FLAG_WRITES_IN_COMPUTE)
    return case


def cluster(count, rng, centre, spread=1.6, separation=1.0):
    points = []
    while len(points) < count:
        candidate = tuple(c + rng.uniform(-spread, spread) for c in centre)
        if all(chains.distance(candidate, other) >= separation for other in points):
            points.append(candidate)
    return points


def random_terms(atom_pool, count, rng, params, hub=None):
    terms = []
    for _ in range(count):
        ttype = rng.choice((0, 1, 1, 2, 2, 2))
        atoms = rng.sample(atom_pool, model.ATOMS_PER_TYPE[ttype])
        if hub is not None and hub not in atoms:
            atoms[rng.randrange(len(atoms))] = hub
        entry = rng.choice(list(params[ttype]))
        terms.append(term_record(ttype, atoms, entry, reserved=rng.getrandbits(13), unused=[rng.getrandbits(10) for _ in range(4 - len(atoms))]))
    return terms


def collide_case():
    rng = chains.rng_for(7)
    case = Case("collide", "Many terms on few atoms: eight atoms, a hub atom, sums that wrap, and terms at the ends of the arithmetic's ranges.")
    table = {
        1: bond_param(1.5, 300.0), 2: bond_param(1.2, 450.0),
        10: angle_param(109.5, 60.0), 11: angle_param(120.0, 40.0),
        20: dihedral_param(0.5, -1.2, 0.3), 21: dihedral_param(-2.0, 0.7, 1.1),
        30: bond_param(0.0, 4095.0),
    }
    case.set_params(table)
    params = {0: [1, 2], 1: [10, 11], 2: [20, 21]}
    points = cluster(8, rng, (30.0, 30.0, 30.0))
    atoms = [(index, fixed(point, DEFAULT_BOX)) for index, point in enumerate(points)]
    case.step(8, DEFAULT_BOX, atoms, random_terms(list(range(8)), 1200, rng, params))
    points = cluster(16, rng, (2.0, 62.0, 31.0), spread=2.2)
    atoms = [(index, fixed(point, DEFAULT_BOX)) for index, point in enumerate(points)]
    case.step(16, DEFAULT_BOX, atoms, random_terms(list(range(16)), 600, rng, params, hub=5))
    # Stretched bonds at the largest constant: each adds near 2^31 to its atoms
    pair = [(0, (10.0, 10.0, 10.0)), (1, (17.5, 10.5, 9.5)), (2, (10.0, 17.9, 10.0)), (3, (3.0, 10.0, 16.0))]
    atoms = [(index, fixed(point, DEFAULT_BOX)) for index, point in pair]
    terms = [term_record(0, (0, 1 + n % 3), 30) for n in range(40)]
    terms += random_terms([0, 1, 2, 3], 40, rng, params)
    case.step(4, DEFAULT_BOX, atoms, terms)
    case.step(12, DEFAULT_BOX, *extreme_terms(case))
    return case


def extreme_terms(case):
    """Terms at the ends of the arithmetic's ranges: saturated energies and forces, and forces that shift out to zero."""
    table = {
        40: bond_param(15.99, 4095.9),          # energy beyond 2^31 at a near-zero length
        41: bond_param(1.5, 1.0 / 16),          # the smallest constant, just off its length
        42: angle_param(179.0, 1023.9),         # the largest constant at a tiny leg
        43: dihedral_param(0.0, 0.0, 0.0),      # no slope at all
        44: dihedral_param(31.9, -31.9, 31.9),  # the largest constants
        45: angle_param(110.0, 1.0 / 64),       # the smallest constant, just off its angle
    }
    case.set_params(table)
    step = 1.0 / FRACTION
    points = {
        0: (20.0, 20.0, 20.0), 1: (20.0 + 16 * step, 20.0, 20.0),
        2: (30.0, 30.0, 30.0), 3: (31.5 + 3 * step, 30.0, 30.0),
        4: (40.0, 40.0, 40.0), 5: (40.0 + 32 * step, 40.0 + 16 * step, 40.0), 6: (38.5, 40.5, 40.0),
        7: (10.0, 50.0, 10.0), 8: (11.5, 50.0, 10.0), 9: (12.0, 51.4, 10.0), 10: (12.0 + 48 * step, 51.4 + 48 * step, 10.0 + 32 * step),
        11: (10.0 + 1.5 * math.cos(math.radians(110.0)) + 2 * step, 50.0 + 1.5 * math.sin(math.radians(110.0)), 10.0),
    }
    atoms = [(index, fixed(point, DEFAULT_BOX)) for index, point in sorted(points.items())]
    terms = [
        term_record(0, (0, 1), 40), term_record(0, (1, 0), 40), term_record(0, (2, 3), 41),
        term_record(1, (5, 4, 6), 42), term_record(1, (6, 4, 5), 42), term_record(1, (4, 5, 6), 42),
        term_record(2, (7, 8, 9, 10), 43), term_record(2, (7, 8, 9, 10), 44), term_record(2, (10, 9, 8, 7), 44),
        term_record(2, (11, 7, 8, 9), 44), term_record(1, (11, 7, 8), 45), term_record(1, (8, 7, 11), 45),
    ]
    return atoms, terms


def errors_case():
    rng = chains.rng_for(8)
    case = Case("errors", "Terms with an index beyond the count, of unknown types and out of the operand range.")
    chain = chains.Chain(100, rng)
    params = ChainParams(rng)
    case.set_params(params.table)
    atoms = place_chain(chain, (30.0, 30.0, 30.0), (64, 64, 64))
    good = params.terms(chain, rng=rng, unused_junk=True)
    count = 100

    def mixed(bad):
        terms = list(good[:300])
        for number, record in enumerate(bad):
            terms.insert(rng.randrange(len(terms) + 1), record)
        return terms

    # Index beyond the count in a used field; unused fields beyond it are ignored
    def beyond_count(count):
        return [
            term_record(0, (count, 5), 1), term_record(0, (5, count + 7), 1), term_record(0, (1023, 2), 2),
            term_record(1, (4, 5, count), 10), term_record(1, (count + 1, 5, 6), 11),
            term_record(2, (4, 5, 6, count), 20), term_record(2, (1000, 5, 6, 7), 21),
        ]

    beyond = beyond_count(count)
    ignored = [term_record(0, (2, 3), 3, unused=[1023, 1000]), term_record(1, (2, 3, 4), 10, unused=[999])]
    case.step(count, DEFAULT_BOX, atoms, mixed(beyond + ignored), FLAG_SERIAL | FLAG_CHECK_REGISTERS)

    unknown = [term_record(ttype, (1, 2, 3, 4), 1) for ttype in (3, 4, 5, 6, 3, 6)]
    case.step(count, DEFAULT_BOX, atoms[-1:], mixed(unknown), FLAG_SERIAL | FLAG_CHECK_REGISTERS)

    # Displacements at and beyond the 16-bit operand range (8 A less one step is the last that fits)
    limit = 8 * FRACTION
    far = [
        (110, (20.0, 20.0, 20.0)), (111, None), (112, None), (113, None), (114, None), (115, None),
        (116, (40.0, 40.0, 40.0)), (117, (40.0, 40.0 + 33.0, 40.0)), (118, (40.0 - 4.0, 40.0, 40.0 + 60.0)),
        (119, (21.0, 20.5, 20.0)),
    ]
    base = fixed((20.0, 20.0, 20.0), DEFAULT_BOX)
    placed = {}
    for index, position in far:
        placed[index] = fixed(position, DEFAULT_BOX) if position else None
    placed[111] = (base[0] + limit - 1, base[1], base[2])
    placed[112] = (base[0] + limit, base[1], base[2])
    placed[113] = (base[0], base[1] - limit, base[2])
    placed[114] = (base[0], base[1] - limit - 1, base[2])
    placed[115] = (base[0] + 3 * FRACTION, base[1], base[2] + limit + 5)
    far_atoms = [(index, placed[index]) for index in sorted(placed)]
    count = 120
    ranged = [
        term_record(0, (110, 111), 1), term_record(0, (110, 112), 1), term_record(0, (110, 113), 2),
        term_record(0, (110, 114), 2), term_record(1, (111, 110, 115), 10), term_record(0, (116, 117), 3),
        term_record(0, (116, 118), 3), term_record(2, (119, 110, 115, 111), 20), term_record(1, (119, 110, 113), 11),
        term_record(2, (112, 110, 119, 116), 21),
    ]
    case.step(count, DEFAULT_BOX, far_atoms, mixed(ranged), FLAG_SERIAL | FLAG_CHECK_REGISTERS)

    everything = beyond_count(count)[:3] + unknown[:3] + ranged[:4]
    reserved = [term_record(0, (7, 8), 4, reserved=0x1FFF), term_record(2, (7, 8, 9, 10), 22, reserved=0x1555)]
    noisy_atoms = [atom_record(index, position, index == 9, reserved=rng.getrandbits(21)) for index, position in atoms[:10]]
    case.step(count, DEFAULT_BOX, noisy_atoms, mixed(everything + reserved), FLAG_SERIAL | FLAG_CHECK_REGISTERS,
              end=end_record(rng.getrandbits(64)))

    # One bond out of range in z alone among four terms, moved one place on
    # in each step. The streamer deals the four to the four lanes in turn,
    # so every lane cancels it once, and it alone sets ERROR.range.
    count = 124
    corner = fixed((20.0, 40.0, 20.0), DEFAULT_BOX)
    lone = [
        (120, corner),
        (121, (corner[0], corner[1], corner[2] + limit)),
        (122, fixed((21.2, 40.3, 20.1), DEFAULT_BOX)),
        (123, fixed((19.0, 40.8, 20.5), DEFAULT_BOX)),
    ]
    fitting = [term_record(0, (120, 122), 1), term_record(0, (122, 123), 2), term_record(0, (123, 120), 3)]
    for place in range(4):
        terms = list(fitting)
        terms.insert(place, term_record(0, (120, 121), 1))
        result = case.step(count, DEFAULT_BOX, lone, terms, FLAG_SERIAL | FLAG_CHECK_REGISTERS)
        assert result.cancelled == 1 and result.error_bits == 4
    return case


def buffers_case():
    rng = chains.rng_for(9)
    case = Case("buffers", "Steps of one atom, of 1,024 atoms spanning six buffers, and of 256, 257 and 1 records.")
    chain = chains.Chain(1024, rng)
    params = ChainParams(rng)
    case.set_params(params.table)
    placed = place_chain(chain, (5.0, 60.0, 33.0), (64, 64, 64))
    lone = [term_record(0, (0, 1), 1), term_record(1, (0, 0, 2), 10), term_record(2, (0, 0, 0, 3), 20),
            term_record(0, (5, 0), 2), term_record(2, (0, 900, 0, 0), 21)]
    case.step(1, DEFAULT_BOX, [placed[0]], lone)
    terms = params.terms(chain)
    rng.shuffle(terms)
    case.step(1024, DEFAULT_BOX, list(reversed(placed)), terms[:1500])
    small = params.terms(chains.Chain(100, rng))
    near = place_chain(chains.Chain(100, rng), (30.0, 30.0, 30.0), (64, 64, 64))
    case.step(100, DEFAULT_BOX, near, small[:255])
    case.step(100, DEFAULT_BOX, near[:1], small[:256])
    case.step(100, DEFAULT_BOX, near[:1], [])
    return case


def random_case(seed):
    rng = chains.rng_for(100 + seed)
    case = Case(f"random{seed}", f"A random mix with seed {seed}: boxes, counts, atom order, duplicates and bad terms.")
    table = {}
    kinds = {0: [], 1: [], 2: []}
    for entry in range(3, 120):
        if entry in RESERVED_ENTRIES:
            continue
        ttype = rng.choice((0, 1, 2))
        if ttype == 0:
            table[entry] = bond_param(rng.uniform(0.9, 1.6), rng.uniform(100, 700), rng.getrandbits(32))
        elif ttype == 1:
            table[entry] = angle_param(rng.uniform(95, 125), rng.uniform(20, 90), rng.getrandbits(32))
        else:
            table[entry] = dihedral_param(*[rng.uniform(-4, 4) for _ in range(3)], rng.getrandbits(16))
        kinds[ttype].append(entry)
    case.set_params(table)
    loaded = set()
    for step in range(4):
        count = rng.choice((37, 256, 513, 1024)) if step else 1024
        lengths = [rng.choice((40, 56, 64, 80, 100)) for _ in range(3)]
        box = box_of(lengths)
        chain = chains.Chain(min(count, rng.randint(40, 400)), rng)
        offset = rng.randrange(0, count - chain.count + 1)
        start = [rng.uniform(0, length) for length in lengths]
        positions = chain.build(start)
        atoms = [(offset + atom, fixed(position, box)) for atom, position in enumerate(positions)]
        # Stale copies of some atoms first, and other atoms loaded for no term
        stale = [(index, fixed([rng.uniform(0, length) for length in lengths], box)) for index, _ in rng.sample(atoms, 10)]
        others = [(index, fixed([rng.uniform(0, length) for length in lengths], box))
                  for index in rng.sample(range(count), min(count, 30)) if not offset <= index < offset + chain.count]
        rng.shuffle(atoms)
        loading = stale + others + atoms
        loaded |= {index for index, _ in loading}
        records = [atom_record(index, position, number == len(loading) - 1, rng.getrandbits(21))
                   for number, (index, position) in enumerate(loading)]
        params = {0: kinds[0], 1: kinds[1], 2: kinds[2]}
        terms = []
        lookup = ChainParams(rng)
        for record in lookup.terms(chain, offset=offset, rng=rng, unused_junk=True):
            fields = model.term_fields(record)
            ttype = fields["type"]
            terms.append((record & ~(0xFF << 43)) | (rng.choice(params[ttype]) << 43) | (rng.getrandbits(13) << 51))
        rng.shuffle(terms)
        for _ in range(rng.randint(5, 30)):
            terms.insert(rng.randrange(len(terms) + 1), term_record(rng.randint(3, 6), [rng.getrandbits(10)] * 4, rng.getrandbits(8)))
        for _ in range(rng.randint(0, 20)):
            ttype = rng.choice((0, 1, 2))
            atoms_used = [rng.randrange(count, 1024) if count < 1024 else offset] + [offset + 1, offset + 2, offset + 3][:model.ATOMS_PER_TYPE[ttype] - 1]
            rng.shuffle(atoms_used)
            if count < 1024:
                terms.insert(rng.randrange(len(terms) + 1), term_record(ttype, atoms_used, rng.choice(params[ttype])))
        flags = rng.choice((0, FLAG_SERIAL | FLAG_CHECK_REGISTERS))
        case.step(count, box, records, terms, flags)
    return case


CASES = [workload_case, latency_case, reset_case, back_to_back_case, param_rewrite_case, box_case, collide_case,
         errors_case, buffers_case, lambda: random_case(2)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for make in CASES:
        make().write(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
