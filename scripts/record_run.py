#!/usr/bin/env python3
"""Append one run to runs/runs.csv."""

import argparse
import csv
import datetime
import subprocess
from pathlib import Path

COLUMNS = ["run", "date", "commit", "level", "stage", "wns_ps", "tns_ps", "hold_ps", "overflow", "drc",
           "area_um2", "cells", "note"]


def read_summary(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        parts = line.split()
        if len(parts) == 2:
            figures[parts[0]] = parts[1]
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--summary", help="key value lines, as the synthesis summary")
    parser.add_argument("--note", default="")
    parser.add_argument("--table", default="runs/runs.csv")
    args = parser.parse_args()

    row = dict.fromkeys(COLUMNS, "")
    row.update(run=args.run, level=args.level, stage=args.stage, note=args.note)
    row["date"] = datetime.date.today().isoformat()
    row["commit"] = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                                   text=True, check=True).stdout.strip()
    if args.summary:
        figures = read_summary(args.summary)
        wns = float(figures.get("worst_slack_ps", "nan"))
        row["wns_ps"] = f"{min(wns, 0.0):.1f}"
        row["tns_ps"] = f"{float(figures.get('total_negative_slack_ps', 'nan')):.1f}"
        row["area_um2"] = figures.get("cell_area_um2", "")
        row["cells"] = figures.get("logic_cells", "")

    table = Path(args.table)
    new = not table.exists()
    with table.open("a", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=COLUMNS)
        if new:
            writer.writeheader()
        writer.writerow(row)
    print(f"record_run: {args.run} {args.level} {args.stage} added to {table}")


if __name__ == "__main__":
    main()
