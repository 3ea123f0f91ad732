#!/usr/bin/env python3
"""Compute core vectors

Writes random terms and the reference model's updates for the compute core
bench into a build folder (never committed): terms.hex (type, parameter
record and raw positions per line), expected.hex (cancel bit and the
512-bit update), box.hex and count.txt.
"""

import argparse
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "unit", "model"))

import bgu_model  # noqa: E402
import test_physics  # noqa: E402

ANGSTROM = 1 << 16


def random_param(rng, ttype):
    if ttype == bgu_model.BOND:
        k = rng.choice([rng.randrange(0, 65536), rng.randrange(1000, 16000), 0, 65535])
        r0 = rng.choice([rng.randrange(3600, 8200), rng.randrange(0, 65536)])
        return k | (r0 << 16) | (rng.getrandbits(32) << 32)
    if ttype == bgu_model.ANGLE:
        k = rng.choice([rng.randrange(0, 65536), rng.randrange(1000, 13000), 65535])
        theta0 = rng.choice([rng.randrange(16000, 32768), rng.randrange(0, 65536)])
        return k | (theta0 << 16) | (rng.getrandbits(32) << 32)
    ks = [rng.choice([rng.randrange(-10240, 10240), rng.randrange(-32768, 32768), -32768, 32767, 0])
          for _ in range(3)]
    word = 0
    for index, value in enumerate(ks):
        word |= (value & 0xFFFF) << (16 * index)
    return word | (rng.getrandbits(16) << 48)


def random_positions(rng, ttype, box):
    count = bgu_model.ATOMS_PER_TYPE[ttype]
    kind = rng.random()
    if kind < 0.70:
        angles = [math.radians(rng.uniform(3, 177)) for _ in range(2)]
        points = test_physics.chain(rng, count, angles)
        scale = [box[axis] / test_physics.BOX_INT[axis] for axis in range(3)]
        return [tuple(int(math.floor(p[axis] * 65536 * scale[axis])) % box[axis] for axis in range(3))
                for p in points]
    if kind < 0.80:
        # Coincident or collinear atoms
        base = [rng.randrange(0, box[axis]) for axis in range(3)]
        step = [rng.randrange(-ANGSTROM, ANGSTROM) for _ in range(3)]
        factor = [0, 1, 2, 3] if rng.random() < 0.5 else [0, 0, 1, 1]
        return [tuple((base[axis] + f * step[axis]) % box[axis] for axis in range(3)) for f in factor[:count]]
    if kind < 0.90:
        # Short random displacements up to the operand range
        base = [rng.randrange(0, box[axis]) for axis in range(3)]
        points = [base]
        for _ in range(count - 1):
            points.append([(points[-1][axis] + rng.randrange(-8 * ANGSTROM, 8 * ANGSTROM)) % box[axis]
                           for axis in range(3)])
        return [tuple(p) for p in points]
    # Anywhere in the box, mostly cancelled
    return [tuple(rng.randrange(0, box[axis]) for axis in range(3)) for _ in range(count)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    box = (0x400000 + rng.randrange(0, 0x100000), 0x480000, 0x600000 + rng.randrange(0, 0x10000))
    os.makedirs(args.out, exist_ok=True)
    counts = {0: 0, 1: 0, 2: 0, "cancel": 0}
    with open(os.path.join(args.out, "terms.hex"), "w") as terms, \
            open(os.path.join(args.out, "expected.hex"), "w") as expected:
        for _ in range(args.count):
            draw = rng.random()
            ttype = 0 if draw < 0.2 else (1 if draw < 0.55 else 2)
            positions = random_positions(rng, ttype, box)
            param = random_param(rng, ttype)
            padded = positions + [(rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32))] * (4 - len(positions))
            word = ttype << 448 | param << 384
            for atom, (x, y, z) in enumerate(padded):
                word |= (x | y << 32 | z << 64) << (96 * atom)
            cancel, updates = bgu_model.term_updates(ttype, positions, param, box)
            update = 0
            for item in updates:
                update |= bgu_model.update_word(item) << (128 * item[0])
            terms.write(f"{word:0114x}\n")
            expected.write(f"{(int(cancel) << 512) | update:0129x}\n")
            counts[ttype] += 1
            counts["cancel"] += int(cancel)
    with open(os.path.join(args.out, "box.hex"), "w") as handle:
        for length in box:
            handle.write(f"{length:08x}\n")
    with open(os.path.join(args.out, "count.txt"), "w") as handle:
        handle.write(f"{args.count}\n")
    print(f"vectors: {args.count} terms ({counts[0]} bonds, {counts[1]} angles, {counts[2]} dihedrals, "
          f"{counts['cancel']} cancelled) in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
