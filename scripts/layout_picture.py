#!/usr/bin/env python3
# =====================================================================
# layout_picture.py    Placement picture of the engine from box lists
# =====================================================================

import sys

import klayout.db as db
import klayout.lay as lay

# Colours by unit; cells whose names lost their unit are grey
COLOURS = {
    "u_ingress": 0x3070d0, "u_accum": 0xd04030, "u_grid": 0xe09020,
    "u_tracker": 0x30a050, "u_unfold": 0x8040c0, "u_solver": 0x20a0b0,
    "u_regs": 0xc0c020, "u_clocks": 0x000000,
}


def main(boxes_path, png_path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("hfe")
    layers = {}

    def layer(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0, name)
        return layers[name]

    with open(boxes_path) as handle:
        for line in handle:
            kind, unit, *numbers = line.split()
            if len(numbers) != 4:
                raise SystemExit(f"bad line: {line!r}")
            x0, y0, x1, y1 = (int(value) for value in numbers)
            if kind == "die":
                name = "die"
            elif kind == "macro":
                name = "macro"
            elif kind == "physical":
                continue
            else:
                name = unit if unit in COLOURS else "other"
            top.shapes(layer(name)).insert(db.Box(x0, y0, x1, y1))

    if "die" not in layers or "macro" not in layers:
        raise SystemExit(f"{boxes_path} has no die outline or no macro")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    for position, name in enumerate(layers):
        props = lay.LayerPropertiesNode()
        props.source = f"{position + 1}/0"
        colour = {"die": 0x000000, "macro": 0x606060, "other": 0xb0b0b0}.get(name, COLOURS.get(name, 0xb0b0b0))
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1 if name == "die" else 0
        view.insert_layer(view.end_layers(), props)
    view.zoom_fit()
    view.save_image(png_path, 900, 860)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: layout_picture.py BOXES PNG")
    main(sys.argv[1], sys.argv[2])
