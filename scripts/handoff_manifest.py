#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py
# Manifest of the hand-off folder with its read-back
# ============================================================================
"""Usage: handoff_manifest.py [--handoff DIR] [--run NAME] [--draft] [--out FILE]

Exits 1 when a hand-off file is missing or has no line in the read-back log.
"""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

# file, make target that wrote its content, tool and command, database
PARTITION_DB = "build/fcu_partition/eco.odb"
TOP_DB = "build/fcu_top_eco/eco.odb"
VIEWS = [
    ("fcu_partition/fcu_partition.gds", "eco-partition", "KLayout, flow/lib/stream.py", PARTITION_DB),
    ("fcu_partition/fcu_partition.lef", "abstract-partition", "OpenROAD write_abstract_lef", PARTITION_DB),
    ("fcu_partition/fcu_partition_ss.lib", "abstract-partition", "OpenROAD write_timing_model, slow session",
     PARTITION_DB),
    ("fcu_partition/fcu_partition_ff.lib", "abstract-partition", "OpenROAD write_timing_model, fast session",
     PARTITION_DB),
    ("fcu_partition/fcu_partition.v", "handoff", "OpenROAD write_verilog, flow/lib/write_netlist.tcl", PARTITION_DB),
    ("fcu_partition/fcu_partition.spef", "abstract-partition", "OpenROAD extract_parasitics, slow session",
     PARTITION_DB),
    ("fcu_partition/fcu_partition_func.sdc", "handoff", "OpenROAD write_sdc, flow/lib/write_mode_sdc.tcl",
     PARTITION_DB),
    ("fcu_partition/fcu_partition_shift.sdc", "handoff", "OpenROAD write_sdc, flow/lib/write_mode_sdc.tcl",
     PARTITION_DB),
    ("fcu_top/fcu_top.gds", "eco-repeaters", "KLayout, flow/lib/stream.py", TOP_DB),
    ("fcu_top/fcu_top.lef", "abstract-top", "OpenROAD write_abstract_lef", TOP_DB),
    ("fcu_top/fcu_top_ss.lib", "abstract-top", "OpenROAD write_timing_model, slow session", TOP_DB),
    ("fcu_top/fcu_top_ff.lib", "abstract-top", "OpenROAD write_timing_model, fast session", TOP_DB),
    ("fcu_top/fcu_top.v", "handoff", "OpenROAD write_verilog, flow/lib/write_netlist.tcl", TOP_DB),
    ("fcu_top/fcu_top.spef", "eco-repeaters", "OpenROAD extract_parasitics", TOP_DB),
    ("fcu_top/fcu_top_func.sdc", "handoff", "OpenROAD write_sdc, flow/lib/write_mode_sdc.tcl, "
     "with eco/fcu_top_eco.sdc", TOP_DB),
    ("fcu_top/fcu_top_shift.sdc", "handoff", "OpenROAD write_sdc, flow/lib/write_mode_sdc.tcl, "
     "with eco/fcu_top_eco.sdc", TOP_DB),
    ("vt_census.txt", "handoff", "scripts/vt_census.py, KLayout for the GDS", "both"),
]

SOURCES = [PARTITION_DB, TOP_DB]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    body = [f".. table:: {title}", "", "   " + rule, "   " + line(header), "   " + rule]
    body += ["   " + line(row) for row in rows]
    body += ["   " + rule, ""]
    return body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", default="build/handoff", type=Path)
    parser.add_argument("--run", default="", help="run names of the databases")
    parser.add_argument("--draft", action="store_true")
    parser.add_argument("--out", default="runs/handoff.rst", type=Path)
    options = parser.parse_args()

    readback = {}
    log = options.handoff / "readback.log"
    if not log.is_file():
        print(f"manifest: {log} is missing")
        return 1
    for text in log.read_text().splitlines():
        if text.startswith("readback ") and len(text.split(" ", 3)) == 4:
            _, name, tool, detail = text.split(" ", 3)
            readback[name] = (tool, detail)

    problems = []
    files = []
    for relative, target, writer, database in VIEWS:
        path = options.handoff / relative
        if not path.is_file():
            problems.append(f"{path} is missing")
            continue
        name = Path(relative).name
        if name.endswith(".txt"):
            check = ("none", "a report, not a view")
        elif name in readback:
            check = readback[name]
        else:
            problems.append(f"{name} has no line in {log}")
            continue
        files.append((relative, target, writer, path.stat().st_size, sha256(path), *check, database))
    for problem in problems:
        print(f"manifest: {problem}")
    if problems:
        return 1

    commit = git("rev-parse", "--short=7", "HEAD")
    dirty = git("status", "--porcelain", "--untracked-files=no")
    state = f"commit {commit}" + (", with uncommitted changes" if dirty else "")
    run = options.run or "not named"
    sources = [(source, sha256(source)) for source in SOURCES if Path(source).is_file()]

    lines = [
        "=================",
        "Hand-off manifest",
        "=================",
        "",
        f"This file is generated by ``scripts/handoff_manifest.py`` from ``{options.handoff}``",
        "and its read-back log. Regenerate it rather than edit it.",
        "",
        f"It was generated at {state}. The views come from the databases",
        f"of run {run}.",
    ]
    if options.draft:
        lines += ["This is a draft, and it will be regenerated from the release run."]
    lines += [
        "The flow extracts with the kit's one set of rules (``rcx_patterns.rules``),",
        "so one SPEF for each level serves both the SS and the FF corner.",
        "",
        "1. Files",
        "========",
        "",
        "The files, the make target that wrote their content and the tool that",
        "wrote them are listed below. Files of a stage upstream of ``handoff`` are",
        "copied by it unchanged.",
        "",
    ]
    lines += table("Hand-off files", ("File", "Database", "Target", "Written by", "Bytes", "sha256"),
                   [(f"``{row[0]}``", f"``{row[7]}``" if row[7] != "both" else "both", row[1], row[2],
                     f"{row[3]:,}", row[4]) for row in files])
    lines += [
        "2. Read-back",
        "============",
        "",
        "Each file was read back once by the tool that consumes it, with the",
        "result below (``scripts/handoff_readback.sh``).",
        "",
    ]
    lines += table("Read-back", ("File", "Read by", "Result"),
                   [(f"``{Path(row[0]).name}``", row[5], row[6]) for row in files])
    lines += [
        "3. Source databases",
        "===================",
        "",
        "The partition's views come from its ECO database, and the top's from the",
        "database of its repeater ECO, which starts from the top's ECO database",
        "(``build/fcu_top/eco.odb``).",
        "",
    ]
    lines += table("Source databases", ("Database", "sha256"), [(f"``{name}``", digest) for name, digest in sources])

    options.out.write_text("\n".join(lines).rstrip() + "\n")
    print(f"manifest: wrote {options.out}, {len(files)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
