#!/usr/bin/env python3
"""Check that the design descriptions list every RTL file, and only those

designs/bgu.json must list every file under rtl/, and designs/bgu_bank.json
those of rtl/common, rtl/lane and rtl/bank, with the spine's files ahead of
the bench in its bench files. Packages come first, since the simulators read
the files in order.
"""

import glob
import json
import sys


def main():
    failures = []
    top = json.load(open("designs/bgu.json"))
    bank = json.load(open("designs/bgu_bank.json"))
    tree = set(glob.glob("rtl/*/*.sv"))
    spine = {path for path in tree if path.startswith("rtl/spine/")}

    for name, listed, wanted in (("bgu", top["files"], tree), ("bgu_bank", bank["files"], tree - spine)):
        if len(listed) != len(set(listed)):
            failures.append(f"{name}: a file is listed twice")
        for path in sorted(wanted - set(listed)):
            failures.append(f"{name}: {path} is not listed")
        for path in sorted(set(listed) - wanted):
            failures.append(f"{name}: {path} is listed but is not in the tree")
    for name, listed in (("bgu", top["files"]), ("bgu_bank", bank["files"])):
        packages = [path for path in listed if path in tree and "package " in open(path).read()]
        if listed[:len(packages)] != packages:
            failures.append(f"{name}: packages must come first: {' '.join(packages)}")
    bench_rtl = [path for path in bank["bench"]["files"] if path.startswith("rtl/")]
    if set(bench_rtl) != spine:
        failures.append("bgu_bank: the bench files must hold the spine's files: " + " ".join(sorted(spine ^ set(bench_rtl))))
    if top["bench"]["plusargs"] != bank["bench"]["plusargs"]:
        failures.append("bgu and bgu_bank run different bench runs")

    for failure in failures:
        print(f"design files: {failure}")
    print(f"design files: {'FAIL' if failures else 'PASS'}, {len(tree)} RTL files")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
