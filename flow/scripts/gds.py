"""DMS GDS stream"""

import argparse
import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
FLAVOURS = ("L", "R", "SL")
VIA_LAYERS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85}


def count_vias(layout, top, skipped):
    """Count the shapes on each via layer below top, outside the skipped cells."""
    counts = {}
    for name, number in VIA_LAYERS.items():
        index = layout.find_layer(number, 0)
        count = 0
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_cells(skipped)
            while not shapes.at_end():
                count += 1
                shapes.next()
        counts[name] = count
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--top", default="dms")
    parser.add_argument("--routed", action="store_true", help="require signal vias")
    args = parser.parse_args()

    # read the DEF through the platform's layer map
    # The LEF paths are absolute, since a .lyt counts its own from the DEF's
    # folder and a DEF read from elsewhere would lose every signal via.
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefs = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in FLAVOURS]
    lefs.append(os.path.join(PLATFORM, "lef", "fakeram_256x64.lef"))
    for path in lefs:
        if not os.path.isfile(path):
            sys.exit(f"gds: missing LEF {path}")
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    print(f"gds: reading {args.def_file}", flush=True)
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {args.top}")

    # replace each cell's abstract by the kit's layout
    # The fakeram has no layout in the kit, so it stays an empty cell, which
    # the checks read as a black box.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for flavour in FLAVOURS:
        path = os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds")
        print(f"gds: merging {path}", flush=True)
        layout.read(path)

    # keep the top cell's tree alone
    stream = db.Layout()
    stream.dbu = layout.dbu
    stream.create_cell(args.top).copy_tree(top)
    result = stream.cell(args.top)
    empty = sorted(cell.name for cell in stream.each_cell() if cell.is_empty())
    unexpected = [name for name in empty if not re.match(r"fakeram_", name)]
    orphans = [cell.name for cell in stream.each_cell() if cell.name != args.top and cell.parent_cells() == 0]

    # count the macros and the signal vias
    macros = sum(1 for instance in result.each_inst() if instance.cell.name == "fakeram_256x64")
    library = [cell.cell_index() for cell in stream.each_cell() if re.search(r"_ASAP7_75t_(L|R|SL)$", cell.name)]
    vias = count_vias(stream, result, library)

    # count the signal vias alone
    # The grid's vias are the DEF's own VIAS, while the router's come from the
    # technology LEF, which a wrong LEF path would drop.
    grid_vias = set()
    with open(args.def_file) as def_text:
        inside = False
        for line in def_text:
            if line.startswith("VIAS "):
                inside = True
            elif line.startswith("END VIAS"):
                break
            elif inside and line.lstrip().startswith("- "):
                grid_vias.add("VIA_" + line.split()[1])
    skipped = library + [cell.cell_index() for cell in stream.each_cell() if cell.name in grid_vias]
    signal_vias = count_vias(stream, result, skipped)

    print(f"gds: writing {args.gds}", flush=True)
    stream.write(args.gds)

    with open(args.report, "w") as report:
        report.write(f"GDS {args.gds} from {args.def_file}\n")
        report.write(f"cells {sum(1 for _ in stream.each_cell())}, instances in the top cell {result.child_instances()}\n")
        report.write(f"fakeram_256x64 instances {macros}\n")
        report.write(f"empty cells {', '.join(empty) if empty else 'none'}\n")
        report.write("vias outside the library cells: " + ", ".join(f"{name} {count}" for name, count in vias.items()) + "\n")
        report.write("signal vias: " + ", ".join(f"{name} {count}" for name, count in signal_vias.items()) + "\n")
    problems = []
    if unexpected:
        problems.append(f"cells without layout: {', '.join(unexpected)}")
    if orphans:
        problems.append(f"orphan cells: {', '.join(orphans)}")
    if macros != 24:
        problems.append(f"{macros} fakeram instances, not 24")
    if args.routed and min(signal_vias[name] for name in ("V1", "V2", "V3", "V4")) == 0:
        problems.append("no signal vias on one of V1 to V4")
    for problem in problems:
        print(f"gds: FAIL {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
