#!/usr/bin/env python3
# ============================================================================
# compare_wires.py
# Wires of the ECO's database against its start, net by net
# ============================================================================
"""Compare two wire tables written by write_wire_table (eco/route_query.tcl).

Each line of a table is a net's name, its signal type and its wire's shapes,
sorted. Wires are compared as metal (segments on one track merged) and vias.
A clock net whose wire differs fails, whether the ECO lists it as changed
or not: the ECO keeps the tree. Other nets whose wires differ but that the
ECO did not change are listed as moved by the router (its clean-up moves
neighbours of the nets it routes). Exit 0 when no clock net differs, 1 when
one does, 2 when an input cannot be read.
"""

import argparse
import re
import sys
from pathlib import Path


SHAPE = re.compile(r"\{(wire|via) (\S+) (-?\d+) (-?\d+)(?: (-?\d+) (-?\d+))?\}")


def geometry(shapes, where):
    """The wire's metal as merged intervals and its vias, so that a wire cut
    into other segments (extraction orders wires again) compares equal."""
    found = SHAPE.findall(shapes)
    if not found or len(" ".join("{%s}" % " ".join(x for x in f if x) for f in found)) != len(shapes):
        raise ValueError(f"{where}: shapes not read")
    vias = set()
    lines = {}
    for kind, name, a, b, c, d in found:
        if kind == "via":
            vias.add((name, int(a), int(b)))
            continue
        x0, y0, x1, y1 = int(a), int(b), int(c), int(d)
        if x1 - x0 >= y1 - y0:
            lines.setdefault((name, "h", y0, y1), []).append((x0, x1))
        else:
            lines.setdefault((name, "v", x0, x1), []).append((y0, y1))
    merged = set()
    for key, spans in lines.items():
        spans.sort()
        low, high = spans[0]
        for start, end in spans[1:]:
            if start <= high:
                high = max(high, end)
            else:
                merged.add((key, low, high))
                low, high = start, end
        merged.add((key, low, high))
    return frozenset(vias), frozenset(merged)


def read_table(path):
    nets = {}
    text = Path(path).read_text()
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split(" ", 2)
        if len(fields) != 3 or not fields[2].strip():
            raise ValueError(f"{path}:{number}: not a wire table line")
        name, sig_type, shapes = fields
        if name in nets:
            raise ValueError(f"{path}:{number}: net {name} twice")
        nets[name] = (sig_type, geometry(shapes, f"{path}:{number}"))
    if not nets:
        raise ValueError(f"{path}: no nets")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start", help="wire table of the start database")
    parser.add_argument("eco", help="wire table of the ECO's database")
    parser.add_argument("changed", help="nets that the ECO changed, one a line")
    parser.add_argument("--clock-nets", help="names of the clock tree's nets, one a line; "
                        "default: the nets of signal type CLOCK")
    parser.add_argument("--report", help="file for the report (default: standard output only)")
    arguments = parser.parse_args()

    try:
        start = read_table(arguments.start)
        eco = read_table(arguments.eco)
        changed = set(Path(arguments.changed).read_text().split())
        if arguments.clock_nets:
            clock = set(Path(arguments.clock_nets).read_text().split())
            if not clock:
                raise ValueError(f"{arguments.clock_nets}: no nets")
        else:
            clock = {name for name, (sig_type, _) in start.items() if sig_type == "CLOCK"}
    except (OSError, ValueError) as error:
        print(f"compare_wires: {error}", file=sys.stderr)
        return 2

    differ = sorted(name for name in start.keys() & eco.keys() if start[name][1] != eco[name][1])
    only_start = sorted(start.keys() - eco.keys())
    only_eco = sorted(eco.keys() - start.keys())
    touched = differ + only_start + only_eco
    unlisted = [name for name in touched if name not in changed]
    clock_touched = [name for name in touched if name in clock]
    clock_kept = len(clock & start.keys() & eco.keys()) - len([n for n in differ if n in clock])

    lines = [
        f"nets routed at the start       {len(start):8d}",
        f"nets routed after the ECO      {len(eco):8d}",
        f"nets with another wire         {len(differ):8d}",
        f"nets no longer routed          {len(only_start):8d}",
        f"nets routed anew               {len(only_eco):8d}",
        f"nets the ECO lists as changed  {len(changed):8d}",
        f"moved by the router, unlisted  {len(unlisted):8d}",
        f"clock nets compared            {len(clock):8d}",
        f"clock nets with the same wire  {clock_kept:8d}",
        f"clock nets changed             {len(clock_touched):8d}",
    ]
    lines += [f"  moved by the router: {name}" for name in unlisted[:50]]
    lines += [f"  clock net changed: {name}" for name in clock_touched[:50]]
    verdict = "pass" if not clock_touched and clock else "FAIL"
    if not clock:
        lines.append("  no clock net in the start table")
    lines.append(f"wires: {verdict}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        Path(arguments.report).write_text(text)
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
