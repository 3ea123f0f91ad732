#!/usr/bin/env python3
"""Verdigris-BGU reference model

The lane arithmetic is written here as the sequence of integer operations
that the hardware performs: 16x16 multiplies, adds, floor shifts,
saturation, leading-zero normalization and table interpolation. Nothing is
computed in floating point. The RTL must equal term_updates() bit for bit,
and the testbench takes its expected forces from StepModel. The formats and
steps are described in the document Verdigris-BGU arithmetic.

Public interface:

term_updates(ttype, positions, param, box) -> (cancel, updates)
    ttype is 0 (bond), 1 (angle) or 2 (dihedral). positions lists the
    (x, y, z) coordinates of the term's atoms in term order, unsigned 32-bit
    in 2^-16 A. param is the 64-bit parameter record and box is (bx, by, bz).
    cancel is True when a displacement does not fit the 16-bit operand
    range, and updates is then empty. Otherwise updates holds one tuple
    (atom_slot, fx, fy, fz, energy) per atom of the term, as signed 32-bit
    integers in 2^-12 kcal/mol/A and 2^-12 kcal/mol.

StepModel(positions, atom_count, box, params, terms).run() -> StepResult
    positions maps an atom index to (x, y, z), params maps a parameter
    entry to its 64-bit record and terms lists 64-bit term records. The
    result holds the drained force records, the error flags and the number
    of terms retired.
"""

import argparse
import os
import sys
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from bgu_tables import ATAN_SLOPE, ATAN_START, RSQRT_SLOPE, RSQRT_START  # noqa: E402

BOND = 0
ANGLE = 1
DIHEDRAL = 2
END_OF_STEP = 7
ATOMS_PER_TYPE = {BOND: 2, ANGLE: 3, DIHEDRAL: 4}

FORCE_LIMIT = (1 << 31) - 1
OPERAND_MIN = -(1 << 15)
OPERAND_MAX = (1 << 15) - 1

# Pi and pi squared as normalized mantissas, 51472 * 2^-14 and 40426 * 2^-12
PI = (0, 51472, -14)
PI_SQUARED = (0, 40426, -12)

# One as a normalized mantissa, so that a single norm takes the product path of the function unit
ONE = (0, 1 << 15, -15)

# Dihedral normal floor: |m|^2 >= 2^28 in (2^-24 A^2)^2, so |m| >= 2^-10 A^2
NORMAL_SQUARED_FLOOR = 1 << 28


# Integer helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap32(value):
    return signed(value, 32)


def saturate(value, limit=FORCE_LIMIT):
    return max(-limit, min(limit, value))


def shift(value, amount):
    """value * 2^amount, floor for a right shift."""
    return value << amount if amount >= 0 else value >> -amount


# Scalar number format of the function unit: (sign, mantissa, exponent) for
# the value (-1)^sign * mantissa * 2^exponent. A mantissa is 16 bits with
# bit 15 set, or zero.

def normalize(value):
    """Leading-zero normalization of a non-negative integer to 16 bits (truncating)."""
    assert value >= 0
    length = value.bit_length()
    if length >= 16:
        return (0, value >> (length - 16), length - 16)
    return (0, value << (16 - length), length - 16)


def multiply(a, b):
    """16x16 mantissa product, renormalized by at most one bit and truncated to 16 bits."""
    product = a[1] * b[1]
    if product >> 31:
        return (a[0] ^ b[0], product >> 16, a[2] + b[2] + 16)
    return (a[0] ^ b[0], product >> 15, a[2] + b[2] + 15)


def negate(a):
    return (a[0] ^ 1, a[1], a[2])


def scaled(a, amount):
    return (a[0], a[1], a[2] + amount)


def to_fixed(a, fraction_bits):
    """Magnitude of a in units of 2^-fraction_bits, floor."""
    return shift(a[1], a[2] + fraction_bits)


def reciprocal_sqrt(a):
    """1/sqrt(a) by table and linear interpolation after even normalization."""
    sign, mantissa, exponent = a
    assert sign == 0 and (mantissa >> 15 == 1 or mantissa == 0)
    segment = (mantissa >> 9) & 63
    fraction = mantissa & 511
    # Odd exponent + 14: the mantissa stands for w = m / 2^15 in [1, 2); even: w = m / 2^14 in [2, 4)
    if (exponent + 14) % 2:
        index = segment
        half_exponent = (exponent + 15) // 2
    else:
        index = 64 + segment
        half_exponent = (exponent + 14) // 2
    result = RSQRT_START[index] - ((RSQRT_SLOPE[index] * fraction) >> 9)
    return (0, result, -16 - half_exponent)


def arctangent(t16):
    """atan(t16 / 2^16) in units of pi * 2^-21 rad, t16 in [0, 65535]."""
    index = t16 >> 9
    fraction = t16 & 511
    return ATAN_START[index] + ((ATAN_SLOPE[index] * fraction) >> 9)


def block(scalars):
    """Common exponent for scalars that feed one vector-unit result.

    Returns signed 16-bit mantissas and the exponent E, each value being
    mantissa * 2^E.
    """
    exponents = [s[2] for s in scalars if s[1]]
    top = max(exponents) if exponents else 0
    mantissas = []
    for sign, mantissa, exponent in scalars:
        magnitude = mantissa >> min(top - exponent + 1, 31) if mantissa else 0
        mantissas.append(-magnitude if sign else magnitude)
    return mantissas, top + 1


# Vector unit

def dot(u, v):
    return u[0] * v[0] + u[1] * v[1] + u[2] * v[2]


def cross(u, v):
    return (u[1] * v[2] - u[2] * v[1],
            u[2] * v[0] - u[0] * v[2],
            u[0] * v[1] - u[1] * v[0])


def scale_sum(s, u, t, v):
    return tuple(s * u[k] + t * v[k] for k in range(3))


def narrow(vectors):
    """Block narrowing of exact vector results to 16-bit signed, with one shift for all."""
    length = 0
    for vector in vectors:
        for component in vector:
            length = max(length, (component if component >= 0 else ~component).bit_length())
    amount = max(0, length - 15)
    return [tuple(c >> amount for c in vector) for vector in vectors], amount


def force(vector, exponent):
    return tuple(saturate(shift(c, exponent)) for c in vector)


def vector_sub(u, v):
    return tuple(saturate(u[k] - v[k]) for k in range(3))


def vector_neg(u):
    return tuple(-c for c in u)


# Displacement

def displacement(p_to, p_from, box):
    """Nearest-image displacement p_to - p_from, narrowed to Q4.12 A. None when out of range."""
    result = []
    for axis in range(3):
        length = box[axis]
        half = length >> 1
        d = p_to[axis] - p_from[axis]
        if d >= half:
            d -= length
        elif d < -half:
            d += length
        narrowed = d >> 4
        if narrowed < OPERAND_MIN or narrowed > OPERAND_MAX:
            return None
        result.append(narrowed)
    return tuple(result)


# Function unit sections

def cosine_front(x, y, z):
    """Normalized inputs, reciprocal norms and cosine of two vectors from their dot products.

    x = u.u, y = v.v, z = u.v. Returns a dictionary with the normalized x, y,
    |z| and P = x*y, r = 1/sqrt(P) = 1/(|u||v|), the cosine as a scalar and
    as a Q0.16 magnitude, and c/|u|^2 and c/|v|^2.
    """
    nx = normalize(x)
    ny = normalize(y)
    nz = normalize(abs(z))
    product = multiply(nx, ny)
    r = reciprocal_sqrt(product)
    cosine = multiply((1 if z < 0 else 0, nz[1], nz[2]), r)
    c16 = min(to_fixed(cosine, 16), 65535)
    r2 = multiply(r, r)
    ix = multiply(ny, r2)
    iy = multiply(nx, r2)
    cix = multiply(cosine, ix)
    ciy = multiply(cosine, iy)
    return {"nx": nx, "ny": ny, "nz": nz, "product": product, "r": r, "cosine": cosine,
            "c16": c16, "cix": cix, "ciy": ciy}


def bond(r, param):
    k = param & 0xFFFF
    r0 = (param >> 16) & 0xFFFF

    s = dot(r, r)
    ns = normalize(max(s, 1))
    nk = normalize(k)
    rs = reciprocal_sqrt(multiply(ns, ONE))
    length = shift(ns[1] * rs[1], ns[2] + rs[2] + 4)
    krs = multiply(nk, rs)
    delta = length - (r0 << 4)

    nd = normalize(abs(delta))
    g = multiply(krs, nd)
    g = scaled((1 if delta > 0 else 0, g[1], g[2]), -7)
    kd = multiply(nk, nd)
    energy = saturate(to_fixed(multiply(kd, nd), -24))

    (g16,), exponent = block([g])
    f1 = force(tuple(g16 * c for c in r), exponent)
    f0 = vector_neg(f1)
    half = energy >> 1
    return [(0,) + f0 + (energy - half,), (1,) + f1 + (half,)]


def sine_squared_residue(product, square):
    """D = P - Q for P = |a|^2 |b|^2 and Q = (a.b)^2, at least P * 2^-14, as a normalized scalar."""
    _, mp, ep = product
    _, mq, eq = square
    difference = ep - eq
    if difference >= 0:
        residue = (mp << 16) - ((mq << 16) >> min(difference, 31))
    else:
        residue = 0
    residue = max(residue, mp << 2)
    return scaled(normalize(residue), ep - 16)


def angle(a, b, param):
    k = param & 0xFFFF
    theta0 = (param >> 16) & 0xFFFF

    x = dot(a, a)
    y = dot(b, b)
    z = dot(a, b)
    front = cosine_front(max(x, 1), max(y, 1), z)
    r = front["r"]
    cosine = front["cosine"]
    c16 = front["c16"]

    # sin^2 = 1 - cos^2 = D / P with D = P - Q, and tan = sqrt(D) / |a.b|
    square = multiply(front["nz"], front["nz"])
    residue = sine_squared_residue(front["product"], square)
    rd = reciprocal_sqrt(residue)
    rq = reciprocal_sqrt(square)
    root_product = multiply(front["product"], r)
    rsin = multiply(rd, root_product)
    root_residue = multiply(residue, rd)

    # Octant folding: the smaller of sin and |cos| over the larger
    sine_larger = residue[2] > square[2] or (residue[2] == square[2] and residue[1] >= square[1])
    if sine_larger:
        tangent = multiply(front["nz"], rd)
    else:
        tangent = multiply(root_residue, rq)
    t16 = min(to_fixed(tangent, 16), 65535)
    phi = arctangent(t16)
    folded = (1 << 20) - phi if sine_larger else phi
    theta = (1 << 21) - folded if cosine[0] else folded
    delta = theta - (theta0 << 6)

    nk = normalize(k)
    kpi = multiply(nk, PI)
    kpi2 = multiply(nk, PI_SQUARED)
    krs = multiply(kpi, rsin)
    hr = multiply(krs, r)
    hb = multiply(krs, front["cix"])
    hc = multiply(krs, front["ciy"])
    nd = normalize(abs(delta))
    sd = 1 if delta < 0 else 0
    coef_a = scaled(multiply(hr, (sd, nd[1], nd[2])), -2)
    coef_b = negate(scaled(multiply(hb, (sd, nd[1], nd[2])), -2))
    coef_c = negate(scaled(multiply(hc, (sd, nd[1], nd[2])), -2))
    energy = saturate(to_fixed(multiply(kpi2, multiply(nd, nd)), -36))

    (ma, mb, mc), exponent = block([coef_a, coef_b, coef_c])
    f0 = force(scale_sum(ma, b, mb, a), exponent)
    f2 = force(scale_sum(ma, a, mc, b), exponent)
    f1 = tuple(saturate(-(f0[k] + f2[k])) for k in range(3))
    return [(0,) + f0 + (0,), (1,) + f1 + (energy,), (2,) + f2 + (0,)]


def dihedral(b1, b2, b3, param):
    k1 = signed(param, 16)
    k2 = signed(param >> 16, 16)
    k3 = signed(param >> 32, 16)

    (m,), shift_m = narrow([cross(b1, b2)])
    (n,), shift_n = narrow([cross(b2, b3)])
    x = dot(m, m)
    y = dot(n, n)
    z = dot(m, n)
    if shift_m == 0:
        x = max(x, NORMAL_SQUARED_FLOOR)
    if shift_n == 0:
        y = max(y, NORMAL_SQUARED_FLOOR)
    front = cosine_front(x, y, z)
    r = front["r"]
    cosine = front["cosine"]
    c16 = front["c16"]
    cix = front["cix"]
    ciy = front["ciy"]

    cs = -c16 if cosine[0] else c16
    c2 = (c16 * c16) >> 16
    k1c = k1 * cs
    k2c = k2 * cs
    k3c = k3 * cs
    c3 = (c2 * c16) >> 16
    k2c2 = k2 * c2
    k3c2 = k3 * c2
    k3c3 = k3 * (-c3 if cosine[0] else c3)
    slope = ((k1 - 3 * k3) << 16) + 4 * k2c + 12 * k3c2
    energy = ((k1 + k3) << 16) + k1c + 2 * k2c2 + 4 * k3c3 - 3 * k3c
    energy = saturate(energy >> 14)

    ns = normalize(abs(slope))
    ss = 1 if slope < 0 else 0
    slope_r = multiply((ss, ns[1], ns[2]), r)
    coef_am = scaled(negate(slope_r), -2 - shift_m)
    coef_bm = scaled(multiply((ss, ns[1], ns[2]), cix), -2 - shift_m)
    coef_an = scaled(negate(slope_r), -2 - shift_n)
    coef_cn = scaled(multiply((ss, ns[1], ns[2]), ciy), -2 - shift_n)
    (am, bm, an, cn), exponent = block([coef_am, coef_bm, coef_an, coef_cn])

    gm = scale_sum(am, n, bm, m)
    gn = scale_sum(an, m, cn, n)
    (gm, gn), shift_g = narrow([gm, gn])
    exponent += shift_g

    u1 = force(cross(b2, gm), exponent)
    u2 = force(tuple(p + q for p, q in zip(cross(gm, b1), cross(b3, gn))), exponent)
    u3 = force(cross(gn, b2), exponent)
    f0 = vector_neg(u1)
    f1 = vector_sub(u1, u2)
    f2 = vector_sub(u2, u3)
    half = energy >> 1
    return [(0,) + f0 + (0,), (1,) + f1 + (energy - half,), (2,) + f2 + (half,), (3,) + u3 + (0,)]


def term_updates(ttype, positions, param, box):
    """Force and energy updates of one term; see the module description."""
    if ttype == BOND:
        pairs = [(1, 0)]
    elif ttype == ANGLE:
        pairs = [(0, 1), (2, 1)]
    elif ttype == DIHEDRAL:
        pairs = [(1, 0), (2, 1), (3, 2)]
    else:
        raise ValueError(f"term type {ttype} has no arithmetic")
    vectors = [displacement(positions[j], positions[i], box) for j, i in pairs]
    if any(v is None for v in vectors):
        return True, []
    if ttype == BOND:
        return False, bond(vectors[0], param)
    if ttype == ANGLE:
        return False, angle(vectors[0], vectors[1], param)
    return False, dihedral(vectors[0], vectors[1], vectors[2], param)


def update_word(update):
    """128-bit update {energy, fz, fy, fx} of one atom."""
    _, fx, fy, fz, energy = update
    word = 0
    for position, value in enumerate((fx, fy, fz, energy)):
        word |= (value & 0xFFFFFFFF) << (32 * position)
    return word


# Step

def term_fields(record):
    return {
        "atoms": [(record >> (10 * k)) & 0x3FF for k in range(4)],
        "type": (record >> 40) & 7,
        "param": (record >> 43) & 0xFF,
    }


@dataclass
class StepResult:
    forces: list
    index_range: bool = False
    unknown_type: bool = False
    range: bool = False
    retired: int = 0
    cancelled: int = 0
    dropped: int = 0
    error_bits: int = field(init=False, default=0)

    def __post_init__(self):
        self.update_error_bits()

    def update_error_bits(self):
        self.error_bits = (int(self.index_range) | (int(self.unknown_type) << 1)
                           | (int(self.range) << 2))


class StepModel:
    """One COMPUTE phase: terms up to the end-of-step record, then the drained sums."""

    def __init__(self, positions, atom_count, box, params, terms):
        self.positions = positions
        self.atom_count = atom_count
        self.box = tuple(box)
        self.params = params
        self.terms = list(terms)

    def run(self):
        sums = [[0, 0, 0, 0] for _ in range(self.atom_count)]
        result = StepResult(forces=[])
        for record in self.terms:
            fields = term_fields(record)
            ttype = fields["type"]
            if ttype == END_OF_STEP:
                break
            if ttype not in ATOMS_PER_TYPE:
                result.unknown_type = True
                result.dropped += 1
                continue
            atoms = fields["atoms"][:ATOMS_PER_TYPE[ttype]]
            if any(atom >= self.atom_count for atom in atoms):
                result.index_range = True
                result.dropped += 1
                continue
            param = self.params.get(fields["param"], 0)
            positions = [self.positions.get(atom, (0, 0, 0)) for atom in atoms]
            cancel, updates = term_updates(ttype, positions, param, self.box)
            result.retired += 1
            if cancel:
                result.range = True
                result.cancelled += 1
                continue
            for slot, fx, fy, fz, energy in updates:
                row = sums[atoms[slot]]
                for column, value in enumerate((fx, fy, fz, energy)):
                    row[column] = wrap32(row[column] + value)
        result.forces = [tuple(row) for row in sums]
        result.update_error_bits()
        return result


# Command line

def parse_int(text):
    return int(text, 0)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Print the updates of one term.")
    parser.add_argument("type", choices=["bond", "angle", "dihedral"])
    parser.add_argument("--param", type=parse_int, required=True, help="64-bit parameter record")
    parser.add_argument("--box", type=parse_int, nargs=3, default=[0x400000] * 3,
                        help="box lengths in 2^-16 A")
    parser.add_argument("positions", nargs="+", help="atom positions as x,y,z in 2^-16 A")
    args = parser.parse_args(argv)

    ttype = {"bond": BOND, "angle": ANGLE, "dihedral": DIHEDRAL}[args.type]
    positions = [tuple(parse_int(v) for v in p.split(",")) for p in args.positions]
    if len(positions) != ATOMS_PER_TYPE[ttype]:
        parser.error(f"a {args.type} needs {ATOMS_PER_TYPE[ttype]} positions")
    cancel, updates = term_updates(ttype, positions, args.param, args.box)
    if cancel:
        print("cancelled: a displacement is outside the 16-bit operand range")
        return 0
    print("atom          fx          fy          fz      energy   (2^-12 kcal/mol/A, 2^-12 kcal/mol)")
    for slot, fx, fy, fz, energy in updates:
        print(f"{slot:4d} {fx:11d} {fy:11d} {fz:11d} {energy:11d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
