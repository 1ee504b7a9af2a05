#!/usr/bin/env python3
"""Draws a routed level's GDS as a PNG, with the KLayout module and no display.

Usage: layout_picture_gds.py GDS PNG WIDTH

Only the routing layers M3 to M7 are drawn (ASAP7 GDS layers 30, 40, 50, 60 and 70, datatype 0), each in a colour of
its own, so that the picture shows the partitions' wiring, the slice's strip and the supply straps. Instances'
frames and texts are left out. The level's outline sets the height.
"""
import sys

import klayout.lay as lay

LAYERS = [(30, 0x80D080, "M3"), (40, 0xF0C060, "M4"), (50, 0xD080D0, "M5"), (60, 0x4090E0, "M6"),
          (70, 0xE04040, "M7")]


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    view = lay.LayoutView()
    for name, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "false"),
                        ("inst-visible", "false")]:
        view.set_config(name, value)
    view.load_layout(gds, False)
    view.clear_layers()
    for layer, colour, _ in LAYERS:
        props = lay.LayerPropertiesNode()
        props.source = f"{layer}/0@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        props.transparent = True
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    box = view.active_cellview().cell.dbbox()
    if box.empty() or box.width() <= 0:
        sys.exit(f"layout_picture_gds: {gds} has an empty top cell")
    view.save_image(png, width, int(round(width * box.height() / box.width())))
    print(f"{png}: {box.width():.2f} x {box.height():.2f} um, layers {' '.join(name for _, _, name in LAYERS)}")


if __name__ == "__main__":
    main()
