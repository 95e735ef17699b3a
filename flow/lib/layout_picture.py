#!/usr/bin/env python3
# ============================================================================
# layout_picture.py
# PNG picture of a routed GDS, metal layers only
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

# layer/datatype: fill colour
METALS = {
    (20, 0): 0x3060c0,
    (30, 0): 0x30a060,
    (40, 0): 0xc08020,
    (50, 0): 0xb03080,
    (60, 0): 0x8060d0,
}
SIZE = 800


def main(gds_path, png_path):
    view = lay.LayoutView()
    view.load_layout(gds_path, True)
    view.max_hier()
    view.clear_layers()
    layout = view.cellview(0).layout()
    for (number, datatype), colour in METALS.items():
        if layout.find_layer(number, datatype) is None:
            continue
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/{datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.zoom_fit()
    view.save_image(png_path, SIZE, SIZE)
    print(f"layout_picture: wrote {png_path}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: layout_picture.py GDS PNG")
    main(*sys.argv[1:])
