#!/usr/bin/env python3
"""Sustained term rate over several chains of the project's generator

Each chain has 1,024 atoms built from a random sequence of the generator's
five residue templates (tests/gen/chain.py), with every bonded term of its
bond graph in chain order, as the specification's Workload section
describes. Each is written as the testbench's workload case into a folder
of its own and run through the bench's workload run (one step, term input
and force output at full rate), whose FIGURE terms_per_cycle is collected.

Kinds:
  mix        every term of each chain (the default)
  dihedrals  only the dihedrals of each chain, as one step
  turns      the chain's dihedrals and angles in turn, 9 dihedrals then 7 angles, until either runs out

A run counts only if its only errors are the rate-of-record check of the
workload run, which holds the project's own chain to its figure; any other
error, or a missing figure, fails this script.

Run from the repository root:
  scripts/term_rate_chains.py --out DIR [--chains 26] [--jobs 4] [--kind mix]
"""

import argparse
import glob
import os
import re
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tests", "gen"))
sys.path.insert(0, os.path.join(ROOT, "model"))

import bgu_cases as cases  # noqa: E402
import chain as chains  # noqa: E402

LINKED = ["rtl", "tb", "sim", "tools", "designs", "model"]
RATE_CHECK = re.compile(r"the workload ran at [0-9.]+ terms per cycle, below the [0-9.]+ of record")


def chain_case(seed, kind):
    rng = chains.rng_for(1000 + seed)
    sequence = [rng.choice(sorted(chains.RESIDUES)) for _ in range(200)]
    chain = chains.Chain(1024, rng, sequence)
    params = cases.ChainParams(rng)
    case = cases.Case("workload", f"Chain {seed} of {chain.count} atoms ({kind}): {len(chain.bonds)} bonds, "
                                  f"{len(chain.angles)} angles, {len(chain.dihedrals)} dihedrals in chain order.")
    case.set_params(params.table)
    atoms = cases.place_chain(chain, (56.0, 58.0, 4.0), (64, 64, 64))
    terms = params.terms(chain)
    if kind == "dihedrals":
        terms = [record for record in terms if (record >> 40) & 0x7 == 2]
    elif kind == "turns":
        dihedrals = [record for record in terms if (record >> 40) & 0x7 == 2]
        angles = [record for record in terms if (record >> 40) & 0x7 == 1]
        terms = []
        while len(dihedrals) >= 9 and len(angles) >= 7:
            terms += dihedrals[:9] + angles[:7]
            dihedrals, angles = dihedrals[9:], angles[7:]
    case.step(1024, cases.DEFAULT_BOX, atoms, terms, cases.FLAG_CHECK_REGISTERS)
    return case, chain, len(terms)


def run_chain(seed, kind, out):
    folder = os.path.join(out, f"chain{seed:02d}")
    os.makedirs(os.path.join(folder, "tests", "cases"), exist_ok=True)
    for name in LINKED:
        link = os.path.join(folder, name)
        if not os.path.lexists(link):
            os.symlink(os.path.join(ROOT, name), link)
    case, chain, terms = chain_case(seed, kind)
    case.write(os.path.join(folder, "tests", "cases"))
    bench = os.path.join(folder, "bench")
    result = subprocess.run(["make", "--no-print-directory", "-f", "tools/sim.mk", "bench-run", "BENCH_TEST=workload",
                             "BENCH_ACCOUNT=", f"BENCH_DIR={bench}"], cwd=folder, capture_output=True, text=True)
    logs = glob.glob(os.path.join(bench, "*", "workload.log"))
    if len(logs) != 1:
        return seed, terms, None, f"{len(logs)} bench logs (make exited {result.returncode})"
    log = open(logs[0]).read()
    figure = re.search(r"^FIGURE terms_per_cycle ([0-9.]+)", log, re.M)
    errors = [line for line in log.splitlines() if line.startswith("ERROR")]
    other = [line for line in errors if not RATE_CHECK.search(line)]
    if figure is None:
        return seed, terms, None, "no FIGURE terms_per_cycle in the bench log"
    if other:
        return seed, terms, None, f"bench errors: {other[0]}"
    if "bench: workload finished" not in log:
        return seed, terms, None, "the workload run did not finish"
    return seed, terms, float(figure.group(1)), ""


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", type=int, default=26)
    parser.add_argument("--first", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--kind", choices=["mix", "dihedrals", "turns"], default="mix")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    seeds = range(args.first, args.first + args.chains)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda seed: run_chain(seed, args.kind, args.out), seeds))
    failed = False
    rates = []
    for seed, terms, rate, problem in results:
        if rate is None:
            print(f"chain {seed}: {terms} terms, FAILED: {problem}")
            failed = True
        else:
            print(f"chain {seed}: {terms} terms, {rate:.4f} terms per cycle")
            rates.append(rate)
    if failed or not rates:
        print("term rate: FAILED, some chains gave no figure")
        return 1
    print(f"term rate ({args.kind}): {len(rates)} chains, {min(rates):.4f} to {max(rates):.4f}, "
          f"median {statistics.median(rates):.4f}, mean {statistics.mean(rates):.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
