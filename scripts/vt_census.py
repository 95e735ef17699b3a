#!/usr/bin/env python3
# ============================================================================
# vt_census.py
# Threshold-voltage census of a netlist and GDS
# ============================================================================
"""Usage: vt_census.py --netlist FILE [--gds FILE] [--level NAME] [--block NAME]...

Counts ASAP7 cell instances by threshold flavour. Cells inside a --block
(a hardened block placed in the level) are counted apart from the level's
own cells. Exits 1 on any SLVT cell, on a file that is missing or holds no
kit cell, on a block that the file does not hold, and 2 on bad arguments.
At a top level the partition module must have as many copies as the level
is sized for.
"""

import argparse
import collections
import re
import sys
from pathlib import Path

import levels

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
COLUMNS = ("RVT", "LVT", "SLVT", "SRAM")
CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(SL|SRAM|R|L))\s+[\\A-Za-z_]", re.M)
KIT_CELL = re.compile(r"_ASAP7_75t_(SL|SRAM|R|L)$")
FILLER = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def netlist_census(path, blocks):
    text = path.read_text(errors="replace")
    # A block's own module, when the file holds it, is left out of the level.
    for block in blocks:
        text = re.sub(rf"^\s*module\s+{re.escape(block)}\b.*?^\s*endmodule\b", "", text, flags=re.M | re.S)
    counts = collections.Counter()
    for match in CELL.finditer(text):
        if not FILLER.match(match[1]):
            counts[FLAVOURS[match[2]]] += 1
    copies = {block: len(re.findall(rf"^\s*{re.escape(block)}\s+[\\A-Za-z_]", text, re.M))
              for block in blocks}
    return counts, copies


# Kit cells under each GDS cell, found once per cell and multiplied by
# the instance counts of the hierarchy. Blocks are not entered.
def gds_census(path, blocks):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top cells")

    below = {}

    def tally(cell):
        if cell.cell_index() in below:
            return below[cell.cell_index()]
        counts = collections.Counter()
        copies = collections.Counter()
        for instance in cell.each_inst():
            child = layout.cell(instance.cell_index)
            size = instance.cell_inst.size()
            flavour = KIT_CELL.search(child.name)
            if child.name in blocks:
                copies[child.name] += size
            elif flavour:
                if not FILLER.match(child.name):
                    counts[FLAVOURS[flavour[1]]] += size
            else:
                child_counts, child_copies = tally(child)
                for key, value in child_counts.items():
                    counts[key] += value * size
                for key, value in child_copies.items():
                    copies[key] += value * size
        below[cell.cell_index()] = (counts, copies)
        return counts, copies

    counts, copies = tally(tops[0])
    block_counts = {}
    for block in blocks:
        cell = layout.cell(block)
        if cell is not None:
            block_counts[block] = tally(cell)[0]
    return tops[0].name, counts, copies, block_counts


def row(label, counts):
    total = sum(counts.values())
    if total == 0:
        print(f"{label:<36}: no kit cell found")
        return False
    shares = "  ".join(f"{flavour} {counts[flavour]:7d} ({100.0 * counts[flavour] / total:5.1f}%)"
                       for flavour in COLUMNS)
    print(f"{label:<36}: {total:7d} cells  {shares}")
    return counts["SLVT"] == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--gds", type=Path)
    parser.add_argument("--level", default="design")
    parser.add_argument("--block", action="append", default=[],
                        help="hardened block counted apart from the level's own cells")
    options = parser.parse_args()

    own = " own" if options.block else ""
    print(f"{options.level}: kit cells by threshold flavour, tap, fill and decap left out")
    clean = True

    expected = {}
    if levels.LEVELS.get(options.level):
        try:
            expected[levels.module(levels.LEVELS[options.level])] = levels.partitions(options.level)
        except levels.LevelError as error:
            print(f"{options.level}: {error}")
            clean = False

    def copies_match(where, block, number):
        if block in expected and number != expected[block]:
            print(f"{options.level} {where}: {number} instances of {block}, {expected[block]} expected")
            return False
        return True

    if not options.netlist.is_file():
        print(f"{options.level} netlist: {options.netlist} is missing")
        clean = False
    else:
        counts, copies = netlist_census(options.netlist, options.block)
        clean &= row(f"{options.level} netlist{own}", counts)
        for block, number in copies.items():
            print(f"{options.level} netlist: {number} instances of {block}")
            if number == 0 or not copies_match("netlist", block, number):
                clean = False

    if options.gds is not None:
        if not options.gds.is_file():
            print(f"{options.level} gds: {options.gds} is missing")
            clean = False
        else:
            top, counts, copies, block_counts = gds_census(options.gds, set(options.block))
            clean &= row(f"{options.level} gds{own} (top cell {top})", counts)
            for block in options.block:
                if block not in block_counts or copies[block] == 0:
                    print(f"{options.level} gds: no instance of {block} under {top}")
                    clean = False
                    continue
                clean &= row(f"{options.level} gds {block}, each of {copies[block]}", block_counts[block])
                clean &= copies_match("gds", block, copies[block])

    print("VT CENSUS " + ("PASS" if clean else "FAIL"))
    return 0 if clean else 1


if __name__ == "__main__":
    sys.exit(main())
