#!/usr/bin/env python3
"""Layout picture"""

import argparse
import os
import subprocess
import tempfile

import klayout.db as db
import klayout.lay as lay

# macro fills by store, in label order
STORES = {
    "u_raw_store": ("raw", 0x4477AA),
    "u_diff_store": ("difference", 0xEE6677),
    "u_luma_store": ("luma", 0xCCBB44),
    "u_chroma_store": ("chroma", 0xAA3377),
}
OTHER_STORE = ("other", 0x808080)

# cell fills, kept light so that the clock routes read on top
CELLS = {"logic": ("logic", 0xD4DCE4), "flop": ("flops", 0xEBC27A), "clock": ("clock cells", 0x1E7A1E),
         "tap": ("taps", 0xE8E8E8)}
# clock routes by metal, the trunks (M5 and up) darker than the leaves
CLOCK_ROUTES = {"leaf": ("clock M2-M4", 0xF0A0A0), "trunk": ("clock M5-M7", 0x8C1010)}
TRUNK_METAL = 5
TEXT = 0x202020

TEXT_HEIGHT = 5.0
MARGIN = 3.0


def darker(color, factor=0.6):
    channels = [(color >> shift) & 0xFF for shift in (16, 8, 0)]
    red, green, blue = (int(value * factor) for value in channels)
    return (red << 16) | (green << 8) | blue


def text_region(string, x, y, align="center"):
    generator = db.TextGenerator.default_generator()
    region = generator.text(string, 0.001, TEXT_HEIGHT / generator.dheight())
    box = region.bbox()
    if align == "center":
        dx = x - (box.left + box.right) // 2
    else:
        dx = x - box.left
    return region.moved(dx, y - box.bottom), box.width()


def store_runs(macros, die):
    """Group each band's macros into runs of one store, for one label a run."""
    runs = []
    middle = (die.bottom + die.top) // 2
    for north in (True, False):
        band = sorted(((box, store) for box, store in macros if (box.center().y > middle) == north),
                      key=lambda item: item[0].left)
        for box, store in band:
            last = runs[-1] if runs else None
            if last and last["north"] == north and last["store"] == store and box.left - last["right"] <= box.width():
                last["right"] = box.right
            else:
                runs.append({"north": north, "store": store, "left": box.left, "right": box.right})
    return runs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="OpenROAD database")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    # export the boxes and clock routes from the database
    with tempfile.TemporaryDirectory() as scratch:
        boxes_file = os.path.join(scratch, "boxes.txt")
        environment = dict(os.environ, PICTURE_DB=args.db, PICTURE_BOXES=boxes_file)
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "layout_boxes.tcl")
        print(f"picture: reading {args.db}")
        subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", script], env=environment,
                       check=True, stdout=subprocess.DEVNULL)
        with open(boxes_file) as handle:
            rows = [line.split() for line in handle if line.strip()]

    # sort the rows into macros, cells and wires
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("dms")
    die = None
    macros = []
    cells = {kind: [] for kind in CELLS}
    wires = {group: [] for group in CLOCK_ROUTES}
    for kind, *fields in rows:
        if kind == "wire":
            x0, y0, x1, y1 = (int(value) for value in fields[:4])
            group = "trunk" if int(fields[4].lstrip("M")) >= TRUNK_METAL else "leaf"
            wires[group].append(db.Edge(x0, y0, x1, y1))
            continue
        box = db.Box(*(int(value) for value in fields[:4]))
        if kind == "die":
            die = box
        elif kind == "macro":
            macros.append((box, fields[4] if fields[4] in STORES else None))
        else:
            cells[kind].append(box)
    counts = [f"{len(macros)} macros"] + [f"{len(boxes)} {CELLS[kind][0]}" for kind, boxes in cells.items()]
    counts += [f"{len(edges)} {CLOCK_ROUTES[group][0]} segments" for group, edges in wires.items()]
    print("picture: " + ", ".join(counts))

    # one layer a drawing group, listed bottom first
    styles = []

    def add_layer(fill, frame, width=1):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((index, fill, frame, width))
        return top.shapes(index)

    add_layer(None, 0x000000).insert(die)
    for kind in ("tap", "logic", "flop"):
        color = CELLS[kind][1]
        shapes = add_layer(color, color)
        for box in cells[kind]:
            shapes.insert(box)
    for store, (_, color) in list(STORES.items()) + [(None, OTHER_STORE)]:
        shapes = add_layer(color, darker(color))
        for box, owner in macros:
            if owner == store:
                shapes.insert(box)
    for group, (_, color) in CLOCK_ROUTES.items():
        shapes = add_layer(None, color)
        for edge in wires[group]:
            shapes.insert(edge)

    # draw the clock cells over their routes
    color = CELLS["clock"][1]
    shapes = add_layer(color, color)
    for box in cells["clock"]:
        shapes.insert(box)

    # label each run of one store's macros outside its band
    text_shapes = add_layer(TEXT, TEXT)
    gap = round(MARGIN * 1000)
    height = round(TEXT_HEIGHT * 1000)
    for run in store_runs(macros, die):
        name = STORES.get(run["store"], OTHER_STORE)[0]
        x = (run["left"] + run["right"]) // 2
        y = die.top + gap if run["north"] else die.bottom - gap - height
        region, _ = text_region(name, x, y)
        text_shapes.insert(region)

    # draw the cell and route legend under the south labels
    legend_y = die.bottom - 3 * gap - 2 * height
    legend_x = die.left
    swatch = height
    entries = [(CELLS[kind], False) for kind in ("logic", "flop", "clock") if cells[kind]]
    entries += [(route, True) for group, route in CLOCK_ROUTES.items() if wires[group]]
    for (name, color), route in entries:
        if route:
            shapes = add_layer(None, color, width=2)
            for offset in (0.25, 0.5, 0.75):
                shapes.insert(db.Edge(legend_x, legend_y + round(swatch * offset),
                                      legend_x + swatch, legend_y + round(swatch * offset)))
        else:
            add_layer(color, darker(color)).insert(db.Box(legend_x, legend_y, legend_x + swatch, legend_y + swatch))
        region, width = text_region(name, legend_x + swatch + gap // 2, legend_y, align="left")
        text_shapes.insert(region)
        legend_x += swatch + gap // 2 + width + 3 * gap

    # render at the die's width plus margins
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, fill, frame, width in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(index).layer}/0"
        properties.frame_color = frame
        properties.fill_color = frame if fill is None else fill
        properties.dither_pattern = 1 if fill is None else 0
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    frame = top.bbox().enlarged(gap, gap)
    pixels = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.png, args.width, pixels, 0, 2, 0, frame.to_dtype(layout.dbu), False)
    print(f"picture: wrote {args.png}, {args.width} x {pixels}")


if __name__ == "__main__":
    main()
