#!/usr/bin/env python3
"""Cell count, area and Vt mix of a mapped netlist."""

import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
LIBERTY_AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")


def read_areas(libraries):
    areas = {}
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        cell = None
        with opener(library, "rt") as text:
            for line in text:
                found = LIBERTY_CELL.match(line)
                if found:
                    cell = found.group(1)
                    continue
                found = LIBERTY_AREA.match(line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
                    cell = None
    return areas


def read_instances(netlist, top):
    modules = {}
    current = None
    with open(netlist) as text:
        for line in text:
            if line.lstrip().startswith("module "):
                current = line.split()[1].split("(")[0]
                modules[current] = Counter()
                continue
            found = INSTANCE.match(line)
            if found and current and found.group(1) not in KEYWORDS:
                modules[current][found.group(1)] += 1
    if top not in modules:
        sys.exit(f"cell_report: module {top} not found in {netlist}")

    # Flatten kept modules into the top
    def flatten(name):
        total = Counter()
        for cell, count in modules[name].items():
            if cell in modules:
                for inner, inner_count in flatten(cell).items():
                    total[inner] += inner_count * count
            else:
                total[cell] += count
        return total

    return flatten(top)


def kind_of(cell, macros):
    if cell in macros or cell.startswith(("fakeram", "fakeregfile")):
        return "macro"
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    if cell.startswith("TIE"):
        return "tie"
    if cell.startswith(("DFF", "SDF", "ASYNC_DFF")):
        return "register"
    if cell.startswith(("DHL", "DLL")):
        return "latch"
    if cell.startswith("ICG"):
        return "clock_gate"
    return "logic"


def flavour_of(cell):
    for suffix, name in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if cell.endswith("_ASAP7_75t" + suffix):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--macro", action="append", default=[], help="hardened blocks and macros by cell name")
    parser.add_argument("--out", help="append key value lines here")
    args = parser.parse_args()

    areas = read_areas(args.lib)
    cells = read_instances(args.netlist, args.top)
    kinds = Counter()
    flavours = Counter()
    area = 0.0
    missing = set()
    for cell, count in cells.items():
        kind = kind_of(cell, args.macro)
        kinds[kind] += count
        flavour = flavour_of(cell)
        if flavour:
            flavours[flavour] += count
        if cell in areas:
            area += areas[cell] * count
        elif kind != "macro":
            missing.add(cell)
    if missing:
        sys.exit(f"cell_report: no area for {', '.join(sorted(missing))}")

    # Count as sign-off does: macros and hardened blocks aside, and logic cells without buffers and ties
    total = sum(kinds.values()) - kinds["macro"]
    standard = sum(flavours.values())
    figures = {
        "synth_cells": total,
        "logic_cells": total - kinds["buffer"] - kinds["tie"],
        "registers": kinds["register"],
        "clock_gates": kinds["clock_gate"],
        "macros": kinds["macro"],
        "buffers": kinds["buffer"],
        "cell_area_um2": round(area, 1),
    }
    for name in ("LVT", "RVT", "SLVT"):
        figures[f"{name.lower()}_pct"] = round(100.0 * flavours[name] / standard, 1) if standard else 0.0

    lines = [f"{key} {value}" for key, value in figures.items()]
    print(f"{args.top}: " + ", ".join(lines))
    if args.out:
        with open(args.out, "a") as summary:
            summary.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
