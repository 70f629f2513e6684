#!/usr/bin/env python3
# =====================================================================
# route_picture.py    Picture of the routed block from its GDS
# =====================================================================

import sys

import klayout.lay as lay

# GDS layer numbers of the platform's stream map, drawn bottom to top
LAYERS = [
    (20, 0, "M2", "#3060c0"),
    (30, 0, "M3", "#30a060"),
    (40, 0, "M4", "#c08030"),
    (50, 0, "M5", "#a040a0"),
    (60, 0, "M6", "#c03030"),
    (70, 0, "M7", "#808080"),
]
SIZE_PX = 900


def main(gds, png):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.load_layout(gds, True)
    view.max_hier()
    view.clear_layers()
    for number, datatype, name, colour in LAYERS:
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/{datatype}@{index + 1}"
        props.name = name
        props.fill_color = int(colour[1:], 16)
        props.frame_color = int(colour[1:], 16)
        props.dither_pattern = 1
        props.width = 0
        view.insert_layer(view.end_layers(), props)
    view.zoom_fit()
    view.save_image(png, SIZE_PX, SIZE_PX)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: route_picture.py GDS PNG")
    main(sys.argv[1], sys.argv[2])
