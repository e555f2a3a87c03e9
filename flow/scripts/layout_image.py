#!/usr/bin/env python3
# Layout picture from a shape list

import argparse
from collections import Counter

import klayout.db as db
import klayout.lay as lay

# Colours of the largest modules, then of everything else
PALETTE = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf]
OTHER = 0xb0b0b0
MACRO = 0x404040
STRAP = 0xe8d8a0
PIN = 0x000000


def main():
    parser = argparse.ArgumentParser(description="Draw a placed block from its shape list.")
    parser.add_argument("shapes", help="lines of: kind group x0 y0 x1 y1 (um)")
    parser.add_argument("output")
    parser.add_argument("--size", type=int, default=1200, help="longer side in pixels")
    arguments = parser.parse_args()

    # Read the shapes
    shapes = []
    for line in open(arguments.shapes):
        kind, group, *box = line.split()
        shapes.append((kind, group, db.DBox(*map(float, box))))
    counts = Counter(group for kind, group, _ in shapes if kind == "cell")
    largest = sorted(group for group, _ in counts.most_common(len(PALETTE)))
    colours = {group: PALETTE[index] for index, group in enumerate(largest)}

    # Build one layer for each colour, the first drawn at the bottom
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}
    for name, colour in [("strap", STRAP), ("other", OTHER)] + list(colours.items()) + \
            [("macro", MACRO), ("pin", PIN), ("die", PIN)]:
        layers[name] = (layout.layer(len(layers) + 1, 0, name), colour)
    for kind, group, box in shapes:
        if kind == "cell":
            name = group if group in colours else "other"
        else:
            name = kind
        target = top.shapes(layers[name][0])
        if kind == "die":
            target.insert(db.DPath([box.p1, db.DPoint(box.right, box.bottom), box.p2,
                                    db.DPoint(box.left, box.top), box.p1], 0.5))
        else:
            target.insert(box)

    # Fill every layer solid in its colour
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "false")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "picture"
    # List the layers top first, as the view draws them
    for name, (layer, colour) in reversed(list(layers.items())):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer + 1}/0@1"
        properties.source_layer_index = layer
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    # Fit the die into the picture
    box = top.dbbox()
    scale = arguments.size / max(box.width(), box.height())
    width = round(box.width() * scale)
    height = round(box.height() * scale)
    view.zoom_box(box)
    view.save_image(arguments.output, width, height)
    print(f"layout_image: wrote {arguments.output} ({width} x {height})")
    for group, colour in colours.items():
        print(f"layout_image: #{colour:06x} {group} ({counts[group]} cells)")


if __name__ == "__main__":
    main()
