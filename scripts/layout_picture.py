#!/usr/bin/env python3
"""Layout picture from a DEF"""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

# metal layers drawn, by LEF name, with their colours
LAYERS = {
    "M6": 0xc08040,
    "M7": 0x60a040,
    "M9": 0x6060a0,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    print(f"picture: reading {args.def_file}", flush=True)
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    # the reader takes relative LEF paths from the DEF's folder
    config.lef_files = [os.path.abspath(name) for name in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_placement_blockages = True
    config.placement_blockage_layer = "PLACEMENT_BLK"
    config.produce_regions = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    box = top.dbbox()

    # the die's outline is drawn on a layer of its own, hollow
    outline = layout.find_layer("OUTLINE")
    if outline is not None:
        die = layout.layer(db.LayerInfo(1000, 0, "DIE"))
        top.shapes(die).insert(top.shapes(outline))
        top.shapes(outline).clear()
    height = max(1, round(args.width * box.height() / box.width()))

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    # outlines of cells and macros, then the chosen metal layers
    for info_index in layout.layer_indexes():
        info = layout.get_info(info_index)
        name = info.name or ""
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@{index + 1}"
        if name == "OUTLINE":
            props.frame_color = 0x404040
            props.fill_color = 0x9090b0
            props.dither_pattern = 0
        elif name == "DIE":
            props.frame_color = 0x000000
            props.dither_pattern = 1
        elif name == "PLACEMENT_BLK":
            props.frame_color = 0xc00000
            props.fill_color = 0xc00000
            props.dither_pattern = 5
        else:
            if name not in LAYERS:
                continue
            metal = name
            props.frame_color = LAYERS[metal]
            props.fill_color = LAYERS[metal]
            props.dither_pattern = 1
        view.insert_layer(view.end_layers(), props)

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.zoom_fit()
    view.save_image(args.png, args.width, height)
    print(f"picture: wrote {args.png} ({args.width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
