"""DMS layout picture"""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="GDS, or DEF with the kit's LEFs")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--layers", default="", help="layer/datatype pairs to show, comma separated; default all")
    args = parser.parse_args()

    # load the layout
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefs = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]
    lefs.append(os.path.join(PLATFORM, "lef", "fakeram_256x64.lef"))
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_obstructions = True
    options.lefdef_config = config
    view = lay.LayoutView()
    view.load_layout(args.layout, options, True)
    view.load_layer_props(os.path.join(PLATFORM, "KLayout", "asap7.lyp"))
    shown = {tuple(int(part) for part in item.split("/")) for item in args.layers.split(",") if item}
    if shown:
        for properties in view.each_layer():
            properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.max_hier()
    view.zoom_fit()

    # draw the picture at the die's aspect ratio
    box = view.active_cellview().layout().top_cell().dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.png, args.width, height)
    print(f"picture: {args.png}, {args.width} x {height} px")


if __name__ == "__main__":
    sys.exit(main())
