#!/usr/bin/env python3
"""Check that the design descriptions list every RTL file, and only those

designs/bgu.json must list every file under rtl/, and designs/bgu_bank.json
at least the files that bgu_bank instantiates, directly or further down. Its
bench files hold the rest of the RTL ahead of the bench, so that each file
stands once in one of the two lists. Packages come first, since
the simulators read the files in order.
"""

import glob
import json
import re
import sys


def reached(top, tree, texts):
    """The files whose module is instantiated below top, found by name."""
    found = {top}
    waiting = [top]
    while waiting:
        text = texts[waiting.pop()]
        for path in tree - found:
            if re.search(rf"\b{re.escape(path.split('/')[-1][:-3])}\b", text):
                found.add(path)
                waiting.append(path)
    return found


def main():
    failures = []
    top = json.load(open("designs/bgu.json"))
    bank = json.load(open("designs/bgu_bank.json"))
    tree = set(glob.glob("rtl/*/*.sv"))
    texts = {path: re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S) for path in tree}
    below_bank = reached("rtl/bank/bgu_bank.sv", tree, texts)
    bench_rtl = [path for path in bank["bench"]["files"] if path.startswith("rtl/")]

    for name, listed, wanted in (("bgu", top["files"], tree), ("bgu_bank", bank["files"], below_bank),
                                 ("bgu_bank and its bench", bank["files"] + bench_rtl, tree)):
        if len(listed) != len(set(listed)):
            failures.append(f"{name}: a file is listed twice")
        for path in sorted(wanted - set(listed)):
            failures.append(f"{name}: {path} is not listed")
        for path in sorted(set(listed) - tree):
            failures.append(f"{name}: {path} is listed but is not in the tree")
        packages = [path for path in listed if path in tree and re.search(r"^\s*package\s", texts[path], re.M)]
        if listed[:len(packages)] != packages:
            failures.append(f"{name}: packages must come first: {' '.join(packages)}")
    if top["bench"]["plusargs"] != bank["bench"]["plusargs"]:
        failures.append("bgu and bgu_bank run different bench runs")

    for failure in failures:
        print(f"design files: {failure}")
    print(f"design files: {'FAIL' if failures else 'PASS'}, {len(tree)} RTL files, {len(below_bank)} in bgu_bank")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
