#!/usr/bin/env python3
# ============================================================================
# layout_image.py
# PNG picture of a placement from its box list
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

# kind: layer, fill colour, frame colour
STYLE = {
    "die":   (1, 0xffffff, 0x000000),
    "cell":  (2, 0x4070d0, 0x4070d0),
    "tap":   (3, 0x909090, 0x909090),
    "macro": (4, 0xf0c060, 0x805000),
    "pin":   (5, 0xd02020, 0xd02020),
}


def main(box_path, png_path, size=1200):
    picture = db.Layout()
    picture.dbu = 0.001
    canvas = picture.create_cell("placement")
    layers = {kind: picture.layer(number, 0) for kind, (number, _, _) in STYLE.items()}

    with open(box_path) as handle:
        for line in handle:
            kind, *corners = line.split()
            x0, y0, x1, y1 = (float(value) for value in corners)
            box = db.DBox(x0, y0, x1, y1)
            if kind == "pin":
                box = box.enlarged(0.3, 0.3)
            canvas.shapes(layers[kind]).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(picture, False)
    for kind, (number, fill, frame) in STYLE.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 1 if kind == "die" else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, size, size)
    print(f"layout_image: {png_path}")


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: layout_image.py BOXES PNG [PIXELS]")
    main(sys.argv[1], sys.argv[2], *(int(value) for value in sys.argv[3:]))
