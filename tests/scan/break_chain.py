#!/usr/bin/env python3
"""Netlist copy with the scan inputs of two flops swapped"""

import argparse
import re
import sys

SCAN_INPUT = re.compile(r"\.SI\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--first", type=int, default=100, help="scan input to swap, counted in file order")
    parser.add_argument("--second", type=int, default=10000)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    found = list(SCAN_INPUT.finditer(text))
    if max(args.first, args.second) >= len(found):
        print(f"break chain: the netlist has only {len(found)} scan inputs")
        return 1

    # Swap from the later one, so the earlier offsets hold
    first, second = found[args.first], found[args.second]
    if first.start() > second.start():
        first, second = second, first
    text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
            + first.group(1) + text[second.end(1):])
    with open(args.copy, "w") as handle:
        handle.write(text)

    # Name the two flops
    for match, net in ((first, second.group(1)), (second, first.group(1))):
        head = text.rfind(";", 0, match.start()) + 1
        instance = text[head:match.start()].split("(")[0].split()[1]
        print(f"break chain: {instance} now shifts from {net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
