#!/usr/bin/env python3
# ============================================================================
# synth_summary.py
# Cell, flop and area count from Yosys stat
# ============================================================================

import json
import re
import sys

FLOP = re.compile(r"^(DFF|SDF|ASYNC|DLL|DHL)")


def main(design_name, stat_path, out_path, macro_names):
    # Yosys logs its Liberty reads into the same file ahead of the JSON.
    with open(stat_path) as handle:
        text = handle.read()
    stat = json.loads(text[text.index("\n{") + 1:] if not text.startswith("{") else text)
    design = stat["design"]
    modules = {name.lstrip("\\") for name in stat["modules"]}
    by_type = design["num_cells_by_type"]

    cells = flops = macros = submodules = 0
    flavours = {"R": 0, "L": 0}
    for cell, count in by_type.items():
        if cell in modules:
            submodules += count
            continue
        if cell in macro_names:
            macros += count
            continue
        if cell.startswith("$"):
            sys.exit(f"synth_summary: unmapped cell {cell} in the netlist")
        cells += count
        if FLOP.match(cell):
            flops += count
        flavour = cell.rsplit("_", 1)[-1]
        if flavour in flavours:
            flavours[flavour] += count

    lines = [
        f"{'design':<24}{design_name}",
        f"{'standard cells':<24}{cells}",
        f"{'flops':<24}{flops}",
        f"{'RVT cells':<24}{flavours['R']}",
        f"{'LVT cells':<24}{flavours['L']}",
        f"{'macros':<24}{macros}",
        f"{'kept submodules':<24}{submodules}",
        f"{'area um2 (with macros)':<24}{design.get('area', 0.0):.1f}",
        "",
        "cell type counts",
    ]
    for cell in sorted(by_type, key=lambda name: (-by_type[name], name)):
        lines.append(f"  {by_type[cell]:>8}  {cell}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:8]))


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit("usage: synth_summary.py DESIGN STAT_JSON OUT [MACRO ...]")
    main(sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:]))
