#!/usr/bin/env python3
"""Step model checks

Drives StepModel with hand-made steps and checks the rules of the interface
that are not arithmetic: dropped terms, cancellation, energy shares,
wrapping accumulation and the end-of-step record. Exits 1 on a mismatch.
"""

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import bgu_model  # noqa: E402

BOX = (0x400000, 0x480000, 0x600000)
ANGSTROM = 1 << 16
failures = 0


def record(atoms, ttype, param):
    word = ttype << 40 | param << 43
    for slot, atom in enumerate(atoms):
        word |= atom << (10 * slot)
    return word


def expect(name, condition):
    global failures
    print(f"step: {name}: {'ok' if condition else 'FAIL'}")
    if not condition:
        failures += 1


def main():
    positions = {
        0: (10 * ANGSTROM, 10 * ANGSTROM, 10 * ANGSTROM),
        1: (11 * ANGSTROM + 0x4000, 10 * ANGSTROM, 10 * ANGSTROM),
        2: (11 * ANGSTROM + 0x4000, 11 * ANGSTROM, 10 * ANGSTROM),
        3: (12 * ANGSTROM, 11 * ANGSTROM, 11 * ANGSTROM),
        4: (30 * ANGSTROM, 30 * ANGSTROM, 30 * ANGSTROM),
        5: (BOX[0] - 0x8000, 5 * ANGSTROM, 5 * ANGSTROM),
        6: (0x8000, 5 * ANGSTROM, 5 * ANGSTROM),
    }
    params = {
        1: 0x1000_12C0,
        2: (int(1.911 / 3.14159265 * 32768) << 16) | 6400,
        3: (0xFC00 << 16) | 0x0800 | (0x0400 << 32),
    }
    bond = record([0, 1], 0, 1)
    angle = record([0, 1, 2], 1, 2)
    dihedral = record([0, 1, 2, 3], 2, 3)
    far = record([0, 4], 0, 1)
    wrapped = record([5, 6], 0, 1)
    unknown = record([0, 1], 5, 1)
    outside = record([0, 9], 0, 1)
    end = record([], 7, 0)
    after = record([2, 3], 0, 1)

    result = bgu_model.StepModel(positions, 8, BOX, params,
                                 [bond, angle, dihedral, far, wrapped, unknown, outside, end, after]).run()
    expect("unknown type dropped and flagged", result.unknown_type)
    expect("index at or above the atom count dropped and flagged", result.index_range)
    expect("out-of-range displacement cancels and flags", result.range)
    expect("retired counts every term reaching a lane", result.retired == 5 and result.dropped == 2)
    expect("error bits", result.error_bits == 0b111)

    alone = bgu_model.StepModel(positions, 8, BOX, params, [after, end]).run()
    ignored = bgu_model.StepModel(positions, 8, BOX, params, [end, after]).run()
    expect("terms after the end-of-step record are not part of the step",
           ignored.retired == 0 and alone.retired == 1)

    # A bond across the x face of the box equals the same bond inside it
    cancel, across = bgu_model.term_updates(0, [positions[5], positions[6]], params[1], BOX)
    shifted = [(ANGSTROM, 5 * ANGSTROM, 5 * ANGSTROM), (ANGSTROM + 0x10000, 5 * ANGSTROM, 5 * ANGSTROM)]
    _, inside = bgu_model.term_updates(0, shifted, params[1], BOX)
    expect("nearest image across the box face", not cancel and across == inside)

    # Energy shares: bond atom0 gets E - floor(E/2), angle vertex all, dihedral atoms 1 and 2
    _, updates = bgu_model.term_updates(0, [positions[0], positions[1]], params[1], BOX)
    total = updates[0][4] + updates[1][4]
    expect("bond energy shares", updates[1][4] == total >> 1 and updates[0][4] == total - (total >> 1))
    _, updates = bgu_model.term_updates(1, [positions[k] for k in range(3)], params[2], BOX)
    expect("angle energy on the vertex", updates[0][4] == 0 and updates[2][4] == 0 and updates[1][4] > 0)
    _, updates = bgu_model.term_updates(2, [positions[k] for k in range(4)], params[3], BOX)
    total = updates[1][4] + updates[2][4]
    expect("dihedral energy shares", updates[2][4] == total >> 1 and updates[0][4] == 0 and updates[3][4] == 0)
    expect("forces of every term sum to zero",
           all(sum(u[axis] for u in updates) == 0 for axis in (1, 2, 3)))

    # Accumulation wraps in 32 bits
    many = [bond] * 4000 + [end]
    strong = {1: 0x1000_FFFF}
    spread = dict(positions)
    spread[1] = (17 * ANGSTROM, 10 * ANGSTROM, 10 * ANGSTROM)
    result = bgu_model.StepModel(spread, 8, BOX, strong, many).run()
    _, single = bgu_model.term_updates(0, [spread[0], spread[1]], strong[1], BOX)
    expect("accumulation wraps in 32 bits", result.forces[0][0] == bgu_model.wrap32(4000 * single[0][1]))

    print("step: PASS" if failures == 0 else f"step: FAIL ({failures})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
