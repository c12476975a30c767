"""Draw a layout (GDS, or DEF with its LEFs) into a PNG with KLayout's Python module."""

import argparse

import pya


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="GDS or DEF file")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for a DEF, technology first")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--height", type=int, default=600)
    parser.add_argument("--hide", action="append", default=[],
                        help="a GDS layer to leave out, as LAYER/DATATYPE (the upper supply layers hide the rest)")
    args = parser.parse_args()

    options = pya.LoadLayoutOptions()
    if args.layout.endswith(".def"):
        config = options.lefdef_config
        config.lef_files = args.lef
        config.read_lef_with_def = False
        config.produce_cell_outlines = True
        config.cell_outline_layer = "OUTLINE"

    layout = pya.Layout()
    layout.read(args.layout, options)
    if layout.top_cell() is None:
        raise SystemExit(f"{args.layout}: no top cell")

    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.add_missing_layers()
    hidden = {tuple(int(number) for number in text.split("/")) for text in args.hide}
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current()
        if (node.source_layer, node.source_datatype) in hidden:
            node.visible = False
        layer.next()
    view.zoom_fit()
    view.save_image(args.png, args.width, args.height)


if __name__ == "__main__":
    main()
