#!/usr/bin/env python3
# Kit update derivation

import argparse
import gzip
import os
import re
import sys

CAP_SCALE = 1.12
SCALED_LAYERS = range(1, 8)
VT_TAGS = ("L", "R", "SL")
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
LIST_NAMES = [f"{corner}_NLDM_{kind}_T" for corner in ("WC", "BC", "TC") for kind in ("LIB_FILES", "DFF_LIB_FILE")]

SEQUENTIAL_FAMILIES = {"DFF": "flop", "DFH": "flop", "SDF": "flop", "DHL": "latch", "DLL": "latch",
                       "ICG": "clock gate"}
DRIVER_FAMILIES = {"INV": "inverter", "BUF": "buffer", "CKINVDC": "clock inverter", "HB": "hold buffer"}
CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL|SRAM)$")
SIZE = r"x(\d*)(?:p(\d+))?[A-Za-z]*"
DRIVER = re.compile(rf"^(CKINVDC|INV|BUF|HB)\d*{SIZE}$")
AND_OR = re.compile(rf"^(AOI|AO|OAI|OA)(\d+){SIZE}$")
STACK = re.compile(rf"^((?:[AO]\d){{2,}})I?{SIZE}$")


def fail(text):
    print(f"derive_kit: FAIL {text}", flush=True)
    sys.exit(1)


def read_text(path):
    try:
        with open(path, "rb") as handle:
            data = handle.read()
    except OSError as error:
        fail(f"cannot read kit file {path}: {error.strerror}")
    # Read by content, not by name, since the kit mixes plain and gzipped Liberty.
    if data[:2] == b"\x1f\x8b":
        try:
            data = gzip.decompress(data)
        except (OSError, EOFError) as error:
            fail(f"{path}: broken gzip data ({error})")
    return data.decode("utf-8", errors="replace")


def scaled(value):
    return float(value) * CAP_SCALE


# layer RC for placement and routing estimates
def derive_set_rc(path):
    lines = read_text(path).splitlines(keepends=True)
    out = []
    found = {}
    for number, line in enumerate(lines, 1):
        layer = re.search(r"-layer\s+(\S+)", line)
        if not layer or not re.fullmatch(r"M\d+", layer.group(1)) or line.lstrip().startswith("#"):
            out.append(line)
            continue
        name = layer.group(1)
        words = line.split()
        options = dict(zip(words[1::2], words[2::2]))
        if (words[0] != "set_layer_rc" or len(words) != 7 or set(options) != {"-layer", "-resistance", "-capacitance"}
                or not re.fullmatch(NUMBER, options["-resistance"])
                or not re.fullmatch(NUMBER, options["-capacitance"])):
            fail(f"{path}:{number}: cannot parse the {name} line: {line.strip()}")
        if name in found:
            fail(f"{path}:{number}: second line for {name} (first on line {found[name]})")
        found[name] = number
        if int(name[1:]) in SCALED_LAYERS:
            value = f"{scaled(options['-capacitance']):.8E}"
            line = re.sub(rf"(-capacitance\s+){re.escape(options['-capacitance'])}(?=\s|$)",
                          lambda match: match.group(1) + value, line)
        out.append(line)
    missing = [f"M{layer}" for layer in SCALED_LAYERS if f"M{layer}" not in found]
    if missing:
        fail(f"{path}: no set_layer_rc line for {' '.join(missing)}")
    return out, sorted(found, key=lambda name: int(name[1:]))


# OpenRCX extraction rules
# Each DIST row is "spacing coupling fringe resistance" per unit length, the
# fringe column holding the diagonal coupling in DIAGUNDER tables. Coupling and
# fringe are scaled in every table of Metal 1 to 7 (M1 to M7), whatever the
# neighbour layer. RESOVER tables are left alone, since their rows hold two
# spacings and a resistance. Metal 8 to 10 (M8, M9, Pad) keep the kit's
# values, also where they face M7.
RULES_HEADER = [re.compile(pattern) for pattern in (
    r"Extraction Rules for OpenRCX", r"DIAGMODEL (ON|OFF)", r"LayerCount \d+", rf"DensityRate \d+(\s+{NUMBER})+",
    r"DensityModel \d+")]
SECTION = re.compile(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)")
WIDTH_TABLE = re.compile(rf"WIDTH Table (\d+) entries:((\s+{NUMBER})*)")
TABLE = re.compile(r"Metal (\d+) (?:(RESOVER|OVER|UNDER|DIAGUNDER) (\d+)|OVER (\d+) UNDER (\d+))")
DIST = re.compile(rf"DIST count (\d+) width ({NUMBER})")
ROW = re.compile(rf"({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})")


def derive_rules(path):
    lines = read_text(path).splitlines(keepends=True)
    out = []
    scaled_rows = {}
    tables = {}
    state = "header"
    header_seen = 0
    layer_count = None
    section = None
    table = None
    widths = 0
    dists_left = 0
    rows_left = 0
    ended = False

    def bad(number, why):
        fail(f"{path}:{number}: {why}: '{lines[number - 1].strip()}'")

    for number, line in enumerate(lines, 1):
        text = line.strip()
        if ended and text:
            bad(number, "text after END DensityModel")
        if not text:
            if state == "rows":
                bad(number, "blank line inside a DIST table")
            out.append(line)
            continue

        if state == "header":
            pattern = RULES_HEADER[header_seen] if header_seen < len(RULES_HEADER) else None
            if pattern and pattern.fullmatch(text):
                if text.startswith("LayerCount"):
                    layer_count = int(text.split()[1])
                header_seen += 1
                out.append(line)
                if header_seen == len(RULES_HEADER):
                    state = "body"
                continue
            bad(number, "unexpected rules header line")

        if state == "rows":
            match = ROW.fullmatch(" ".join(text.split()))
            if not match:
                bad(number, f"expected {rows_left} more rows of four numbers")
            layer, kind = table
            if layer in SCALED_LAYERS and kind != "RESOVER":
                values = list(match.groups())
                values[1] = f"{scaled(values[1]):.9g}" if float(values[1]) else values[1]
                values[2] = f"{scaled(values[2]):.9g}" if float(values[2]) else values[2]
                if values != list(match.groups()):
                    line = " ".join(values) + "\n"
                    scaled_rows[layer] = scaled_rows.get(layer, 0) + 1
            out.append(line)
            rows_left -= 1
            if rows_left == 0:
                state = "end"
            continue

        if state == "end":
            if text != "END DIST":
                bad(number, "DIST table longer than its count")
            out.append(line)
            dists_left -= 1
            state = "dist" if dists_left else "body"
            continue

        # body: section heads, width tables, table heads, DIST heads
        out.append(line)
        if state == "dist":
            match = DIST.fullmatch(text)
            if not match:
                bad(number, "expected a DIST head after the table head")
            rows_left = int(match.group(1))
            state = "rows" if rows_left else "end"
            continue
        if state == "width":
            match = WIDTH_TABLE.fullmatch(text)
            if not match or int(match.group(1)) != len(match.group(2).split()):
                bad(number, "expected a WIDTH table after the section head")
            widths = int(match.group(1))
            state = "body"
            continue
        if text.startswith("END DensityModel"):
            ended = True
            continue
        match = SECTION.fullmatch(text)
        if match:
            section = (int(match.group(1)), match.group(2))
            state = "width"
            continue
        match = TABLE.fullmatch(text)
        if match:
            layer = int(match.group(1))
            kind = match.group(2) or "OVERUNDER"
            if section is None or section != (layer, kind):
                bad(number, f"table outside its section (section {section})")
            if layer_count is None or layer > layer_count:
                bad(number, f"metal beyond LayerCount {layer_count}")
            table = (layer, kind)
            tables[layer] = tables.get(layer, 0) + 1
            # A section with an empty WIDTH table has table heads without DIST tables.
            dists_left = widths
            state = "dist" if widths else "body"
            continue
        bad(number, "unknown rules line")

    if not ended or state != "body":
        fail(f"{path}: ends without END DensityModel, inside a table or a section")
    empty = [f"M{layer}" for layer in SCALED_LAYERS if not scaled_rows.get(layer)]
    if empty:
        fail(f"{path}: no capacitance rows found for {' '.join(empty)}")
    return out, scaled_rows, tables


# Liberty files of the flow's NLDM lists
def liberty_files(kit):
    config = os.path.join(kit, "config.mk")
    text = re.sub(r"\\\n", " ", read_text(config))
    templates = {}
    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
        if match and match.group(1) in LIST_NAMES:
            templates[match.group(1)] = match.group(2).split()
    missing = [name for name in LIST_NAMES if not templates.get(name)]
    if missing:
        fail(f"{config}: no list {' '.join(missing)}")
    files = []
    for name in LIST_NAMES:
        for template in templates[name]:
            if not template.startswith("$(LIB_DIR)/") or "PLACEHOLDER" not in template:
                fail(f"{config}: {name} holds '{template}', not a $(LIB_DIR) path with PLACEHOLDER")
            for vt in VT_TAGS:
                path = os.path.join(kit, "lib", "NLDM", template[len("$(LIB_DIR)/"):].replace("PLACEHOLDER", vt))
                if path not in files:
                    files.append(path)
    return files


# Each mark is searched on its own, since one pattern with alternatives is
# several times slower on the 400 MB of Liberty text.
LIBERTY_MARKS = (
    (re.compile(r"cell\s*\(\s*\"?(\w+)\"?\s*\)"), "cell"),
    (re.compile(r"ff(?:_bank)?\s*\("), "flop"),
    (re.compile(r"latch(?:_bank)?\s*\("), "latch"),
    (re.compile(r"clock_gating_integrated_cell"), "clock gate"),
)


def liberty_cells(path):
    text = read_text(path)
    marks = []
    for pattern, kind in LIBERTY_MARKS:
        for match in pattern.finditer(text):
            if match.start() == 0 or not (text[match.start() - 1].isalnum() or text[match.start() - 1] == "_"):
                marks.append((match.start(), kind, match.group(1) if kind == "cell" else None))
    cells = {}
    name = None
    for _, kind, cell in sorted(marks):
        if kind == "cell":
            name = cell
            cells[name] = ""
        elif name is not None and cells[name] != "clock gate":
            # A clock gate also holds a latch group, and the gate wins.
            cells[name] = kind
    if not cells:
        fail(f"{path}: no cell in the Liberty file")
    return cells


def strength(whole, fraction):
    return float(f"{whole or 0}.{fraction or 0}")


# banned-cell rules, by name
def classify(name, storage, group):
    match = CELL_NAME.match(name)
    if not match:
        fail(f"cell {name} does not end in _ASAP7_75t_ and a Vt tag")
    base, vt = match.groups()

    family = next((SEQUENTIAL_FAMILIES[prefix] for prefix in SEQUENTIAL_FAMILIES if base.startswith(prefix)), "")
    if family != storage:
        fail(f"cell {name}: the name gives '{family or 'combinational'}', "
             f"the Liberty function '{storage or 'combinational'}'")
    if family:
        return ("slvt_sequential", f"SLVT {family}") if vt == "SL" else None

    driver = DRIVER.match(base)
    if driver:
        size = strength(driver.group(2), driver.group(3))
        if size <= 1.0:
            return "weak_driver", f"{DRIVER_FAMILIES[driver.group(1)]} of strength {size:g}"
        return None
    if group == "INVBUF":
        fail(f"cell {name} in an INVBUF library is not a recognised inverter or buffer")

    and_or = AND_OR.match(base)
    if and_or:
        inputs = [int(digit) for digit in and_or.group(2)]
        if max(inputs) >= 3 and len(inputs) >= 3:
            return "and_or_3", f"{and_or.group(1)}{and_or.group(2)}, three groups and a three-input group"
        if max(inputs) >= 3:
            return "and_or_3", f"{and_or.group(1)}{and_or.group(2)}, three-input group"
        if len(inputs) >= 3:
            return "and_or_3", f"{and_or.group(1)}{and_or.group(2)}, three groups"
        return None
    stack = STACK.match(base)
    if stack:
        depth = len(stack.group(1)) // 2
        if depth >= 3:
            return "series_stack", f"{stack.group(1)}I, {depth}-deep series stack"
        return None
    if group in ("AO", "OA"):
        fail(f"cell {name} in an {group} library is not a recognised AND-OR or OR-AND cell")
    return None


def derive_banned(kit):
    files = liberty_files(kit)
    banned = {}
    cells = set()
    for path in files:
        group = re.match(r"asap7sc7p5t_([A-Z0-9]+)_", os.path.basename(path))
        group = group.group(1) if group else ""
        vt = re.search(r"_(L|R|SL)VT_", os.path.basename(path))
        for name, storage in liberty_cells(path).items():
            if vt and not name.endswith(f"_ASAP7_75t_{vt.group(1)}"):
                fail(f"{path}: cell {name} is not of the file's Vt {vt.group(1)}VT")
            cells.add(name)
            verdict = classify(name, storage, group)
            if verdict:
                banned[name] = verdict
    return files, cells, banned


# own output, read back against the kit
# Only the numbers at the given places in a line (counted from the end, so that
# a layer name like M2 does not shift them) may differ, each by the scale.
def verify(kit_lines, out_lines, what, places):
    if len(kit_lines) != len(out_lines):
        fail(f"derived {what} has {len(out_lines)} lines, the kit's {len(kit_lines)}")
    changed = 0
    for old, new in zip(kit_lines, out_lines):
        if old == new:
            continue
        old_numbers = re.findall(NUMBER, old)
        new_numbers = re.findall(NUMBER, new)
        if len(old_numbers) != len(new_numbers) or re.sub(NUMBER, "", old).split() != re.sub(NUMBER, "", new).split():
            fail(f"derived {what} line '{new.strip()}' does not match '{old.strip()}'")
        for place, (before, after) in enumerate(zip(old_numbers, new_numbers), -len(old_numbers)):
            before, after = float(before), float(after)
            if before == after:
                continue
            if place not in places or abs(after - before * CAP_SCALE) > 1e-8 * abs(before):
                fail(f"derived {what} line '{new.strip()}' is not the kit's '{old.strip()}' with the capacitance "
                     f"scaled by {CAP_SCALE}")
        changed += 1
    return changed


def write(path, lines):
    with open(path + ".new", "w") as handle:
        handle.writelines(lines)
    os.replace(path + ".new", path)


def main():
    parser = argparse.ArgumentParser(description="Derive the updated kit files and the banned-cell list.")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"),
                        help="installed kit (default $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--out", default="build/kit", help="output folder (default build/kit)")
    args = parser.parse_args()
    if not os.path.isdir(args.kit):
        fail(f"no kit folder {args.kit}")

    # derive everything before writing anything
    set_rc_path = os.path.join(args.kit, "setRC.tcl")
    rules_path = os.path.join(args.kit, "rcx_patterns.rules")
    print(f"derive_kit: layer RC from {set_rc_path}", flush=True)
    set_rc, metal_layers = derive_set_rc(set_rc_path)
    print(f"derive_kit: extraction rules from {rules_path}", flush=True)
    rules, scaled_rows, tables = derive_rules(rules_path)
    print(f"derive_kit: Liberty lists from {os.path.join(args.kit, 'config.mk')}", flush=True)
    files, cells, banned = derive_banned(args.kit)
    print(f"derive_kit: {len(files)} Liberty files, {len(cells)} cells, {len(banned)} banned", flush=True)

    set_rc_changed = verify(read_text(set_rc_path).splitlines(keepends=True), set_rc, "setRC.tcl", {-1})
    rules_changed = verify(read_text(rules_path).splitlines(keepends=True), rules, "rcx_patterns.rules", {-3, -2})

    # banned list, by kind and name
    kinds = ("slvt_sequential", "weak_driver", "and_or_3", "series_stack")
    listing = ["# cell kind reason\n"]
    for kind in kinds:
        for name in sorted(name for name in banned if banned[name][0] == kind):
            listing.append(f"{name} {kind} {banned[name][1]}\n")

    # summary
    summary = [f"kit {os.path.abspath(args.kit)}\n",
               f"M1 to M7 wire capacitance scaled by {CAP_SCALE}, resistance and M8, M9 unchanged\n\n",
               f"setRC.tcl: {set_rc_changed} set_layer_rc lines scaled ({' '.join(metal_layers[:7])}), "
               f"set_wire_rc and via lines unchanged\n",
               "rcx_patterns.rules: DIST rows with coupling and fringe scaled, by layer\n"]
    for layer in sorted(tables):
        summary.append(f"  M{layer:<2d} {tables[layer]:4d} tables  {scaled_rows.get(layer, 0):5d} rows scaled\n"
                       if layer <= 9 else f"  Pad {tables[layer]:4d} tables      0 rows scaled\n")
    summary.append(f"  {rules_changed} lines differ from the kit's\n\n")
    summary.append(f"Liberty: {len(files)} files ({' '.join(f'{tag}VT' for tag in VT_TAGS)}, "
                   f"WC, BC and TC NLDM lists), {len(cells)} cells\n")
    summary.append(f"{'kind':16s} {'LVT':>5s} {'RVT':>5s} {'SLVT':>5s} {'total':>6s}\n")
    for kind in kinds:
        counts = [sum(1 for name, (found, _) in banned.items() if found == kind and name.endswith(f"_{tag}"))
                  for tag in VT_TAGS]
        summary.append(f"{kind:16s} {counts[0]:5d} {counts[1]:5d} {counts[2]:5d} {sum(counts):6d}\n")
    summary.append(f"{'banned':16s} {'':17s} {len(banned):6d}\n")

    os.makedirs(args.out, exist_ok=True)
    write(os.path.join(args.out, "setRC.tcl"), set_rc)
    write(os.path.join(args.out, "rcx_patterns.rules"), rules)
    write(os.path.join(args.out, "banned_cells.txt"), listing)
    write(os.path.join(args.out, "summary.txt"), summary)
    sys.stdout.write("".join(summary))
    print(f"derive_kit: PASS, files in {args.out}", flush=True)


if __name__ == "__main__":
    main()
