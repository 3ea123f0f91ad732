#!/usr/bin/env python3
"""Copy a netlist with some output ports of its top turned into inner wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"strip_ports: module {args.top} not found")
    body_end = text.find("endmodule", header.end())
    body = text[header.end():body_end]

    ports = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in ports:
            sys.exit(f"strip_ports: {args.top} has no port {port}")
        ports.remove(port)
        body, count = re.subn(r"(^\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"strip_ports: {port} is not a declared output of {args.top}")

    new_header = f"module {args.top}({', '.join(ports)});"
    with open(args.copy, "w") as copy:
        copy.write(text[:header.start()] + new_header + body + text[body_end:])
    print(f"strip_ports: {', '.join(args.port)} removed from {args.top}")


if __name__ == "__main__":
    main()
