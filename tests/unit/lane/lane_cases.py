#!/usr/bin/env python3
"""Terms and expected updates for the lane unit bench

Builds a 1,024-atom chain, takes its bonded terms in chain order with a few
terms on distant atoms mixed in, and writes the positions, the term slots'
input records and each term's updates from the reference model. The bench
reads them with +lane_cases=DIR. Run from the repository root:
python3 tests/unit/lane/lane_cases.py --out DIR
"""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "gen"))

import bgu_model as model  # noqa: E402
import bgu_cases as cases  # noqa: E402
import chain as chains  # noqa: E402

BOX = cases.DEFAULT_BOX
ATOMS = 1024
DISTANT_SHARE = 0.02


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="folder for positions.hex, terms.hex and updates.hex")
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args(argv)

    # Chain, positions and parameter entries
    print("lane cases: building the chain")
    rng = chains.rng_for(args.seed)
    chain = chains.Chain(ATOMS, rng)
    params = cases.ChainParams(rng, junk=False)
    positions = [position for _, position in cases.place_chain(chain, (32.0, 32.0, 32.0), (64, 64, 64))]

    # Terms in chain order, with terms on random atoms that are mostly out of range
    records = params.terms(chain)
    mixed = []
    for record in records:
        mixed.append(record)
        if rng.random() < DISTANT_SHARE:
            atoms = rng.sample(range(ATOMS), 4)
            ttype = rng.choice([model.BOND, model.ANGLE, model.DIHEDRAL])
            entry = {model.BOND: params.bond_entries[("C", "C")], model.ANGLE: params.angle_entries["C"],
                     model.DIHEDRAL: params.dihedral_entries[("C", "C")]}[ttype]
            mixed.append(cases.term_record(ttype, atoms[:model.ATOMS_PER_TYPE[ttype]], entry))

    # Expected updates from the model
    print(f"lane cases: {len(mixed)} terms through the model")
    os.makedirs(args.out, exist_ok=True)
    cancelled = 0
    with open(os.path.join(args.out, "terms.hex"), "w") as terms_file, \
            open(os.path.join(args.out, "updates.hex"), "w") as updates_file:
        for record in mixed:
            fields = model.term_fields(record)
            ttype = fields["type"]
            used = model.ATOMS_PER_TYPE[ttype]
            param = params.table[fields["param"]]
            term_positions = [positions[atom] for atom in fields["atoms"][:used]]
            cancel, updates = model.term_updates(ttype, term_positions, param, BOX)
            cancelled += cancel
            word = 0
            for slot, fx, fy, fz, energy in updates:
                word |= model.update_word((slot, fx, fy, fz, energy)) << (128 * slot)
            # Bit 63 of the term record is reserved, so it carries the expected cancel flag.
            terms_file.write(f"{param:016x}{record | (int(cancel) << 63):016x}\n")
            updates_file.write(f"{word:0128x}\n")

    with open(os.path.join(args.out, "positions.hex"), "w") as positions_file:
        for x, y, z in positions:
            positions_file.write(f"{z:08x}{y:08x}{x:08x}\n")

    print(f"lane cases: {len(mixed)} terms, {cancelled} cancelled, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
