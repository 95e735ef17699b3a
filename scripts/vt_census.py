#!/usr/bin/env python3
# ============================================================================
# vt_census.py
# Threshold-voltage census of a netlist and GDS
# ============================================================================
"""Usage: vt_census.py --netlist FILE [--gds FILE] [--level NAME]

Counts ASAP7 cell instances by threshold flavour. Exits 1 on any SLVT cell,
on a file that is missing or holds no kit cell, and 2 on bad arguments.
"""

import argparse
import collections
import re
import sys
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(SL|SRAM|R|L))\s+[\\A-Za-z_]", re.M)
FILLER = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def netlist_census(path):
    counts = collections.Counter()
    for match in CELL.finditer(path.read_text(errors="replace")):
        if not FILLER.match(match[1]):
            counts[FLAVOURS[match[2]]] += 1
    return counts


def gds_instances(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    suffix = re.compile(r"_ASAP7_75t_(SL|SRAM|R|L)$")
    counts = collections.Counter()
    for top in layout.top_cells():
        iterator = top.begin_instances_rec()
        while not iterator.at_end():
            name = layout.cell(iterator.inst_cell().cell_index()).name
            found = suffix.search(name)
            if found and not FILLER.match(name):
                counts[FLAVOURS[found[1]]] += 1
            iterator.next()
    return counts


def report(label, counts):
    total = sum(counts.values())
    if total == 0:
        print(f"{label}: no kit cell found")
        return False
    shares = "  ".join(f"{flavour} {counts[flavour]:7d} ({100.0 * counts[flavour] / total:5.1f}%)"
                       for flavour in ("RVT", "LVT", "SLVT", "SRAM"))
    print(f"{label}: {total:7d} cells  {shares}")
    return counts["SLVT"] == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--gds", type=Path)
    parser.add_argument("--level", default="design")
    options = parser.parse_args()

    clean = True
    for label, path, counter in (("netlist", options.netlist, netlist_census), ("gds", options.gds, gds_instances)):
        if path is None:
            continue
        if not path.is_file():
            print(f"{options.level} {label}: {path} is missing")
            clean = False
            continue
        clean &= report(f"{options.level} {label}", counter(path))
    print("VT CENSUS " + ("PASS" if clean else "FAIL"))
    return 0 if clean else 1


if __name__ == "__main__":
    sys.exit(main())
