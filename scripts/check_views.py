# DMS hand-off views read back

import argparse
import csv
import fnmatch
import json
import os
import re
import subprocess
import sys
import time

DIE_UM = (340.2, 170.1)
TOLERANCE_UM = 0.0015
SUPPLIES = ("VDD", "VSS")
SUPPLY_LAYERS = ("M8", "M9")
CLOCKS = ("clk_pix", "clk_cfg")
SESSION_SECONDS = 900
OPTIMISM_PS = 0.5
PESSIMISM_PS = 10.0
PESSIMISM_TABLE = "scripts/check_views_pessimism.tsv"
BETTER_WHEN_LARGER = ("early",)
VIEW_FIGURES = {"late": ("setup", "hold", "late"), "early": ("setup", "hold", "early")}
GROUPS = [
    ("pixel inputs", ["s_axis_tdata*", "s_axis_tvalid", "s_axis_tuser", "s_axis_tlast", "m_axis_tready"]),
    ("pixel outputs", ["m_axis_tdata*", "m_axis_tvalid", "m_axis_tuser", "m_axis_tlast", "s_axis_tready"]),
    ("register inputs", ["cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*"]),
    ("register outputs", ["cfg_ack", "cfg_rdata*"]),
    ("scan inputs", ["scan_in*"]),
    ("scan outputs", ["scan_out*"]),
    ("resets", ["rst_*"]),
]


class Report:
    def __init__(self, path):
        self.failures = 0
        self.lines = []
        self.path = path

    def say(self, text=""):
        print(text, flush=True)
        self.lines.append(text)

    def check(self, passed, what, detail=""):
        self.say(f"{'ok  ' if passed else 'FAIL'} {what}{': ' + detail if detail else ''}")
        if not passed:
            self.failures += 1
        return passed

    def write(self):
        with open(self.path, "w") as out:
            out.write("\n".join(self.lines) + "\n")


def run(report, what, command, env, log):
    started = time.time()
    print(f"views: {what} started", flush=True)
    try:
        result = subprocess.run(command, env={**os.environ, **env}, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        report.check(False, what, f"no end after {SESSION_SECONDS} s")
        return None
    with open(log, "w") as out:
        out.write(result.stdout)
    print(f"views: {what} took {time.time() - started:.1f} s", flush=True)
    if result.returncode != 0:
        report.check(False, what, f"exit status {result.returncode}, see {log}")
        return None
    return result.stdout


def warnings(text, allowed=()):
    found = [line.strip() for line in (text or "").splitlines() if re.search(r"warning|error", line, re.I)]
    return [line for line in found if not any(code in line for code in allowed)]


def rows(path, report, what, partial=False):
    if not os.path.isfile(path):
        report.check(False, what, f"{path} was not written")
        return None
    with open(path) as source:
        lines = [line.rstrip("\n").split("\t") for line in source if line.strip()]
    complete = bool(lines) and lines[-1] == ["done"]
    if not complete:
        report.check(False, what, f"{path} ends early")
        if not partial:
            return None
    return lines


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns)


def group_of(name):
    for group, patterns in GROUPS:
        if matches(name, patterns):
            return group
    return None


def same(first, second):
    return all(abs(a - b) <= TOLERANCE_UM for a, b in zip(first, second))


# make damaged copies for the fault cases

def drop_lef_pin(text, pin):
    pattern = re.compile(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(pin), re.escape(pin)), re.S | re.M)
    damaged, count = pattern.subn("", text)
    if count != 1:
        raise SystemExit(f"views: fault case names LEF pin {pin}, found {count} times")
    return damaged


def drop_liberty_pin(text, pin):
    pattern = re.compile(r'^    pin\("%s"\) \{\n.*?^    \}\n' % re.escape(pin), re.S | re.M)
    damaged, count = pattern.subn("", text)
    if count != 1:
        raise SystemExit(f"views: fault case names Liberty pin {pin}, found {count} times")
    return damaged


def shift_liberty_arc(text, fault):
    pin = re.search(r'^    pin\("%s"\) \{\n.*?^    \}\n' % re.escape(fault["pin"]), text, re.S | re.M)
    if not pin:
        raise SystemExit(f"views: fault case names Liberty pin {fault['pin']}, which is not there")
    groups = [group for group in re.finditer(r"^      timing\(\) \{\n.*?^      \}\n", pin.group(0), re.S | re.M)
              if f"timing_type : {fault['timing_type']};" in group.group(0)]
    if len(groups) != 1:
        raise SystemExit(f"views: fault case names {fault['timing_type']} of {fault['pin']}, found {len(groups)} times")
    group = groups[0].group(0)
    table = re.search(r'(%s\([^)]*\) \{.*?values\(")([^"]*)("\);)' % fault["table"], group, re.S)
    if not table:
        raise SystemExit(f"views: fault case names table {fault['table']}, which {fault['pin']} lacks")
    values = ",".join(f"{float(value) + fault['shift']:.5f}" for value in table.group(2).split(","))
    moved = group[:table.start(2)] + values + group[table.end(2):]
    start = pin.start() + groups[0].start()
    return text[:start] + moved + text[start + len(group):]


def apply_fault(fault, views, work):
    inputs = {"lef": os.path.join(views, "dms.lef")}
    target = fault["view"]
    if target == "arc":
        suffix = "_early" if fault.get("early") else ""
        key = f"lib_{fault['corner']}{suffix}"
        path = os.path.join(views, f"dms_{fault['corner']}{suffix}.lib")
        with open(path) as source:
            text = source.read()
        damaged = os.path.join(work, os.path.basename(path))
        with open(damaged, "w") as out:
            out.write(shift_liberty_arc(text, fault))
        print(f"views: fault {fault['name']}: {damaged} has {fault['pin']} {fault['timing_type']} {fault['table']} "
              f"moved by {fault['shift']:+g} ps", flush=True)
        return key, damaged
    if target == "raw":
        key = f"lib_{fault['corner']}"
        damaged = os.path.join(views, "work", f"dms_{fault['corner']}.raw.lib")
        print(f"views: fault {fault['name']}: {damaged} stands for dms_{fault['corner']}.lib", flush=True)
        return key, damaged
    if target == "liberty":
        key = f"lib_{fault['corner']}"
        inputs[key] = os.path.join(views, f"dms_{fault['corner']}.lib")
        edit = drop_liberty_pin
    elif target == "lef":
        key = "lef"
        edit = drop_lef_pin
    else:
        raise SystemExit(f"views: fault view {target} is not known")
    with open(inputs[key]) as source:
        text = source.read()
    damaged = os.path.join(work, os.path.basename(inputs[key]))
    with open(damaged, "w") as out:
        out.write(edit(text, fault["drop_pin"]))
    print(f"views: fault {fault['name']}: {damaged} lacks pin {fault['drop_pin']}", flush=True)
    return key, damaged


def write_wrapper(path, ports):
    buses = {}
    singles = []
    for name, direction in ports:
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if bit:
            low, high, _ = buses.get(bit.group(1), (int(bit.group(2)), int(bit.group(2)), direction))
            buses[bit.group(1)] = (min(low, int(bit.group(2))), max(high, int(bit.group(2))), direction)
        else:
            singles.append((name, direction))
    names = [name for name, _ in singles] + list(buses)
    lines = [f"module dms_top ({', '.join(names)});"]
    lines += [f"  {direction} {name};" for name, direction in singles]
    lines += [f"  {direction} [{high}:{low}] {name};" for name, (low, high, direction) in buses.items()]
    lines.append(f"  dms u_dms ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def read_database(report, args, work):
    facts = {"die": None, "bterms": {}, "boxes": {}, "straps": {}}
    env = {"FLOW_DIR": args.flow, "VIEWS_CORNER_PROCESS": args.corners.replace(":", " ")}
    for index, mode in enumerate(args.modes.split()):
        sdc = os.path.join(args.views, f"dms.{mode}.sdc")
        session = {**env, "VIEWS_SDC": sdc}
        if index == 0:
            session["VIEWS_OUT"] = os.path.join(work, "database.tsv")
        output = run(report, f"database and {mode} constraints", ["openroad", "-exit", "-no_init", "-threads",
                     str(args.threads), "flow/scripts/views_read_db.tcl"], session, os.path.join(work, f"database_{mode}.log"))
        if output is None:
            continue
        lines = output.splitlines()
        start = [i for i, line in enumerate(lines) if line.startswith(f"views: reading {sdc}")]
        end = [i for i, line in enumerate(lines) if line.startswith(f"views: {sdc} read")]
        if not report.check(bool(start and end), f"SDC {mode}: read back on the database", "" if start and end
                            else "the session did not reach the end of the file"):
            continue
        complaints = [line for line in lines[start[0] + 1:end[0]] if re.search(r"WARNING|ERROR|error", line)]
        clocks = re.search(r"(\d+) clocks", lines[end[0]]).group(1)
        report.check(not complaints and clocks == "2", f"SDC {mode}: every name resolves, {clocks} clocks",
                     "; ".join(complaints[:3]) + (f" and {len(complaints) - 3} more" if len(complaints) > 3 else ""))
    lines = rows(os.path.join(work, "database.tsv"), report, "database")
    if lines is None:
        return None
    for line in lines:
        if line[0] == "die":
            facts["die"] = (float(line[1]), float(line[2]))
        elif line[0] == "bterm":
            facts["bterms"][line[1]] = {"io": line[2], "sig": line[3], "sinks": int(line[4]), "driver": line[5]}
        elif line[0] in ("box", "strap"):
            key = "boxes" if line[0] == "box" else "straps"
            facts[key].setdefault(line[1], []).append((line[2], tuple(map(float, line[3:7]))))
    return facts


def check_lef(report, args, work, facts, lef, wrapper):
    output = os.path.join(work, "lef.tsv")
    session = {"VIEWS_LEF": lef, "VIEWS_TOP": wrapper, "VIEWS_OUT": output}
    text = run(report, "LEF placed in a top", ["openroad", "-exit", "-no_init", "-threads", "1",
               "flow/scripts/views_read_lef.tcl"], session, os.path.join(work, "lef.log"))
    # The top has no Liberty for dms, which OpenROAD notes with ORD-2011.
    complaints = warnings(text, ("ORD-2011",))
    report.check(text is not None and not complaints, "LEF: the tech LEF, the abstract and the wrapper read without warnings",
                 "; ".join(complaints[:3]))
    lines = rows(output, report, "LEF read back", partial=True)
    macro = next((line for line in lines or [] if line[0] == "macro"), None)
    if macro is None:
        return
    size = (float(macro[3]), float(macro[4]))
    report.check(macro[2] == "BLOCK", "LEF: dms is a block", f"class {macro[2]}")
    report.check(same(size, facts["die"]) and same(size, DIE_UM), "LEF: size equals the die",
                 f"{size[0]:.3f} x {size[1]:.3f} um, database {facts['die'][0]:.3f} x {facts['die'][1]:.3f}, "
                 f"expected {DIE_UM[0]} x {DIE_UM[1]}")
    mterms = {line[1]: line for line in lines if line[0] == "mterm"}
    shapes = {}
    for line in lines:
        if line[0] == "shape":
            shapes.setdefault(line[1], []).append((line[2], tuple(map(float, line[3:7]))))
    missing = sorted(set(facts["bterms"]) - set(mterms))
    extra = sorted(set(mterms) - set(facts["bterms"]))
    report.check(not missing and not extra, f"LEF: {len(mterms)} pins, the database has {len(facts['bterms'])}",
                 ", ".join([f"pin {name} of the database is missing" for name in missing[:5]]
                           + [f"pin {name} is not in the database" for name in extra[:5]]))
    wrong = [name for name in mterms if name in facts["bterms"]
             and (mterms[name][2], mterms[name][3]) != (facts["bterms"][name]["io"], facts["bterms"][name]["sig"])]
    report.check(not wrong, "LEF: every pin has the database's direction and use", ", ".join(wrong[:5]))
    moved = []
    for name in mterms:
        if name in SUPPLIES or name not in facts["boxes"]:
            continue
        found = shapes.get(name, [])
        if len(found) != len(facts["boxes"][name]) or not all(
                any(layer == other and same(box, place) for other, place in found)
                for layer, box in facts["boxes"][name]):
            moved.append(name)
    report.check(not moved, "LEF: every signal pin has the database's shape and place", ", ".join(moved[:5]))
    for name in SUPPLIES:
        found = shapes.get(name, [])
        wanted = facts["boxes"].get(name, []) + facts["straps"].get(name, [])
        covered = all(any(layer == other and same(box, place) for other, place in found) for layer, box in wanted)
        counts = {layer: [other for other, _ in found].count(layer) for layer in SUPPLY_LAYERS}
        report.check(covered and len(found) == len(wanted) and all(counts.values()),
                     f"LEF: {name} pins are the database's M9 pins and M8 straps",
                     f"{counts['M8']} on M8, {counts['M9']} on M9, the database has {len(wanted)}")
    if lines[-1] != ["done"]:
        return
    inst = next(line for line in lines if line[0] == "inst")
    die = tuple(map(float, next(line for line in lines if line[0] == "die")[1:5]))
    box = tuple(map(float, inst[4:8]))
    inside = box[0] >= die[0] and box[1] >= die[1] and box[2] <= die[2] and box[3] <= die[3]
    report.check(inside and same((box[2] - box[0], box[3] - box[1]), size),
                 "LEF: u_dms is placed inside the top's die",
                 f"at ({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f}) in a die of {die[2]:.1f} x {die[3]:.1f} um")
    loose = [line[1] for line in lines if line[0] == "iterm" and line[2] == "-" and line[1] not in SUPPLIES]
    report.check(not loose, "LEF: every signal pin of u_dms links to the wrapper's net", ", ".join(loose[:5]))


def check_pin_table(report, args, facts):
    path = os.path.join(args.views, "dms_pins.csv")
    if not report.check(os.path.isfile(path), "pin table: present", path):
        return
    with open(path) as source:
        table = list(csv.DictReader(source))
    names = {row["pin"] for row in table}
    missing = sorted(set(facts["bterms"]) - names)
    shapes = sum(len(boxes) for boxes in facts["boxes"].values()) + sum(len(boxes) for boxes in facts["straps"].values())
    report.check(not missing and len(table) == shapes,
                 f"pin table: {len(table)} shapes of {len(names)} pins, the database has {shapes} of {len(facts['bterms'])}",
                 ", ".join(f"pin {name} of the database is missing" for name in missing[:5]))
    wrong = []
    for row in table:
        boxes = facts["boxes"].get(row["pin"], []) + facts["straps"].get(row["pin"], [])
        centre = (float(row["x_um"]), float(row["y_um"]))
        if not any(layer == row["layer"] and same(centre, ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
                   for layer, box in boxes):
            wrong.append(row["pin"])
    report.check(not wrong, "pin table: every shape is at its database place", ", ".join(sorted(set(wrong))[:5]))
    sides = {}
    for row in table:
        if row["edge"] != "area":
            sides.setdefault(row["edge"], []).append(row["pin"])
    report.say("     edges: " + ", ".join(f"{edge} {len(pins)}" for edge, pins in sorted(sides.items())))


def liberty_trees(path):
    with open(path) as source:
        text = source.read()
    trees = {}
    for clock in CLOCKS:
        body = re.search(r'pin\("%s"\) \{(.*?)\n    \}' % clock, text, re.S)
        if not body:
            continue
        for kind in ("min", "max"):
            found = re.search(kind + r'_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*'
                              r'cell_fall\(scalar\) \{\s*values\("([-0-9.]+)"\)', body.group(1))
            if found:
                trees[(clock, kind)] = (float(found.group(1)), float(found.group(2)))
    supplies = re.findall(r'pg_pin\("(\w+)"\)', text)
    return trees, supplies


def check_liberty(report, args, work, facts, corner, library, early, wrapper):
    ports_record = os.path.join(args.views, "work", f"dms_{corner}.ports.tsv")
    output = os.path.join(work, f"liberty_{corner}.tsv")
    session = {"VIEWS_LIBERTY": library, "VIEWS_LIBERTY_EARLY": early, "VIEWS_CORNER": corner, "VIEWS_TOP": wrapper,
               "VIEWS_PORTS": ports_record, "VIEWS_OUT": output}
    if not report.check(all(os.path.isfile(path) for path in (library, early, ports_record)),
                        f"Liberty {corner}: late and early models and the port record present", library):
        return None
    text = run(report, f"Liberty {corner} in a wrapper", ["sta", "-no_init", "-exit", "flow/scripts/views_read_lib.tcl"],
               session, os.path.join(work, f"liberty_{corner}.log"))
    complaints = warnings(text)
    report.check(text is not None and not complaints, f"Liberty {corner}: the model and the wrapper read without warnings",
                 "; ".join(complaints[:3]))
    lines = rows(output, report, f"Liberty {corner} read back")
    if lines is None:
        return None
    pins = {line[1]: line[2] for line in lines if line[0] == "pin"}
    signals = {name: fact for name, fact in facts["bterms"].items() if fact["sig"] != "POWER" and fact["sig"] != "GROUND"}
    missing = sorted(set(signals) - set(pins))
    extra = sorted(set(pins) - set(signals))
    report.check(not missing and not extra, f"Liberty {corner}: {len(pins)} signal pins, the database has {len(signals)}",
                 ", ".join([f"pin {name} of the database is missing" for name in missing[:5]]
                           + [f"pin {name} is not a signal port of the database" for name in extra[:5]]))
    wrong = [name for name in pins if name in signals and pins[name] != signals[name]["io"].lower()]
    report.check(not wrong, f"Liberty {corner}: every pin has the database's direction", ", ".join(wrong[:5]))
    trees, supplies = liberty_trees(library)
    report.check(sorted(supplies) == sorted(SUPPLIES), f"Liberty {corner}: supplies are pg_pins",
                 ", ".join(supplies) or "none")
    insertion = []
    for clock in CLOCKS:
        low, high = trees.get((clock, "min")), trees.get((clock, "max"))
        if report.check(low is not None and high is not None and max(low) <= max(high),
                        f"Liberty {corner}: {clock} has clock tree arcs"):
            insertion.append(f"{clock} {min(low):.1f} to {max(high):.1f} ps")

    # find the arcs that the database calls for
    arcs = {}
    for line in lines:
        if line[0] == "arc" and line[2] in CLOCKS:
            arcs.setdefault(line[1], {})[line[3]] = (line[2], float(line[4]), float(line[5]))
    case = {line[1] for line in lines if line[0] == "case"}
    bound = {line[1] for line in lines if line[0] == "bound"}
    false = {(line[1], line[2]) for line in lines if line[0] == "false"}
    lacking = []
    for name, fact in signals.items():
        if name in CLOCKS or name in case:
            continue
        needed = []
        if fact["io"] == "INPUT" and fact["sinks"]:
            needed = ["setup"] if name in bound else [side for side, limit in (("setup", "max"), ("hold", "min"))
                                                       if (name, limit) not in false and (name, "both") not in false]
        elif fact["io"] == "OUTPUT" and fact["driver"] != "-" and not fact["driver"].startswith("TIE"):
            needed = ["reg_clk_to_q"]
        lacking += [f"{name} {role}" for role in needed if role not in arcs.get(name, {})]
    report.check(not lacking, f"Liberty {corner}: every connected port has its arcs", ", ".join(lacking[:6]))
    unused = sorted(name for name, fact in signals.items() if name not in arcs and name not in CLOCKS and name not in case)
    if unused:
        report.say(f"     without arcs, unconnected or tied in the database: {compress(unused)}")
    report.say(f"     clock insertion in the model: {', '.join(insertion)}")

    # compare the slack with the budgets
    mean = {line[1]: float(line[2]) for line in lines if line[0] == "mean"}
    budgets = {}
    for line in lines:
        if line[0] == "budget":
            budgets.setdefault(line[1], {})[line[4]] = float(line[5])
    slack = {line[1]: (parse(line[2]), parse(line[3])) for line in lines if line[0] == "slack"}
    arrival = {}
    for line in lines:
        if line[0] == "output_arrival":
            arrival.setdefault(line[1], {})[line[2]] = float(line[3])
    block = {}
    with open(ports_record) as source:
        for line in source:
            field = line.rstrip("\n").split("\t")
            if not line.startswith(("#", "port\t")) and len(field) == 4:
                block[field[0]] = (parse(field[2]), parse(field[3]))
    report.say(f"     budgets count from the mean register arrival: "
               + ", ".join(f"{clock} {value:.1f} ps" for clock, value in mean.items()))
    missed = []
    per_port = [("port", "clock", "setup_arc", "hold_arc", "clock_to_output", "budget_max", "budget_min",
                 "slack_setup", "slack_hold", "block_slack_setup", "block_slack_hold")]
    summary = {}
    for name in sorted(signals):
        group = group_of(name)
        role = arcs.get(name, {})
        if group is None or not role:
            continue
        clock = next(iter(role.values()))[0]
        setup = max(role["setup"][1:]) if "setup" in role else None
        hold = max(role["hold"][1:]) if "hold" in role else None
        output = arrival.get(name, {}).get("max", max(role["reg_clk_to_q"][1:]) if "reg_clk_to_q" in role else None)
        limit = budgets.get(name, {})
        model = slack.get(name, (None, None))
        own = block.get(name, (None, None))
        per_port.append((name, clock, setup, hold, output, limit.get("max"), limit.get("min"), *model, *own))
        entry = summary.setdefault(group, {"ports": 0, "clock": set(), "setup": [], "hold": [], "output": [],
                                           "max": set(), "min": set(), "slack_setup": [], "slack_hold": [],
                                           "block_setup": [], "block_hold": []})
        entry["ports"] += 1
        entry["clock"].add(clock)
        for key, value in (("setup", setup), ("hold", hold), ("output", output)):
            if value is not None:
                entry[key].append(value)
        for key in ("max", "min"):
            if key in limit:
                entry[key].add(limit[key])
        if name in bound:
            continue
        for index, side in enumerate(("setup", "hold")):
            value = model[index]
            if value is None:
                continue
            entry[f"slack_{side}"].append(value)
            if own[index] is not None:
                entry[f"block_{side}"].append(own[index])
            if value < 0:
                missed.append(f"{name} {side} {value:.1f} ps")
    with open(os.path.join(work, f"ports_{corner}.tsv"), "w") as out:
        for row in per_port:
            out.write("\t".join("-" if value is None else (f"{value:.2f}" if isinstance(value, float) else str(value))
                                for value in row) + "\n")
    report.check(not missed, f"Liberty {corner}: every port meets its func budget with the model's arcs",
                 ", ".join(missed[:6]) + (f" and {len(missed) - 6} more" if len(missed) > 6 else ""))
    return summary


def read_figures(report, path, what):
    lines = rows(path, report, what)
    if lines is None:
        return None
    figures, through = {}, []
    for line in lines[:-1]:
        if line[0] == "figure":
            figures[tuple(line[1:6])] = float(line[6])
        elif line[0] == "through":
            through.append(" ".join(line[1:]))
    return figures, through


def read_pessimism(report):
    if not report.check(os.path.isfile(PESSIMISM_TABLE), "pessimism table: present", PESSIMISM_TABLE):
        return None
    table = []
    with open(PESSIMISM_TABLE) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if not line.strip() or line.startswith("#") or fields[0] == "port":
                continue
            if len(fields) != 4 or not fields[3].strip():
                report.check(False, "pessimism table: every row has port, corner, figure and reason",
                             f"line {number} of {PESSIMISM_TABLE}")
                return None
            table.append(fields)
    return table


def listed(table, corner, key):
    return next((row[3] for row in table if fnmatch.fnmatchcase(key[1], row[0].replace("[", "[[]"))
                 and fnmatch.fnmatchcase(corner, row[1]) and fnmatch.fnmatchcase(key[2], row[2])), None)


def fresh(path, sources):
    if not os.path.isfile(path) or not all(os.path.isfile(source) for source in sources):
        return False
    with open(path) as source:
        complete = source.read().rstrip().endswith("done")
    return complete and all(os.path.getmtime(path) > os.path.getmtime(source) for source in sources)


def describe(key, value, sign="+"):
    return f"{key[1]} {key[2]} {key[3]} ({key[4]} {key[5]}, {key[0]} model) {value:{sign}.2f} ps"


def compare_corner(report, args, work, corner, late, early, table):
    """Time every port of the block and of the model alike, and compare them."""
    process = dict(entry.split(":") for entry in args.corners.split())[corner]
    block_out = os.path.join(work, f"block_{corner}.tsv")
    sources = [os.path.join(args.flow, "6_final.odb"), os.path.join(args.flow, f"6_final.{corner}.spef"), args.sdc,
               "flow/scripts/views_block_ports.tcl", "flow/scripts/views_ports.tcl"]
    shared = os.path.join(args.views, "check", f"block_{corner}.tsv")
    if args.fault and fresh(shared, sources):
        block_out = shared
        report.say(f"     block timing {corner}: {shared} of the last read-back, newer than its inputs")
    else:
        run(report, f"block timing {corner}", ["openroad", "-exit", "-no_init", "-threads", str(args.threads),
            "flow/scripts/views_block_ports.tcl"], {"FLOW_DIR": args.flow, "VIEWS_CORNER": corner,
            "VIEWS_PROCESS": process, "VIEWS_SDC": args.sdc, "VIEWS_OUT": block_out},
            os.path.join(work, f"block_{corner}.log"))
    block = read_figures(report, block_out, f"block timing {corner}")
    if block is None:
        return None

    # time each model alone, the late one for the max paths and the early one for the min paths
    model, model_through = {}, []
    for view, library in (("late", late), ("early", early)):
        with open(library) as source:
            first = source.readline()
        made = "Generated by scripts/views_liberty.py" in first
        report.check(made, f"Liberty {corner}: the {view} model says that scripts/views_liberty.py made it",
                     "" if made else f"it begins with {first.strip()[:60]}")
        model_out = os.path.join(work, f"model_{corner}_{view}.tsv")
        session = {"VIEWS_LIBERTY": library, "VIEWS_BLOCK": block_out, "VIEWS_OUT": model_out}
        text = run(report, f"Liberty {corner} {view} timed as the block", ["sta", "-no_init", "-exit",
                   "flow/scripts/views_model_ports.tcl"], session, os.path.join(work, f"model_{corner}_{view}.log"))
        complaints = warnings(text)
        report.check(text is not None and not complaints,
                     f"Liberty {corner}: the {view} model and the driving cells read without warnings", "; ".join(complaints[:3]))
        figures = read_figures(report, model_out, f"Liberty {corner} {view} timed as the block")
        if figures is None:
            return None
        model.update({(view,) + key: value for key, value in figures[0].items() if key[1] in VIEW_FIGURES[view]})
        model_through += figures[1]
    block, block_through = block
    block = {(view,) + key: value for key, value in block.items()
             for view in VIEW_FIGURES if key[1] in VIEW_FIGURES[view]}
    report.check(not block_through and not model_through, f"Liberty {corner}: no path runs from an input to an output",
                 ", ".join((block_through + model_through)[:5]))
    missing = sorted(set(block) - set(model))
    extra = sorted(set(model) - set(block))
    report.check(not missing and not extra, f"Liberty {corner}: the models have the block's {len(block)} port figures",
                 ", ".join([f"{' '.join(key)} of the block is missing" for key in missing[:4]]
                           + [f"{' '.join(key)} is not in the block" for key in extra[:4]]))

    # optimism is the amount by which the model reads better than the block
    optimism = {}
    for key in sorted(set(block) & set(model)):
        difference = model[key] - block[key]
        optimism[key] = difference if key[2] in BETTER_WHEN_LARGER else -difference
    if not report.check(bool(optimism), f"Liberty {corner}: port figures compared", "" if optimism else "none in common"):
        return None
    worst = max(optimism, key=optimism.get)
    best = min(optimism, key=optimism.get)
    report.say(f"     against the block: worst optimistic {describe(worst, optimism[worst])}, "
               f"worst pessimistic {describe(best, -optimism[best], '')}")
    better = [key for key, value in optimism.items() if value > OPTIMISM_PS]
    report.check(not better, f"Liberty {corner}: no figure is optimistic by more than {OPTIMISM_PS} ps",
                 f"{len(better)} figures, " + ", ".join(describe(key, optimism[key]) for key in
                                                    sorted(better, key=optimism.get, reverse=True)[:6]) if better else "")
    worse = [key for key, value in optimism.items() if -value > PESSIMISM_PS]
    reasons = {key: listed(table or [], corner, key) for key in worse}
    for key in sorted(worse, key=optimism.get):
        reason = f"listed in {PESSIMISM_TABLE}: {reasons[key]}" if reasons[key] else "not listed"
        report.say(f"     pessimistic: {describe(key, -optimism[key], '')}, {reason}")
    unlisted = [key for key in worse if not reasons[key]]
    report.check(table is not None and not unlisted,
                 f"Liberty {corner}: no figure is pessimistic by more than {PESSIMISM_PS:g} ps without a reason",
                 f"{len(unlisted)} figures, " + ", ".join(describe(key, -optimism[key], '') for key in
                                                      sorted(unlisted, key=optimism.get)[:6]) if unlisted else "")
    with open(os.path.join(work, f"compare_{corner}.tsv"), "w") as out:
        out.write("model\tport\tfigure\ttransition\tclock\tedge\tblock_ps\tmodel_ps\toptimism_ps\n")
        for key, value in optimism.items():
            out.write("\t".join(key) + f"\t{block[key]:.3f}\t{model[key]:.3f}\t{value:.3f}\n")
    return {"count": len(optimism), "worst": (worst, optimism[worst]), "best": (best, -optimism[best])}


def parse(value):
    return None if value in ("none", "-", "") else float(value)


def compress(names):
    buses = {}
    for name in names:
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        key, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
        buses.setdefault(key, []).append(index)
    parts = []
    for key, indices in buses.items():
        bits = sorted(index for index in indices if index is not None)
        parts.append(f"{key}[{bits[-1]}:{bits[0]}]" if len(bits) > 1 else (f"{key}[{bits[0]}]" if bits else key))
    return ", ".join(parts)


def span(values, pick=None):
    if not values:
        return "-"
    low, high = min(values), max(values)
    return f"{low:.1f}" if abs(high - low) < 0.05 else f"{low:.1f} to {high:.1f}"


def write_summary(report, summaries):
    report.say("")
    report.say("Model arcs at the ports and worst slack against the func budgets, in ps. Arcs are the larger of rise")
    report.say("and fall, clock to output at the budget's load. Slack is the model's, then the block's own with derates.")
    report.say(f"{'corner':8s} {'group':17s} {'n':>3s} {'clock':7s} {'setup arc':>16s} {'hold arc':>16s} "
               f"{'clock to out':>16s} {'budget':>12s} {'setup slack':>16s} {'hold slack':>16s}")
    for corner, summary in summaries.items():
        for group, _ in GROUPS:
            entry = summary.get(group) if summary else None
            if not entry:
                continue
            budget = "/".join(f"{next(iter(entry[key])):g}" if len(entry[key]) == 1 else "mixed"
                              for key in ("max", "min") if entry[key])
            worst = []
            for side in ("setup", "hold"):
                model, block = entry[f"slack_{side}"], entry[f"block_{side}"]
                worst.append(f"{min(model):.1f} / {min(block):.1f}" if model and block else
                             (f"{min(model):.1f} / -" if model else "-"))
            clock = next(iter(entry["clock"])) if len(entry["clock"]) == 1 else "both"
            report.say(f"{corner:8s} {group:17s} {entry['ports']:3d} {clock:7s} {span(entry['setup']):>16s} "
                       f"{span(entry['hold']):>16s} {span(entry['output']):>16s} {budget or '-':>12s} "
                       f"{worst[0]:>16s} {worst[1]:>16s}")


def write_comparison(report, comparisons):
    report.say("")
    report.say("Models against the block's own timing with derates, in ps, with the SDC's driving cells and loads on both")
    report.say("sides and no clock uncertainty. Optimism is the amount by which the model reads better.")
    report.say(f"{'corner':8s} {'figures':>7s}  {'worst optimism':50s}  worst pessimism")
    for corner, entry in comparisons.items():
        if entry:
            (worst, optimism), (best, pessimism) = entry["worst"], entry["best"]
            report.say(f"{corner:8s} {entry['count']:7d}  {describe(worst, optimism):50s}  {describe(best, pessimism, '')}")
        else:
            report.say(f"{corner:8s} {'-':>7s}  not compared")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", default="build/flow")
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--corners", default="slow:SS fast:FF typical:TT")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--fault")
    args = parser.parse_args()

    work = os.path.join(args.views, "check")
    fault = None
    if args.fault:
        with open(args.fault) as source:
            fault = json.load(source)
        fault["name"] = os.path.splitext(os.path.basename(args.fault))[0]
        work = os.path.join(work, "fault_" + fault["name"])
    os.makedirs(work, exist_ok=True)
    report = Report(os.path.join(work, "check_views.txt"))
    report.say(f"views read back: {args.views} against {args.flow}/6_final.odb"
               + (f", fault case {args.fault}" if fault else ""))

    inputs = {"lef": os.path.join(args.views, "dms.lef")}
    corners = [entry.split(":")[0] for entry in args.corners.split()]
    for corner in corners:
        inputs[f"lib_{corner}"] = os.path.join(args.views, f"dms_{corner}.lib")
        inputs[f"lib_{corner}_early"] = os.path.join(args.views, f"dms_{corner}_early.lib")
    if fault:
        key, damaged = apply_fault(fault, args.views, work)
        inputs[key] = damaged

    facts = read_database(report, args, work)
    if facts is None:
        report.write()
        return 1
    wrapper = os.path.join(work, "dms_top.v")
    write_wrapper(wrapper, [(name, fact["io"].lower()) for name, fact in facts["bterms"].items()
                            if fact["sig"] not in ("POWER", "GROUND")])

    check_lef(report, args, work, facts, inputs["lef"], wrapper)
    check_pin_table(report, args, facts)
    summaries = {}
    comparisons = {}
    table = read_pessimism(report)
    for corner in corners:
        summaries[corner] = check_liberty(report, args, work, facts, corner, inputs[f"lib_{corner}"],
                                          inputs[f"lib_{corner}_early"], wrapper)
        comparisons[corner] = compare_corner(report, args, work, corner, inputs[f"lib_{corner}"],
                                             inputs[f"lib_{corner}_early"], table)
    write_summary(report, summaries)
    write_comparison(report, comparisons)

    report.say("")
    report.say(f"{report.failures} failure(s); per-port figures in {work}/ports_CORNER.tsv")
    report.write()
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
