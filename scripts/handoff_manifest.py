#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py
# Manifest of the hand-off folder with its read-back
# ============================================================================
"""Usage: handoff_manifest.py [--product NAME] [--handoff DIR] [--run NAME] [--draft] [--out FILE]

Exits 1 when a hand-off file or a source database is missing, or when a
file has no line in the read-back log.
"""

import argparse
import hashlib
import subprocess
import sys
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


@dataclass
class Level:
    module: str
    level: str
    database: str
    layout_target: str
    views_target: str
    parasitics_target: str
    parasitics_writer: str
    sdc_writer: str


@dataclass
class Product:
    name: str
    handoff_target: str
    levels: tuple
    about: tuple
    sources: tuple


SDC_WRITER = "OpenROAD write_sdc, flow/lib/write_mode_sdc.tcl"
EXTRACTION = "OpenROAD extract_parasitics"

PRODUCTS = {
    "fcu": Product(
        name="fcu",
        handoff_target="handoff",
        levels=(
            Level("fcu_partition", "fcu_partition", "build/fcu_partition/eco.odb", "eco-partition",
                  "abstract-partition", "abstract-partition", f"{EXTRACTION}, slow session", SDC_WRITER),
            Level("fcu_top", "fcu_top", "build/fcu_top_finish/eco.odb", "final-top", "abstract-top",
                  "finish-top", EXTRACTION, SDC_WRITER),
        ),
        about=(),
        sources=(
            "The partition's views come from its ECO database, and the top's from the",
            "database of its finishing ECO, which starts from the top's ECO database",
            "(``build/fcu_top/eco.odb``). Each level's SDC comes from its own constraints",
            "alone (``constraints/fcu_partition.sdc``, ``constraints/fcu_top.sdc``).",
        ),
    ),
    "fcu8": Product(
        name="fcu8",
        handoff_target="handoff-fcu8",
        levels=(
            Level("fcu_partition", "fcu8_partition", "build/fcu8_partition/eco.odb", "eco-fcu8-partition",
                  "abstract-fcu8-partition", "abstract-fcu8-partition", f"{EXTRACTION}, slow session",
                  SDC_WRITER),
            Level("fcu_top", "fcu8_top", "build/fcu8_top_finish/eco.odb", "final-fcu8-top", "abstract-fcu8-top",
                  "finish-fcu8-top", EXTRACTION, SDC_WRITER),
        ),
        about=(
            "The files are those of the eight-partition unit (product ``fcu8``), built",
            "at the flow levels ``fcu8_partition`` and ``fcu8_top``. Its modules keep",
            "the names ``fcu_partition`` and ``fcu_top``, and so do the files, as in",
            "release 1.x.",
        ),
        sources=(
            "The partition's views come from its ECO database, and the top's from the",
            "database of its finishing ECO. Each level's SDC comes from its own",
            "constraints alone (``constraints/fcu8_partition.sdc``, ``constraints/fcu8_top.sdc``).",
        ),
    ),
}


# file, make target that wrote its content, tool and command, database, level
def views(product):
    rows = []
    for level in product.levels:
        base = f"{level.module}/{level.module}"
        files = [
            (f"{base}.gds", level.layout_target, "KLayout, flow/lib/stream.py"),
            (f"{base}.lef", level.views_target, "OpenROAD write_abstract_lef"),
            (f"{base}_ss.lib", level.views_target, "OpenROAD write_timing_model, slow session"),
            (f"{base}_ff.lib", level.views_target, "OpenROAD write_timing_model, fast session"),
            (f"{base}.v", product.handoff_target, "OpenROAD write_verilog, flow/lib/write_netlist.tcl"),
            (f"{base}.spef", level.parasitics_target, level.parasitics_writer),
            (f"{base}_func.sdc", product.handoff_target, level.sdc_writer),
            (f"{base}_shift.sdc", product.handoff_target, level.sdc_writer),
        ]
        rows += [(*row, level.database, level.level) for row in files]
    rows.append(("vt_census.txt", product.handoff_target, "scripts/vt_census.py, KLayout for the GDS",
                 "both", "both"))
    return rows


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", "-C", str(ROOT), *arguments], capture_output=True, text=True,
                          check=True).stdout.strip()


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
    parser.add_argument("--product", default="fcu", choices=sorted(PRODUCTS))
    parser.add_argument("--handoff", default="build/handoff", type=Path)
    parser.add_argument("--run", default="", help="run names of the databases")
    parser.add_argument("--draft", action="store_true")
    parser.add_argument("--out", default="runs/handoff.rst", type=Path)
    options = parser.parse_args()
    product = PRODUCTS[options.product]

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
    for relative, target, writer, database, level in views(product):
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
        files.append((relative, target, writer, path.stat().st_size, sha256(path), *check, database, level))
    sources = []
    for level in product.levels:
        if Path(level.database).is_file():
            sources.append((level.database, sha256(level.database)))
        else:
            problems.append(f"source database {level.database} is missing")
    for problem in problems:
        print(f"manifest: {problem}")
    if problems:
        return 1

    commit = git("rev-parse", "--short=7", "HEAD")
    dirty = git("status", "--porcelain", "--untracked-files=no")
    state = f"commit {commit}" + (", with uncommitted changes" if dirty else "")
    run = options.run or "not named"

    lines = [
        "=================",
        "Hand-off manifest",
        "=================",
        "",
        f"This file is generated by ``scripts/handoff_manifest.py`` from ``{options.handoff}``",
        "and its read-back log. Regenerate it rather than edit it.",
        "",
    ]
    if product.about:
        lines += [*product.about, ""]
    lines += [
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
        f"wrote them are listed below. Files of a stage upstream of ``{product.handoff_target}`` are",
        "copied by it unchanged.",
        "",
    ]

    # Release 1.x names its levels after the modules, and its manifest
    # keeps the columns it was delivered with.
    labelled = any(level.level != level.module for level in product.levels)
    header = ("File", "Product", "Level", "Database") if labelled else ("File", "Database")
    rows = []
    for relative, target, writer, size, digest, _, _, database, level in files:
        source = f"``{database}``" if database != "both" else "both"
        origin = (product.name, level, source) if labelled else (source,)
        rows.append((f"``{relative}``", *origin, target, writer, f"{size:,}", digest))
    lines += table("Hand-off files", (*header, "Target", "Written by", "Bytes", "sha256"), rows)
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
        *product.sources,
        "",
    ]
    lines += table("Source databases", ("Database", "sha256"), [(f"``{name}``", digest) for name, digest in sources])

    options.out.write_text("\n".join(lines).rstrip() + "\n")
    print(f"manifest: wrote {options.out}, {len(files)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
