#!/usr/bin/env python3
# Banned-cell check

import argparse
import collections
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign", "always",
            "initial", "parameter", "localparam", "supply0", "supply1", "tri", "integer", "genvar",
            "generate", "endgenerate", "function", "endfunction", "task", "endtask", "specify", "endspecify",
            "defparam"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*(?:\[[^\]]*\]\s*)?\(", re.S)
SHOWN = 5


def fail(text):
    print(f"check_banned: FAIL {text}", flush=True)
    sys.exit(1)


def read_text(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_banned(path):
    banned = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) < 2:
            fail(f"{path}:{number}: expected 'cell kind [reason]', got '{line.strip()}'")
        banned[fields[0]] = fields[1]
    if not banned:
        fail(f"{path}: no cell in the banned list")
    return banned


def netlist_instances(path, top):
    """Leaf instances of the top module as (cell, hierarchical name), submodules expanded."""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    modules = {}
    for match in re.finditer(rf"\bmodule\s+({IDENTIFIER})(.*?)\bendmodule\b", text, flags=re.S):
        instances = []
        for statement in match.group(2).split(";"):
            found = INSTANCE.match(statement)
            if found and found.group(1) not in KEYWORDS:
                instances.append((found.group(1), found.group(2)))
        modules[match.group(1)] = instances
    if not modules:
        fail(f"{path}: no module in the netlist")

    if top is None:
        used = {cell for instances in modules.values() for cell, _ in instances}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            fail(f"{path}: {len(roots)} candidate top modules ({' '.join(roots[:5])}), give --top")
        top = roots[0]
    elif top not in modules:
        fail(f"{path}: no module {top}")

    leaves = []

    def expand(name, prefix, depth):
        if depth > 64:
            fail(f"{path}: module hierarchy deeper than 64 levels at {name}")
        for cell, instance in modules[name]:
            if cell in modules:
                expand(cell, f"{prefix}{instance}/", depth + 1)
            else:
                leaves.append((cell, prefix + instance))

    expand(top, "", 0)
    return top, leaves


def main():
    parser = argparse.ArgumentParser(description="Count the instances of banned cells in a Verilog netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--banned", default="build/kit/banned_cells.txt", help="list from eco/derive_kit.py")
    parser.add_argument("--top", help="top module (default the one module no other instantiates)")
    args = parser.parse_args()

    banned = read_banned(args.banned)
    print(f"check_banned: {len(banned)} banned cells in {args.banned}", flush=True)
    top, leaves = netlist_instances(args.netlist, args.top)
    if not leaves:
        fail(f"{args.netlist}: module {top} holds no cell")

    # banned instances by kind and cell
    found = collections.defaultdict(lambda: collections.defaultdict(list))
    for cell, instance in leaves:
        if cell in banned:
            found[banned[cell]][cell].append(instance)
    total = sum(len(names) for cells in found.values() for names in cells.values())
    print(f"check_banned: {args.netlist}: {len(leaves)} cells in {top}, {total} of them banned", flush=True)
    for kind in sorted(found, key=lambda kind: -sum(len(names) for names in found[kind].values())):
        cells = found[kind]
        print(f"  {kind:16s} {sum(len(names) for names in cells.values()):7d}")
        for cell in sorted(cells, key=lambda cell: (-len(cells[cell]), cell)):
            names = cells[cell]
            more = f" and {len(names) - SHOWN} more" if len(names) > SHOWN else ""
            print(f"    {cell:28s} {len(names):6d}  {' '.join(names[:SHOWN])}{more}")

    if total:
        fail(f"{total} banned cell instances in {args.netlist}")
    print("check_banned: PASS no banned cell", flush=True)


if __name__ == "__main__":
    main()
