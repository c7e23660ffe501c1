#!/usr/bin/env python3
"""Reads the hand-off views back: port slacks of each Liberty view against the routed layout, and the LEF against the DEF."""

import argparse
import os
import re
import subprocess
import sys

TOLERANCE_PS = 5.0

# mode and corner of each session
SESSIONS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]

# port groups of the specification's budgets, and the groups that each mode judges
GROUPS = [("residual", r"resid_"), ("result", r"result_"), ("AXI4-Lite", r"s_axi_"),
          ("scan", r"scan_(in|out)"), ("scan enable", r"scan_en$"), ("reset", r"(rst_n|axi_rst_n)$")]
JUDGED = {"func": ["residual", "result", "AXI4-Lite", "scan"], "shift": ["scan"]}
NOT_JUDGED = [
    "reset ports are not judged: they are bound by set_max_delay -ignore_clock_latency, which a Liberty arc "
    "can't hold, since the view's reset setup arcs count from the clock pin and so take credit for the "
    "clock insertion delay that the bound leaves out",
    "in shift mode only the scan ports are judged, since the views are of the functional mode",
    "scan_en is not judged: the views are of the functional mode, which holds it low, so they carry no arc "
    "for it, and in the shift mode it is timed on the routed layout alone",
]
PIN_GROUPS = GROUPS[:3] + [("scan", r"scan_"), ("clocks and resets", r"(clk|axi_clk|rst_n|axi_rst_n)$"),
                            ("supply", r"(VDD|VSS)$")]


class Unreadable(Exception):
    pass


def group_of(name, groups):
    for group, pattern in groups:
        if re.match(pattern, name):
            return group
    return None


# timing

def read_table(path):
    """Ports and reference arrivals of one timing session; a missing or cut table is unreadable."""
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing, see the session's log beside it")
    ports = {}
    references = {}
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "FAIL":
                raise Unreadable(f"{path}: {line.strip()}")
            if words[0] == "PORT" and len(words) == 5:
                slacks = [None if word == "INF" else float(word) for word in words[3:5]]
                ports[words[1]] = (words[2], slacks[0], slacks[1])
            elif words[0] == "REFERENCE" and len(words) == 4:
                references[words[1]] = (float(words[2]), float(words[3]))
            elif words[0] == "END" and len(words) == 1:
                ended = True
            elif words[0] not in ("SKIPPED", "REWRITTEN"):
                raise Unreadable(f"{path} line {number} not understood: {line.strip()}")
    if not ended:
        raise Unreadable(f"{path} ends early")
    if not ports:
        raise Unreadable(f"{path} lists no ports")
    return ports, references


def read_differences(path):
    """Explained differences: mode, corner, port, check, least and largest difference (view - routed), reason."""
    entries = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.split("|")]
            if len(fields) != 6 or fields[3] not in ("setup", "hold"):
                raise Unreadable(f"{path} line {number} not understood: {line.strip()}")
            low, high = (float(value) for value in fields[4].split())
            entries.append({"mode": fields[0], "corner": fields[1], "port": fields[2], "check": fields[3],
                            "low": low, "high": high, "reason": fields[5], "seen": False})
    return entries


def run_session(arguments, side, mode, corner):
    """One timing session; the routed layout's table is made again only when older than its inputs."""
    folder = arguments.routed if side == "routed" else arguments.out
    out = os.path.join(folder, f"{side}_{mode}_{corner}.txt")
    environment = dict(os.environ, TIMING_SIDE=side, TIMING_CORNER=corner,
                       TIMING_SDC=os.path.join(arguments.views, f"txs_{mode}.sdc"), TIMING_OUT=out + ".part")
    if side == "routed":
        inputs = [environment["TIMING_SDC"], arguments.spef or os.path.join(arguments.views, "txs.spef"),
                  arguments.def_file, arguments.timing_script]
        if arguments.routed_fixed or (os.path.isfile(out) and all(
                os.path.isfile(name) and os.path.getmtime(name) < os.path.getmtime(out) for name in inputs)):
            return out
        environment.update(TIMING_DEF=arguments.def_file, TIMING_SPEF=inputs[1])
        command = ["openroad", "-exit", "-no_splash", "-threads", "4", arguments.timing_script]
    else:
        environment.update(TIMING_LIBERTY=os.path.join(arguments.views, f"txs_{corner.lower()}.lib"),
                           TIMING_REFERENCES=os.path.join(arguments.routed, f"routed_{mode}_{corner}.txt"))
        command = ["sta", "-exit", "-no_splash", arguments.timing_script]
    for name in (out, out + ".part"):
        if os.path.exists(name):
            os.remove(name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, f"{side}_{mode}_{corner}.log"), "w") as log:
        subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
    if os.path.exists(out + ".part"):
        os.replace(out + ".part", out)
    return out


def clock_tree_paths(path):
    """Early and late insertion delay of each clock pin at zero input slew, from a Liberty view."""
    found = {}
    pin = kind = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r'^    pin\("([^"]+)"\)', line)
            if match:
                pin = match.group(1)
            match = re.search(r"timing_type : (min|max)_clock_tree_path", line)
            if match:
                kind = match.group(1)
            if kind and line.startswith(" values("):
                found.setdefault(pin, {})[kind] = float(line.split('"')[1].split(",")[0])
                kind = None
    return found


def compare_timing(arguments, differences):
    rows = []
    faults = []
    notes = []
    for mode, corner in SESSIONS:
        routed, references = read_table(run_session(arguments, "routed", mode, corner))
        model, _ = read_table(run_session(arguments, "model", mode, corner))
        if set(routed) != set(model):
            faults.append(f"{mode} {corner}: ports differ, only routed {sorted(set(routed) - set(model))[:3]}, "
                          f"only in the view {sorted(set(model) - set(routed))[:3]}")
        for pin, (early, late) in sorted(references.items()):
            notes.append(f"{mode} {corner}: reference register {pin}, clock arrival {early:.1f} to {late:.1f} ps")
        if mode == "func":
            view = os.path.join(arguments.views, f"txs_{corner.lower()}.lib")
            for pin, paths in sorted(clock_tree_paths(view).items()):
                notes.append(f"{mode} {corner}: the view's clock tree path at {pin}, "
                             f"{paths.get('min', float('nan')):.1f} to {paths.get('max', float('nan')):.1f} ps "
                             f"at zero input slew")

        for group in JUDGED[mode] + (["reset"] if mode == "func" else []):
            names = sorted(name for name in routed if name in model and group_of(name, GROUPS) == group)
            if not names:
                faults.append(f"{mode} {corner}: no port of the {group} group")
                continue
            judged = group in JUDGED[mode]
            row = {"mode": mode, "corner": corner, "group": group, "ports": len(names), "judged": judged,
                   "largest": None, "explained": 0}
            for index, check in ((1, "setup"), (2, "hold")):
                routed_worst = model_worst = None
                for name in names:
                    ours, theirs = routed[name][index], model[name][index]
                    if (ours is None) != (theirs is None):
                        if judged:
                            faults.append(f"{mode} {corner} {name} {check}: timed on one side only "
                                          f"(routed {ours}, view {theirs})")
                        continue
                    if ours is None:
                        continue
                    routed_worst = ours if routed_worst is None else min(routed_worst, ours)
                    model_worst = theirs if model_worst is None else min(model_worst, theirs)
                    difference = theirs - ours
                    if row["largest"] is None or abs(difference) > abs(row["largest"][0]):
                        row["largest"] = (difference, name, check)
                    if not judged or abs(difference) <= TOLERANCE_PS:
                        continue
                    entry = next((entry for entry in differences if (entry["mode"], entry["corner"], entry["port"],
                                  entry["check"]) == (mode, corner, name, check)), None)
                    if entry and entry["low"] <= difference <= entry["high"]:
                        entry["seen"] = True
                        row["explained"] += 1
                        notes.append(f"{mode} {corner} {name} {check}: view {difference:+.1f} ps, explained: "
                                     f"{entry['reason']}")
                    else:
                        faults.append(f"{mode} {corner} {name} {check}: view {theirs:.1f} ps, routed {ours:.1f} ps, "
                                      f"difference {difference:+.1f} ps" + (f" outside its explained range "
                                      f"{entry['low']:+.0f} to {entry['high']:+.0f}" if entry else ""))
                row[check] = (routed_worst, model_worst)
            rows.append(row)

    for entry in differences:
        if not entry["seen"]:
            faults.append(f"explained difference not seen: {entry['mode']} {entry['corner']} {entry['port']} "
                          f"{entry['check']}; remove it from {arguments.differences}")
    return rows, faults, notes


def print_timing(rows):
    def slack(value):
        return "-" if value is None else f"{value:.1f}"

    def difference(pair):
        return "-" if None in pair else f"{pair[1] - pair[0]:+.1f}"

    print("Port slacks of the Liberty views against the routed layout (ps, worst port of each group)")
    print(f"{'mode':<6}{'corner':<7}{'group':<11}{'ports':>5}  {'setup routed':>12}{'view':>8}{'diff':>7}  "
          f"{'hold routed':>11}{'view':>8}{'diff':>7}  largest port difference")
    for row in rows:
        largest = row["largest"]
        text = "-" if largest is None else f"{largest[0]:+.1f} {largest[1]} {largest[2]}"
        if not row["judged"]:
            text += " (not judged)"
        elif row["explained"]:
            text += f" ({row['explained']} explained)"
        print(f"{row['mode']:<6}{row['corner']:<7}{row['group']:<11}{row['ports']:>5}  "
              f"{slack(row['setup'][0]):>12}{slack(row['setup'][1]):>8}{difference(row['setup']):>7}  "
              f"{slack(row['hold'][0]):>11}{slack(row['hold'][1]):>8}{difference(row['hold']):>7}  {text}")


# LEF against DEF

def lef_statements(path):
    """Statements of a LEF file, one a line as the abstract writer puts them, as (line number, words)."""
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].replace(";", " ").split()
            if words:
                yield number, words


def read_abstract(path):
    """Size, pins and obstructions of the block's LEF, in database units."""
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    units = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    where = None
    for number, words in lef_statements(path):
        keyword = words[0]
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "FOREIGN", "CLASS", "SYMMETRY", "SITE",
                       "SHAPE", "UNITS") or keyword.startswith("ANTENNA"):
            continue
        if keyword == "DATABASE" and words[1:2] == ["MICRONS"]:
            units = int(words[2])
        elif keyword == "MACRO":
            where = "macro"
        elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            size = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif keyword == "ORIGIN":
            if [float(word) for word in words[1:3]] != [0.0, 0.0]:
                raise Unreadable(f"{path} line {number}: origin {words[1:3]} is not 0 0")
        elif keyword == "PIN" and len(words) == 2:
            pin = {"direction": None, "use": None, "shapes": set()}
            pins[words[1]] = pin
            where = "pin"
        elif keyword in ("DIRECTION", "USE") and where == "pin":
            pin[keyword.lower()] = words[1]
        elif keyword == "PORT" and where == "pin":
            where = "port"
        elif keyword == "OBS":
            where = "obs"
        elif keyword == "LAYER" and where in ("port", "obs"):
            layer = words[1]
        elif keyword == "RECT" and where in ("port", "obs") and len(words) == 5:
            box = tuple(round(float(word) * units) for word in words[1:])
            if where == "port":
                pin["shapes"].add((layer,) + box)
            else:
                obstructions.setdefault(layer, []).append(box)
        elif keyword == "END":
            if where == "port":
                where = "pin"
            elif where in ("pin", "obs") and (len(words) == 1 or words[1] in pins):
                where = "macro"
            elif len(words) == 2 and words[1] in ("UNITS", "LIBRARY", "txs"):
                where = None if words[1] != "UNITS" else where
            else:
                raise Unreadable(f"{path} line {number} not understood: {' '.join(words)}")
        else:
            raise Unreadable(f"{path} line {number} not understood: {' '.join(words)}")
    if units is None or size is None or not pins:
        raise Unreadable(f"{path} gives no units, size or pins")
    return size, pins, obstructions


def read_layer_types(path):
    types = {}
    name = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER":
                name = words[1]
            elif name and len(words) >= 2 and words[0] == "TYPE":
                types[name] = words[1]
                name = None
    if not types:
        raise Unreadable(f"{path} defines no layers")
    return types


def read_master_layers(paths):
    layers = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    layers[macro] = set()
                elif macro and len(words) >= 2 and words[0] == "LAYER":
                    layers[macro].add(words[1])
    return layers


def transform(orient, x, y):
    if orient == "N":
        return x, y
    if orient == "S":
        return -x, -y
    if orient == "FN":
        return -x, y
    if orient == "FS":
        return x, -y
    raise Unreadable(f"pin orientation {orient} is not handled")


def read_layout(path):
    """Units, die, pins, the layers that wires and vias use, and the masters placed, from a DEF."""
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    units = die = None
    pins = {}
    wire_layers = set()
    masters = set()
    section = None
    pin = None
    pending = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] in ("PINS", "NETS", "SPECIALNETS", "COMPONENTS", "VIAS"):
                    section = words[0]
                elif words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(values) != 4:
                        raise Unreadable(f"{path} line {number}: die area not a rectangle")
                    die = tuple(values)
                elif words[0] in ("REGIONS", "GROUPS", "BLOCKAGES", "NONDEFAULTRULES", "FILLS", "STYLES",
                                  "PROPERTYDEFINITIONS"):
                    section = words[0]
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters.add(words[2])
            elif section in ("NETS", "SPECIALNETS"):
                for index, word in enumerate(words[:-1]):
                    if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                        wire_layers.add(words[index + 1])
            elif section == "VIAS" and "LAYERS" in words:
                index = words.index("LAYERS")
                wire_layers.update(words[index + 1:index + 4])
            elif section == "PINS":
                pending += words
                if pending[-1] != ";" and not (pending[0] == "-" and pending[-1] in ("PORT",)) and \
                        not (pending[0] == "+" and pending[1] == "LAYER"):
                    continue
                statement, pending = pending, []
                if statement[0] == "-":
                    name = statement[1]
                    pin = {"direction": None, "use": None, "ports": [], "layers": []}
                    pins[name] = pin
                    for index, word in enumerate(statement):
                        if word in ("DIRECTION", "USE"):
                            pin[word.lower()] = statement[index + 1]
                    if "LAYER" in statement or "PLACED" in statement or "FIXED" in statement:
                        read_pin_shapes(path, number, pin, statement)
                elif statement[0] == "+" and pin is not None:
                    read_pin_shapes(path, number, pin, statement)
                else:
                    raise Unreadable(f"{path} line {number} not understood: {line.strip()}")
    if units is None or die is None or not pins:
        raise Unreadable(f"{path} gives no units, die area or pins")
    for name, pin in pins.items():
        if not pin["ports"]:
            raise Unreadable(f"{path}: pin {name} has no placed shapes")
    return units, die, pins, wire_layers, masters


def read_pin_shapes(path, number, pin, statement):
    """LAYER and PLACED or FIXED of a DEF pin; the shapes read so far take the location that follows."""
    index = 0
    while index < len(statement):
        word = statement[index]
        if word == "LAYER":
            numbers = [int(value) for value in statement[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
            if len(numbers) < 4:
                raise Unreadable(f"{path} line {number}: pin shape not understood")
            pin["layers"].append((statement[index + 1], numbers[:4]))
            index += 8
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(statement[index + 2]), int(statement[index + 3]), statement[index + 5]
            for layer, (x1, y1, x2, y2) in pin["layers"]:
                corners = [transform(orient, x1, y1), transform(orient, x2, y2)]
                xs = sorted(corner[0] + x for corner in corners)
                ys = sorted(corner[1] + y for corner in corners)
                pin["ports"].append((layer, xs[0], ys[0], xs[1], ys[1]))
            pin["layers"] = []
            index += 6
        else:
            index += 1


def side(shape, width, height):
    _, x1, y1, x2, y2 = shape
    sides = [name for name, touches in (("west", x1 == 0), ("east", x2 == width), ("south", y1 == 0),
                                        ("north", y2 == height)) if touches]
    return sides[0] if len(sides) == 1 else ("inside" if not sides else "corner")


def covered(boxes, width, height):
    """Whether the rectangles cover the die."""
    xs = sorted({0, width} | {value for box in boxes for value in (box[0], box[2])})
    ys = sorted({0, height} | {value for box in boxes for value in (box[1], box[3])})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if left < 0 or right > width or bottom < 0 or top > height:
                continue
            if not any(box[0] <= left and right <= box[2] and box[1] <= bottom and top <= box[3] for box in boxes):
                return False
    return True


def compare_abstract(arguments):
    faults = []
    size, lef_pins, obstructions = read_abstract(os.path.join(arguments.views, "txs.lef"))
    units, die, def_pins, wire_layers, masters = read_layout(arguments.def_file)
    types = read_layer_types(arguments.tech_lef)
    master_layers = read_master_layers(arguments.cell_lef)
    missing_masters = sorted(master for master in masters if master not in master_layers)
    if missing_masters:
        faults.append(f"no LEF for the masters {missing_masters[:3]}")
    if units != 1000:
        faults.append(f"the DEF has {units} units a micron, the LEF reader assumes 1000")
    width, height = die[2] - die[0], die[3] - die[1]
    if die[:2] != (0, 0) or size != (width, height):
        faults.append(f"LEF size {size} against the DEF die {die}")

    rows = {}
    for name in sorted(set(lef_pins) | set(def_pins)):
        group = group_of(name, PIN_GROUPS) or "other"
        row = rows.setdefault(group, {"lef": 0, "def": 0, "sides": {}, "layers": set(), "faults": 0})
        lef_pin, def_pin = lef_pins.get(name), def_pins.get(name)
        if lef_pin:
            row["lef"] += 1
        if def_pin:
            row["def"] += 1
        if not lef_pin or not def_pin:
            faults.append(f"pin {name} is only in the {'LEF' if lef_pin else 'DEF'}")
            row["faults"] += 1
            continue
        lef_shapes = lef_pin["shapes"]
        def_shapes = set(def_pin["ports"])
        for shape in lef_shapes:
            row["sides"][side(shape, width, height)] = row["sides"].get(side(shape, width, height), 0) + 1
            row["layers"].add(shape[0])
        problems = []
        if lef_shapes != def_shapes:
            lef_sides = sorted({(shape[0], side(shape, width, height)) for shape in lef_shapes})
            def_sides = sorted({(shape[0], side(shape, width, height)) for shape in def_shapes})
            problems.append(f"shapes differ (LEF {sorted(lef_shapes)[:2]} on {lef_sides}, DEF {sorted(def_shapes)[:2]} "
                            f"on {def_sides})")
        for key in ("direction", "use"):
            if (lef_pin[key] or "").upper() != (def_pin[key] or "").upper():
                problems.append(f"{key} {lef_pin[key]} against {def_pin[key]}")
        if problems:
            faults.append(f"pin {name}: " + ", ".join(problems))
            row["faults"] += 1

    # Every routing layer that the layout uses must be blocked over the whole die, and no other.
    used = set(wire_layers)
    for pin in def_pins.values():
        used.update(shape[0] for shape in pin["ports"])
    for master in masters:
        used.update(master_layers.get(master, ()))
    used_routing = {layer for layer in used if types.get(layer) == "ROUTING"}
    blocked_routing = {layer for layer in obstructions if types.get(layer) == "ROUTING"}
    unknown = sorted(layer for layer in obstructions if layer not in types)
    if unknown:
        faults.append(f"obstructions on layers that the technology lacks: {unknown}")
    for layer in sorted(used_routing - blocked_routing, key=lambda name: (len(name), name)):
        faults.append(f"routing layer {layer} is used in the layout but not blocked in the LEF")
    for layer in sorted(blocked_routing - used_routing, key=lambda name: (len(name), name)):
        faults.append(f"routing layer {layer} is blocked in the LEF but unused in the layout")
    partial = [layer for layer in sorted(blocked_routing & used_routing) if not covered(obstructions[layer], width, height)]
    for layer in partial:
        faults.append(f"the obstruction on {layer} leaves part of the die open")

    print()
    print(f"LEF abstract against the routed DEF (die {width / units:.3f} x {height / units:.3f} um)")
    print(f"{'pins':<18}{'LEF':>5}{'DEF':>5}  {'layers':<12}{'sides in the LEF':<34}faults")
    order = [group for group, _ in PIN_GROUPS] + ["other"]
    for group, row in sorted(rows.items(), key=lambda item: order.index(item[0])):
        sides = ", ".join(f"{name} {count}" for name, count in sorted(row["sides"].items()))
        print(f"{group:<18}{row['lef']:>5}{row['def']:>5}  {' '.join(sorted(row['layers'])):<12}{sides:<34}"
              f"{row['faults']}")
    routing = sorted(used_routing, key=lambda name: (len(name), name))
    others = sorted(set(obstructions) - blocked_routing)
    print(f"routing layers used in the layout: {' '.join(routing)}")
    print(f"blocked over the whole die in the LEF: {' '.join(layer for layer in routing if layer in blocked_routing and layer not in partial)}")
    print(f"other layers blocked in the LEF (not compared): {' '.join(others) or 'none'}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--routed", required=True, help="folder of the routed layout's timing tables")
    parser.add_argument("--def-file", required=True, help="DEF of the routed layout")
    parser.add_argument("--spef", help="parasitics of the routed layout; default: the hand-off's txs.spef")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the layer types")
    parser.add_argument("--cell-lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--differences", required=True, help="explained differences")
    parser.add_argument("--timing-script", default="scripts/handoff_timing.tcl")
    parser.add_argument("--out", required=True, help="folder for the views' timing sessions")
    parser.add_argument("--routed-fixed", action="store_true", help="take the routed tables as they are")
    parser.add_argument("--routed-only", action="store_true", help="only make the routed tables")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    if arguments.routed_only:
        try:
            for mode, corner in SESSIONS:
                read_table(run_session(arguments, "routed", mode, corner))
        except Unreadable as error:
            print(f"HANDOFF CHECK FAIL: routed layout not timed: {error}")
            sys.exit(1)
        print(f"routed tables ready in {arguments.routed}")
        return

    faults = []
    notes = []
    try:
        differences = read_differences(arguments.differences)
        rows, timing_faults, notes = compare_timing(arguments, differences)
        print_timing(rows)
        faults += timing_faults
    except Unreadable as error:
        faults.append(f"timing not compared: {error}")
    try:
        faults += compare_abstract(arguments)
    except Unreadable as error:
        faults.append(f"LEF not compared: {error}")

    print()
    for note in notes:
        print(f"NOTE {note}")
    for reason in NOT_JUDGED:
        print(f"NOTE {reason}")
    for fault in faults:
        print(f"HANDOFF CHECK FAIL: {fault}")
    if faults:
        sys.exit(1)
    print(f"HANDOFF CHECK PASS: every judged port within {TOLERANCE_PS:.0f} ps of the routed layout or explained, "
          f"LEF pins and obstructions as in the layout")


if __name__ == "__main__":
    main()
