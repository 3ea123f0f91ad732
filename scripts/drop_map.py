#!/usr/bin/env python3
"""Drop map of a level from the voltage files of a static IR analysis."""

import argparse
import csv
import struct
import sys
import tomllib
import zlib

# Colour ramp from no drop to the limit, then dark red above it
RAMP = [(0.0, (40, 60, 160)), (0.25, (40, 150, 220)), (0.5, (60, 180, 80)),
        (0.75, (240, 200, 40)), (1.0, (220, 40, 30))]
OVER = (110, 0, 0)
EMPTY = (255, 255, 255)
GAP = 6
BAR = 10


def colour(share):
    if share > 1.0:
        return OVER
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    name = fields[1]
                elif name and fields[:1] == ["SIZE"]:
                    sizes[name] = (float(fields[1]), float(fields[3]))
                    name = None
    return sizes


def read_def(def_path, sizes):
    with open(def_path) as stream:
        text = stream.read()
    head, _, rest = text.partition("\nCOMPONENTS")
    units = 1000.0
    die = None
    for line in head.splitlines():
        fields = line.replace("(", " ").replace(")", " ").split()
        if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(fields[3])
        elif fields[:1] == ["DIEAREA"]:
            die = (float(fields[3]) / units, float(fields[4]) / units)
    if die is None:
        sys.exit(f"drop map: no DIEAREA in {def_path}")
    boxes = {}
    for entry in rest.partition("END COMPONENTS")[0].split(";"):
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-" or fields[2] not in sizes or "(" not in fields:
            continue
        width, height = sizes[fields[2]]
        if min(width, height) < 5.0:
            continue
        at = fields.index("(")
        x, y = float(fields[at + 1]) / units, float(fields[at + 2]) / units
        if fields[at + 4] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[fields[1].replace("\\", "")] = (x, y, x + width, y + height)
    return die, boxes


def read_drops(path, supply, ground, boxes):
    pins = []
    macros = {}
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = volts if ground else supply - volts
            name = row["Instance"].replace("\\", "")
            if name in boxes:
                macros[name] = max(drop, macros.get(name, drop))
            else:
                pins.append((float(row["X location"]), float(row["Y location"]), drop))
    if not pins and not macros:
        sys.exit(f"drop map: no pins in {path}")
    return pins, macros


def panel(pins, macros, boxes, size, columns, rows, limit):
    width_um, height_um = size
    worst = [[None] * columns for _ in range(rows)]

    # Fill each macro's outline with the drop at its pins, which the analysis gives at one point
    for name, drop in macros.items():
        x0, y0, x1, y1 = boxes[name]
        for row in range(max(0, int((height_um - y1) / height_um * rows)),
                         min(rows, int((height_um - y0) / height_um * rows))):
            for column in range(max(0, int(x0 / width_um * columns)), min(columns, int(x1 / width_um * columns))):
                worst[row][column] = drop

    # Keep the worst pin of each pixel
    for x, y, drop in pins:
        column = min(columns - 1, max(0, int(x / width_um * columns)))
        row = min(rows - 1, max(0, int((height_um - y) / height_um * rows)))
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    return [[EMPTY if d is None else colour(d / limit) for d in line] for line in worst]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(v for rgb in line for v in rgb) for line in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vdd", required=True, help="voltage file of the supply net")
    parser.add_argument("--vss", required=True, help="voltage file of the ground net")
    parser.add_argument("--volts", type=float, default=0.7, help="supply voltage")
    parser.add_argument("--limits", required=True, help="the level's sign-off limits, for ir_drop_pct")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the level, for its die and macros")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros")
    parser.add_argument("--bin", type=float, default=1.0, help="um a pixel")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    # Bin each net's worst pin drop per pixel, scaled to the limit
    with open(args.limits, "rb") as stream:
        limit_pct = tomllib.load(stream)["limits"]["ir_drop_pct"]
    limit = args.volts * limit_pct / 100
    die, boxes = read_def(args.def_path, macro_sizes(args.lef))
    columns = max(1, round(die[0] / args.bin))
    rows = max(1, round(die[1] / args.bin))
    panels = []
    for path, ground in ((args.vdd, False), (args.vss, True)):
        pins, macros = read_drops(path, args.volts, ground, boxes)
        worst = max([drop for _, _, drop in pins] + list(macros.values()))
        print(f"drop map: {path}: {len(pins)} pins and {len(macros)} macros, worst {worst * 1e3:.2f} mV "
              f"({100 * worst / args.volts:.2f}% against {limit_pct}%)")
        panels.append(panel(pins, macros, boxes, die, columns, rows, limit))

    # Put VDD left of VSS, with the colour ramp from 0 to 1.1 times the limit below both
    pixels = [panels[0][line] + [EMPTY] * GAP + panels[1][line] for line in range(rows)]
    total = 2 * columns + GAP
    pixels.extend([[EMPTY] * total for _ in range(GAP)])
    ramp = [colour(1.1 * i / (total - 1)) for i in range(total)]
    pixels.extend([list(ramp) for _ in range(BAR)])
    write_png(args.out, pixels)
    print(f"drop map: {args.out}, {total} x {len(pixels)} pixels, {args.bin} um a pixel")


if __name__ == "__main__":
    main()
