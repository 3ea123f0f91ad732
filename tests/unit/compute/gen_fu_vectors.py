#!/usr/bin/env python3
"""Function unit vectors

Writes the inputs and outputs of the function unit for random terms into a
build folder (never committed): fu_inputs.hex (the packed queue entry per
line), fu_expected.hex (type, coefficient record and energy) and count.txt.
The values are taken from the reference model's own steps, up to the block
exponent of each term type.
"""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, HERE)

import bgu_model as m  # noqa: E402
import gen_vectors  # noqa: E402

EXPONENT_BITS = 10


def pack_scalar(value):
    sign, mantissa, exponent = value
    assert 0 <= mantissa < 1 << 16 and -(1 << 9) <= exponent < 1 << 9, value
    return (sign << 26) | (mantissa << 10) | (exponent & 0x3FF)


def pack_entry(ttype, x, y, z, k, param, shift_m, shift_n, k_negative=0):
    word = ttype
    for field, width in ((0, 4), (pack_scalar(x), 27), (pack_scalar(y), 27), (pack_scalar(z), 27),
                         (pack_scalar(k), 27), (param, 48), (k_negative, 3), (shift_m, 6), (shift_n, 6)):
        word = (word << width) | field
    return word


def pack_fields(fields):
    word = 0
    for value, width in fields:
        word = (word << width) | (value & ((1 << width) - 1))
    return word


def bond(r, param):
    k = param & 0xFFFF
    s = m.dot(r, r)
    ns = m.normalize(max(s, 1))
    nk = m.normalize(k)
    updates = m.bond(r, param)
    rs = m.reciprocal_sqrt(m.multiply(ns, m.ONE))
    length = m.shift(ns[1] * rs[1], ns[2] + rs[2] + 4)
    krs = m.multiply(nk, rs)
    delta = length - (((param >> 16) & 0xFFFF) << 4)
    nd = m.normalize(abs(delta))
    g = m.multiply(krs, nd)
    g = m.scaled((1 if delta > 0 else 0, g[1], g[2]), -7)
    (g16,), exponent = m.block([g])
    energy = updates[0][4] + updates[1][4]
    entry = pack_entry(m.BOND, ns, (0, 0, 0), (0, 0, 0), nk, param & ((1 << 48) - 1), 0, 0)
    return entry, pack_fields([(g16, 16), (exponent, EXPONENT_BITS)]), energy


def angle(a, b, param):
    k = param & 0xFFFF
    theta0 = (param >> 16) & 0xFFFF
    x, y, z = m.dot(a, a), m.dot(b, b), m.dot(a, b)
    front = m.cosine_front(max(x, 1), max(y, 1), z)
    r, cosine = front["r"], front["cosine"]
    square = m.multiply(front["nz"], front["nz"])
    residue = m.sine_squared_residue(front["product"], square)
    rd = m.reciprocal_sqrt(residue)
    rq = m.reciprocal_sqrt(square)
    rsin = m.multiply(rd, m.multiply(front["product"], r))
    root_residue = m.multiply(residue, rd)
    larger = residue[2] > square[2] or (residue[2] == square[2] and residue[1] >= square[1])
    tangent = m.multiply(front["nz"], rd) if larger else m.multiply(root_residue, rq)
    phi = m.arctangent(min(m.to_fixed(tangent, 16), 65535))
    folded = (1 << 20) - phi if larger else phi
    theta = (1 << 21) - folded if cosine[0] else folded
    delta = theta - (theta0 << 6)
    nk = m.normalize(k)
    krs = m.multiply(m.multiply(nk, m.PI), rsin)
    nd = m.normalize(abs(delta))
    sd = 1 if delta < 0 else 0
    coef_a = m.scaled(m.multiply(m.multiply(krs, r), (sd, nd[1], nd[2])), -2)
    coef_b = m.negate(m.scaled(m.multiply(m.multiply(krs, front["cix"]), (sd, nd[1], nd[2])), -2))
    coef_c = m.negate(m.scaled(m.multiply(m.multiply(krs, front["ciy"]), (sd, nd[1], nd[2])), -2))
    (ma, mb, mc), exponent = m.block([coef_a, coef_b, coef_c])
    energy = m.angle(a, b, param)[1][4]
    nz = (1 if z < 0 else 0, front["nz"][1], front["nz"][2])
    entry = pack_entry(m.ANGLE, front["nx"], front["ny"], nz, nk, param & ((1 << 48) - 1), 0, 0)
    return entry, pack_fields([(mc, 16), (mb, 16), (ma, 16), (exponent, EXPONENT_BITS)]), energy


def dihedral(b1, b2, b3, param):
    (mm,), shift_m = m.narrow([m.cross(b1, b2)])
    (nn,), shift_n = m.narrow([m.cross(b2, b3)])
    x, y, z = m.dot(mm, mm), m.dot(nn, nn), m.dot(mm, nn)
    if shift_m == 0:
        x = max(x, m.NORMAL_SQUARED_FLOOR)
    if shift_n == 0:
        y = max(y, m.NORMAL_SQUARED_FLOOR)
    front = m.cosine_front(x, y, z)
    k1, k2, k3 = (m.signed(param >> (16 * i), 16) for i in range(3))
    c16 = front["c16"]
    cs = -c16 if front["cosine"][0] else c16
    c2 = (c16 * c16) >> 16
    slope = ((k1 - 3 * k3) << 16) + 4 * k2 * cs + 12 * k3 * c2
    ns = m.normalize(abs(slope))
    ss = 1 if slope < 0 else 0
    slope_r = m.multiply((ss, ns[1], ns[2]), front["r"])
    coef_am = m.scaled(m.negate(slope_r), -2 - shift_m)
    coef_bm = m.scaled(m.multiply((ss, ns[1], ns[2]), front["cix"]), -2 - shift_m)
    coef_an = m.scaled(m.negate(slope_r), -2 - shift_n)
    coef_cn = m.scaled(m.multiply((ss, ns[1], ns[2]), front["ciy"]), -2 - shift_n)
    (am, bm, an, cn), exponent = m.block([coef_am, coef_bm, coef_an, coef_cn])
    updates = m.dihedral(b1, b2, b3, param)
    energy = updates[1][4] + updates[2][4]
    nz = (1 if z < 0 else 0, front["nz"][1], front["nz"][2])
    magnitudes = sum(abs(value) << (16 * i) for i, value in enumerate((k1, k2, k3)))
    signs = sum(int(value < 0) << i for i, value in enumerate((k1, k2, k3)))
    entry = pack_entry(m.DIHEDRAL, front["nx"], front["ny"], nz, (0, 0, 0), magnitudes, shift_m, shift_n, signs)
    return entry, pack_fields([(cn, 16), (an, 16), (bm, 16), (am, 16), (exponent, EXPONENT_BITS)]), energy


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    box = (0x400000, 0x480000, 0x600000)
    os.makedirs(args.out, exist_ok=True)
    written = 0
    with open(os.path.join(args.out, "fu_inputs.hex"), "w") as inputs, \
            open(os.path.join(args.out, "fu_expected.hex"), "w") as expected:
        while written < args.count:
            draw = rng.random()
            ttype = 0 if draw < 0.2 else (1 if draw < 0.55 else 2)
            positions = gen_vectors.random_positions(rng, ttype, box)
            param = gen_vectors.random_param(rng, ttype)
            pairs = {0: [(1, 0)], 1: [(0, 1), (2, 1)], 2: [(1, 0), (2, 1), (3, 2)]}[ttype]
            vectors = [m.displacement(positions[j], positions[i], box) for j, i in pairs]
            if any(v is None for v in vectors):
                continue
            entry, coef, energy = (bond, angle, dihedral)[ttype](*vectors, param)
            inputs.write(f"{entry:045x}\n")
            expected.write(f"{(ttype << 106) | (coef << 32) | (energy & 0xFFFFFFFF):027x}\n")
            written += 1
    with open(os.path.join(args.out, "count.txt"), "w") as handle:
        handle.write(f"{written}\n")
    print(f"function unit vectors: {written} terms in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
