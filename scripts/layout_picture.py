#!/usr/bin/env python3
"""Layout picture"""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# Colours by layer: fill, frame, dither pattern, visible
STYLE = {
    "outline": (0x303030, 0x909090, 1, True),
    "block": (0x3060c0, 0x3060c0, 0, True),
    "port": (0xff2020, 0xff2020, 0, True),
    "M5": (0x40a040, 0x40a040, 5, False),
    "M6": (0xa0a040, 0xa0a040, 5, False),
    "M7": (0x40a0a0, 0x40a0a0, 5, False),
    "M8": (0xa040a0, 0xa040a0, 9, False),
    "M9": (0xc08040, 0xc08040, 9, False),
    "blockage": (0xe0a000, 0xe0a000, 2, True),
    "mark": (0xe00060, 0xe00060, 0, True),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--size", type=int, default=1600)
    parser.add_argument("--grid", action="store_true", help="show the power grid on M5 to M9")
    parser.add_argument("--mark", nargs="+", default=[], metavar="PREFIX",
                        help="mark the instances whose names start with a prefix")
    args = parser.parse_args()

    print(f"layout_picture: reading {args.def_file}")
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.produce_cell_outlines = True
    lefdef.cell_outline_layer = "outline"
    lefdef.produce_obstructions = True
    lefdef.obstructions_suffix = ".OBS"
    lefdef.produce_blockages = True
    lefdef.blockages_suffix = ".BLK"
    lefdef.produce_pins = True
    lefdef.pins_suffix = ".PIN"
    lefdef.produce_via_geometry = False
    lefdef.produce_routing = True
    lefdef.produce_special_routing = True
    lefdef.produce_labels = False
    lefdef.macro_resolution_mode = 1
    lefdef.instance_property_name = 1
    options.lefdef_config = lefdef

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.def_file, options, True)
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell
    if top is None:
        sys.exit("layout_picture: the DEF has no top cell")

    # Draw macro outlines apart from the standard cells
    block_layer = layout.layer(db.LayerInfo("block"))
    macro_size = 10.0 / layout.dbu
    for inst in top.each_inst():
        box = inst.cell.bbox()
        if box.width() > macro_size and box.height() > macro_size:
            top.shapes(block_layer).insert(box.transformed(inst.cplx_trans))

    # Draw the block's own pins, not those of the cells
    port_layer = layout.layer(db.LayerInfo("port"))
    pin_size = 2.0 / layout.dbu
    for index in layout.layer_indexes():
        if layout.get_info(index).name.endswith(".PIN"):
            for shape in top.shapes(index).each():
                box = shape.bbox()
                if max(box.width(), box.height()) < pin_size:
                    top.shapes(port_layer).insert(box.enlarged(int(0.6 / layout.dbu)))

    # Mark the named instances, enlarged so that a single cell shows
    if args.mark:
        mark_layer = layout.layer(db.LayerInfo("mark"))
        marked = 0
        for inst in top.each_inst():
            name = inst.property(1)
            if name and any(str(name).startswith(prefix) for prefix in args.mark):
                top.shapes(mark_layer).insert(inst.bbox().enlarged(int(0.8 / layout.dbu)))
                marked += 1
        if not marked:
            sys.exit(f"layout_picture: no instance starts with {', '.join(args.mark)}")
        print(f"layout_picture: marked {marked} instances")

    view.add_missing_layers()
    node = view.begin_layers()
    while not node.at_end():
        props = node.current()
        layer_name = layout.get_info(props.layer_index()).name if props.layer_index() >= 0 else ""
        style = STYLE.get(layer_name)
        if layer_name.endswith(".BLK"):
            style = STYLE["blockage"]
        if style is None:
            props.visible = False
        else:
            fill, frame, dither, visible = style
            if args.grid and layer_name in ("M5", "M6", "M7", "M8", "M9"):
                visible = True
            props.fill_color = fill
            props.frame_color = frame
            props.dither_pattern = dither
            props.visible = visible
        view.set_layer_properties(node, props)
        node.next()

    view.max_hier()
    view.zoom_fit()
    width = args.size
    box = top.bbox()
    height = max(200, int(width * box.height() / max(1, box.width())))
    view.save_image(args.output, width, height)
    print(f"layout_picture: wrote {args.output} ({width} x {height})")


if __name__ == "__main__":
    main()
