#!/usr/bin/env python3
# ============================================================================
# stream.py
# GDS of a routed DEF with the kit's cell layouts
# ============================================================================

import argparse
import glob
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS")
    parser.add_argument("--kit", required=True, help="kit folder (build/kit/asap7)")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[], help="further LEF, after the kit's")
    parser.add_argument("--gds", action="append", default=[], help="further cell GDS")
    parser.add_argument("--allow-empty", default="fakeram", help="prefix of cells with no layout")
    args = parser.parse_args()

    kit = os.path.abspath(args.kit)
    lefs = [os.path.join(kit, "lef", name) for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "fakeram_256x64.lef")] + [os.path.abspath(path) for path in args.lef]
    cell_gds = sorted(glob.glob(os.path.join(kit, "gds", "asap7sc7p5t_28_[RL]_*.gds")))
    cell_gds += [os.path.abspath(path) for path in args.gds]
    for path in lefs + cell_gds:
        if not os.path.exists(path):
            sys.exit(f"stream: missing {path}")

    # Layer map and reader settings
    # The technology's LEF paths count from the DEF's folder, and a missing
    # LEF costs the vias with only a warning, so every LEF is given in full.
    technology = db.Technology()
    technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: no cell {args.top} in {args.def_file}")

    # Cell layouts
    # The LEF views of the cells are emptied and the kit's layouts read
    # over them by name. DEF vias stay as read.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in cell_gds:
        print(f"stream: reading {path}")
        layout.read(path)

    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(args.top).copy_tree(layout.cell(args.top))

    # Checks
    errors = 0
    for cell in streamed.each_cell():
        if cell.is_empty():
            if cell.name.startswith(args.allow_empty):
                print(f"stream: {cell.name} has no layout and stays an empty cell")
            else:
                print(f"stream: error: {cell.name} has no layout")
                errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"stream: error: orphan cell {cell.name}")
            errors += 1
    if errors:
        sys.exit(f"stream: {errors} errors")

    streamed.write(args.out)
    print(f"stream: wrote {args.out} with {sum(1 for _ in streamed.each_cell())} cells")


if __name__ == "__main__":
    main()
