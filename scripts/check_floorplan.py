#!/usr/bin/env python3
"""Holds a placed DEF of txs and the flow's settings to the floorplan and scan plan of the specification."""
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_settings import number, read_settings  # noqa: E402

# specification's floorplan
ASPECT = 1.6
ASPECT_TOLERANCE = 0.02
UTILIZATION = 54
TOP_SIGNAL_LAYER = 7
MACROS = {"fakeram_256x128": 2, "fakeregfile_64x64": 5}
EDGE_TOLERANCE = 1.0
CENTRE_TOLERANCE = 0.10
QUEUE_CHANNEL = 12.0
CHANNEL_TOLERANCE = 0.5
CLOCK_CORNER_SHARE = 0.2

# Every kit macro has its pins on its west edge, so it faces west upright (N) and east mirrored (FN).
FACING = {"west": "N", "east": "FN"}

PIN_SIDES = [
    ("resid_*", "resid_", "west"),
    ("result_*", "result_", "east"),
    ("s_axi_*", "s_axi_", "south"),
    ("scan_*", "scan_", "south"),
]
CLOCK_PINS = ("clk", "axi_clk", "rst_n", "axi_rst_n")

# scan plan
CHAIN_DOMAINS = ["clk"] * 7 + ["axi_clk"]
SYNCHRONIZER = re.compile(r"^\\?u_(core|axi)_reset_sync\.")
SYNCHRONIZER_FLOPS = 4
CHAIN_BUFFERS = ("BUF", "INV", "HB", "CKINV")
CLOCK_CELLS = {"BUF": "A", "INV": "A", "HB": "A", "CKINV": "A", "ICG": "CLK"}
SPARE = "spare_"

failures = 0


def report(ok, name, text):
    global failures
    failures += 0 if ok else 1
    print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")


def read_lefs(directory):
    masters, sites = {}, {}
    for path in sorted(glob.glob(os.path.join(directory, "*.lef"))):
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^SITE (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([A-Z ]+?)\s*;", body).group(1)
            outputs = set(re.findall(r"PIN (\S+)\s+DIRECTION OUTPUT", body))
            masters[match.group(1)] = (kind, float(size.group(1)), float(size.group(2)), outputs)
    return masters, sites


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()] if match else None


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"units": float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / design["units"] for value in die.groups()] if die else None
    design["rows"] = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    design["scanchains"] = re.search(r"^SCANCHAINS \d+ ;", text, re.M) is not None
    sections = {name: section(text, name) for name in ("COMPONENTS", "PINS", "NETS")}
    design["missing"] = [name for name, statements in sections.items() if statements is None]

    design["components"] = {}
    for tokens in sections["COMPONENTS"] or []:
        status, x, y, orientation = "UNPLACED", 0, 0, "N"
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                status, x, y, orientation = token, int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
        design["components"][tokens[1]] = (tokens[2], status, x / design["units"], y / design["units"], orientation)

    design["pins"] = {}
    for tokens in sections["PINS"] or []:
        pin = {"use": "SIGNAL", "at": None}
        for index, token in enumerate(tokens):
            if token == "USE":
                pin["use"] = tokens[index + 1]
            elif token == "NET":
                pin["net"] = tokens[index + 1]
            elif token in ("PLACED", "FIXED") and pin["at"] is None:
                pin["at"] = (int(tokens[index + 2]) / design["units"], int(tokens[index + 3]) / design["units"])
        design["pins"][tokens[1]] = pin

    design["nets"] = {}
    for tokens in sections["NETS"] or []:
        end = tokens.index("+") if "+" in tokens else len(tokens)
        design["nets"][tokens[1]] = [(tokens[i + 1], tokens[i + 2]) for i in range(2, end - 2) if tokens[i] == "("]
    return design


def box(component, masters):
    master, _, x, y, orientation = component
    _, width, height, _ = masters[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_settings(settings):
    def layer(name):
        match = re.fullmatch(r"M(\d+)", settings.get(name, ""))
        return int(match.group(1)) if match else None

    report(settings.get("TXS_ASPECT") == str(ASPECT), "outline setting",
           f"TXS_ASPECT {settings.get('TXS_ASPECT')} (specification {ASPECT})")
    # A derivative's outline comes from a starting utilization of its own, no lower than its area
    # goal admits; every other configuration keeps the specification's.
    if "TXS_MIN_UTILIZATION" in settings:
        try:
            utilization, lowest = number(settings, "TXS_UTILIZATION"), number(settings, "TXS_MIN_UTILIZATION")
            ok = lowest <= utilization < 100
        except ValueError:
            ok = False
        report(ok, "utilization setting", f"TXS_UTILIZATION {settings.get('TXS_UTILIZATION')} (at least "
               f"TXS_MIN_UTILIZATION {settings.get('TXS_MIN_UTILIZATION')}, the area goal's)")
    else:
        report(settings.get("TXS_UTILIZATION") == str(UTILIZATION), "utilization setting",
               f"TXS_UTILIZATION {settings.get('TXS_UTILIZATION')} (specification {UTILIZATION})")

    top, bottom = layer("MAX_ROUTING_LAYER"), layer("MIN_ROUTING_LAYER")
    report(top == TOP_SIGNAL_LAYER and bottom is not None and bottom <= top, "routing layers",
           f"MIN_ROUTING_LAYER {settings.get('MIN_ROUTING_LAYER')}, MAX_ROUTING_LAYER "
           f"{settings.get('MAX_ROUTING_LAYER')} (signals on M1 to M{TOP_SIGNAL_LAYER})")

    pin_layers = (settings.get("IO_PLACER_H", "") + " " + settings.get("IO_PLACER_V", "")).split()
    numbers = [int(name[1:]) if re.fullmatch(r"M\d+", name) else 99 for name in pin_layers]
    report(pin_layers and max(numbers) <= TOP_SIGNAL_LAYER, "pin layers",
           f"IO_PLACER_H/V {' '.join(pin_layers) or 'unset'} (no higher than M{TOP_SIGNAL_LAYER})")

    halo = [settings.get("MACRO_ROWS_HALO_X"), settings.get("MACRO_ROWS_HALO_Y")]
    try:
        halo = [float(value) for value in halo]
        report(min(halo) > 0, "halo setting", f"MACRO_ROWS_HALO_X/Y {halo[0]} x {halo[1]} um")
    except (TypeError, ValueError):
        report(False, "halo setting", f"MACRO_ROWS_HALO_X/Y unreadable: {halo}")
        halo = None
    return halo


def check_outline(design, sites):
    left, bottom, right, top = design["die"]
    width, height = right - left, top - bottom
    ratio = width / height
    report(abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE, "outline",
           f"die {width:.3f} x {height:.3f} um, {ratio:.3f}:1 (specification {ASPECT}:1 within "
           f"{ASPECT_TOLERANCE:.0%}, long side east-west)")

    units = design["units"]
    edges = []
    for site, x, y, columns, rows, step_x, step_y in design["rows"]:
        site, x, y = sites[site], int(x) / units, int(y) / units
        row_width = int(columns) * int(step_x) / units if int(columns) > 1 else site[0]
        row_height = int(rows) * int(step_y) / units if int(rows) > 1 else site[1]
        edges.append((x, y, x + row_width, y + row_height))
    return (min(e[0] for e in edges), min(e[1] for e in edges), max(e[2] for e in edges), max(e[3] for e in edges))


def check_column(boxes, core, settings, halo, row_height):
    """The transpose column with its halos against the configuration's height, and centred on its
    placed height, which grows with the gaps between the files."""
    try:
        limit = number(settings, "TXS_COLUMN_MAX_HEIGHT")
    except ValueError as error:
        report(False, "transpose column height", str(error))
        return
    if len(boxes) != 4 or not halo:
        report(False, "transpose column height", f"{len(boxes)} register files under u_transform_engine., "
               f"halo {'read' if halo else 'unreadable'}")
        return
    bottom, top = min(b[1] for b in boxes), max(b[3] for b in boxes)
    height = top - bottom + 2 * halo[1]
    report(height <= limit + 1e-6, "transpose column height",
           f"{top - bottom:.3f} um placed, {height:.3f} um with the halos of {halo[1]} um above and below "
           f"(at most TXS_COLUMN_MAX_HEIGHT {limit:g} um)")
    offset = (bottom + top - core[1] - core[3]) / 2
    report(abs(offset) <= row_height + 1e-6, "transpose column centre",
           f"centre of {bottom:.3f} to {top:.3f} um is {offset:+.3f} um from the core's vertical centre "
           f"(within one row, {row_height:g} um)")


def check_macros(design, masters, core, settings, halo, row_height):
    macros = {name: c for name, c in design["components"].items() if masters[c[0]][0] == "BLOCK"}
    counts = defaultdict(int)
    for component in macros.values():
        counts[component[0]] += 1
    report(dict(counts) == MACROS, "macro count",
           ", ".join(f"{counts[m]} {m}" for m in sorted(set(counts) | set(MACROS))) +
           f" (specification {', '.join(f'{n} {m}' for m, n in MACROS.items())})")

    def group(master, prefix):
        found = [(name, c) for name, c in macros.items() if c[0] == master and name.startswith(prefix)]
        return sorted(found, key=lambda item: (item[1][2], item[1][3]))

    def judge(name, component, facing):
        left, bottom, right, top = box(component, masters)
        inside = core[0] <= left and core[1] <= bottom and right <= core[2] and top <= core[3]
        wanted = FACING[facing]
        report(component[1] == "FIXED" and inside and component[4] == wanted, f"macro {name}",
               f"{component[1]} {component[4]} at ({left:.3f}, {bottom:.3f}), "
               f"{'inside' if inside else 'outside'} the core (FIXED {wanted}, pins facing {facing})")
        return left, bottom, right, top

    core_width, core_height = core[2] - core[0], core[3] - core[1]

    # residual queue, northwest
    queue = group("fakeram_256x128", "u_queue.")
    boxes = [judge(name, c, facing) for (name, c), facing in zip(queue, ["east", "west"])]
    if len(boxes) == 2:
        channel = boxes[1][0] - boxes[0][2]
        north = all(core[3] - b[3] <= EDGE_TOLERANCE for b in boxes)
        west = boxes[1][2] <= core[0] + core_width / 3
        report(north and west and abs(channel - QUEUE_CHANNEL) <= CHANNEL_TOLERANCE, "queue region",
               f"tops {core[3] - boxes[0][3]:.3f} and {core[3] - boxes[1][3]:.3f} um below the north edge, "
               f"east side at {boxes[1][2] - core[0]:.1f} of {core_width:.1f} um, channel {channel:.3f} um "
               f"(against the north edge, in the western third, channel {QUEUE_CHANNEL} um)")
    else:
        report(False, "queue region", f"{len(boxes)} queue SRAMs under u_queue.")

    # transpose, one column at the centre
    transpose = group("fakeregfile_64x64", "u_transform_engine.")
    boxes = sorted((judge(name, c, "east") for name, c in transpose), key=lambda b: b[1])
    if len(boxes) == 4:
        column = len({round(b[0], 3) for b in boxes}) == 1
        abutted = all(0.0 <= upper[1] - lower[3] < 1.0 for lower, upper in zip(boxes, boxes[1:]))
        x_offset = (boxes[0][0] + boxes[0][2] - core[0] - core[2]) / 2
        y_offset = (boxes[0][1] + boxes[-1][3] - core[1] - core[3]) / 2
        centred = abs(x_offset) <= CENTRE_TOLERANCE * core_width and abs(y_offset) <= CENTRE_TOLERANCE * core_height
        report(column and abutted and centred, "transpose region",
               f"{'one' if column else 'no'} column, {'stacked within 1 um' if abutted else 'gaps'}, centre "
               f"{x_offset:+.1f}, {y_offset:+.1f} um from the core's (within {CENTRE_TOLERANCE:.0%} of the core)")
    else:
        report(False, "transpose region", f"{len(boxes)} register files under u_transform_engine.")
    if "TXS_COLUMN_MAX_HEIGHT" in settings:
        check_column(boxes, core, settings, halo, row_height)

    # node costs, east
    node_costs = group("fakeregfile_64x64", "u_cost_engine.")
    boxes = [judge(name, c, "west") for name, c in node_costs]
    east = len(boxes) == 1 and (boxes[0][0] + boxes[0][2]) / 2 >= core[2] - core_width / 3
    report(east, "node-cost region", f"{len(boxes)} register file under u_cost_engine., centre at " +
           ", ".join(f"{(b[0] + b[2]) / 2 - core[0]:.1f}" for b in boxes) +
           f" of {core_width:.1f} um (in the eastern third)")
    return [box(c, masters) for c in macros.values()]


def check_pins(design):
    left, bottom, right, top = design["die"]
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}

    def side(pin):
        x, y = pin["at"]
        distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
        edge = min(distances, key=distances.get)
        return edge if distances[edge] <= EDGE_TOLERANCE else "inside"

    placed = {name: side(pin) for name, pin in signals.items() if pin["at"]}
    report(len(placed) == len(signals), "pins placed", f"{len(placed)} of {len(signals)} signal pins")

    judged = set()
    for label, prefix, edge in PIN_SIDES:
        names = [name for name in placed if name.startswith(prefix)]
        wrong = [name for name in names if placed[name] != edge]
        judged.update(names)
        report(names and not wrong, f"{label} pins", f"{len(names) - len(wrong)} of {len(names)} on the {edge} "
               f"edge" + (f", off it: {' '.join(sorted(wrong)[:4])}" if wrong else ""))

    limit = left + CLOCK_CORNER_SHARE * (right - left)
    wrong = [name for name in CLOCK_PINS if placed.get(name) != "south" or signals[name]["at"][0] > limit]
    judged.update(CLOCK_PINS)
    report(not wrong, "clock and reset pins",
           f"{len(CLOCK_PINS) - len(wrong)} of {len(CLOCK_PINS)} on the south edge within {limit - left:.1f} um "
           f"of the west corner" + (f", elsewhere: {' '.join(wrong)}" if wrong else ""))

    others = sorted(set(placed) - judged)
    report(not others, "pins without a side", f"{len(others)} signal pins in no group" +
           (f": {' '.join(others[:4])}" if others else ""))


def check_cells(design, masters, core, macro_boxes, halo):
    cells = [(name, c) for name, c in design["components"].items() if masters[c[0]][0].startswith("CORE")
             and masters[c[0]][0] != "CORE SPACER"]
    if halo:
        inside = []
        for name, component in cells:
            cell = box(component, masters)
            for macro in macro_boxes:
                if (cell[0] < macro[2] + halo[0] and cell[2] > macro[0] - halo[0] and
                        cell[1] < macro[3] + halo[1] and cell[3] > macro[1] - halo[1]):
                    inside.append(name)
                    break
        report(not inside, "macro halos", f"{len(inside)} standard cells within {halo[0]} x {halo[1]} um of a macro"
               + (f": {' '.join(inside[:3])}" if inside else ""))

    cell_area = sum(masters[c[0]][1] * masters[c[0]][2] for _, c in cells)
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in macro_boxes)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    spares = sum(1 for name, _ in cells if name.startswith(SPARE))
    print(f"FIGURE cell_utilization_pct {100 * cell_area / (core_area - macro_area):.1f} "
          f"(standard cells {cell_area:.0f} um2 over core {core_area:.0f} less macros {macro_area:.0f} um2, "
          f"{spares} spare_* cells among them)")


def check_scan(design, masters):
    components, nets = design["components"], design["nets"]
    pins_of = defaultdict(dict)
    for net, connections in nets.items():
        for instance, pin in connections:
            pins_of[instance][pin] = net

    # Spare flops wait for a metal-only change, on no chain, so they are left out by name.
    flops = [name for name, c in components.items() if c[0].startswith("SDFH") and not name.startswith(SPARE)]
    spares = sum(1 for name, c in components.items() if c[0].startswith("SDFH") and name.startswith(SPARE))
    plain = sorted(name for name, c in components.items() if c[0].startswith("DFF"))
    strangers = [name for name in plain if not SYNCHRONIZER.match(name)]
    report(flops and not strangers and len(plain) == SYNCHRONIZER_FLOPS, "scan flops",
           f"{len(flops)} SDFH, {len(plain)} plain flops (specification: the {SYNCHRONIZER_FLOPS} reset "
           f"synchronizer flops alone)" + (f", others: {' '.join(strangers[:3])}" if strangers else ""))

    def clock_input(instance):
        master = components[instance][0] if instance in components else ""
        return next((pin for prefix, pin in CLOCK_CELLS.items() if master.startswith(prefix)), None)

    def driver(net):
        for instance, pin in nets.get(net, []):
            if instance == "PIN" or (instance in components and pin in masters[components[instance][0]][3]):
                return instance, pin
        return None, None

    domains = {}

    def domain(net):
        seen = []
        while net not in domains and net not in seen:
            seen.append(net)
            instance, pin = driver(net)
            if instance == "PIN":
                domains[net] = pin
            elif instance and clock_input(instance):
                net = pins_of[instance].get(clock_input(instance))
                continue
            else:
                domains[net] = None
        result = domains.get(net)
        for visited in seen:
            domains[visited] = result
        return result

    def successors(net):
        found, queue, seen = [], [net], set()
        while queue:
            net = queue.pop()
            seen.add(net)
            for instance, pin in nets.get(net, []):
                if instance == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif instance in components and pin == "SI" and components[instance][0].startswith("SDFH"):
                    found.append((instance, pin))
                elif instance in components and components[instance][0].startswith(CHAIN_BUFFERS) and pin == "A":
                    queue.extend(n for p, n in pins_of[instance].items() if p == "Y" and n not in seen)
        return found

    ports = sorted(name for name in design["pins"] if re.fullmatch(r"scan_(in|out)\[\d+\]", name))
    expected = sorted(f"scan_{side}[{k}]" for side in ("in", "out") for k in range(len(CHAIN_DOMAINS)))
    report(ports == expected, "scan ports", f"{len(ports) // 2} scan_in and scan_out pairs"
           f" (specification {len(CHAIN_DOMAINS)})")

    scan_nets = [design["pins"][f"scan_in[{k}]"].get("net") if f"scan_in[{k}]" in design["pins"] else None
                 for k in range(len(CHAIN_DOMAINS))]
    stitched = design["scanchains"] or any(nets.get(net) and len(nets[net]) > 1 for net in scan_nets if net)
    if not stitched:
        report(False, "scan chains", "not stitched (no SCANCHAINS section and no scan_in port drives a cell)")
        return

    lengths = defaultdict(list)
    on_chains = set()
    for index, net in enumerate(scan_nets):
        members, problem = [], None
        while problem is None:
            found = successors(net) if net else []
            if len(found) != 1:
                problem = f"{'breaks' if not found else 'forks'} after {len(members)} flops"
            elif found[0][0] == "PIN":
                if found[0][1] != f"scan_out[{index}]":
                    problem = f"ends at {found[0][1]}"
                break
            elif found[0][0] in on_chains:
                problem = f"meets {found[0][0]} twice"
            else:
                members.append(found[0][0])
                on_chains.add(found[0][0])
                net = pins_of[found[0][0]].get("QN")
        clocks = {domain(pins_of[m].get("CLK")) for m in members}
        ok = problem is None and clocks == {CHAIN_DOMAINS[index]}
        lengths[CHAIN_DOMAINS[index]].append(len(members))
        report(ok, f"scan chain {index}", f"{len(members)} flops on {' '.join(sorted(map(str, clocks))) or 'no clock'}"
               f" (specification {CHAIN_DOMAINS[index]})" + (f", {problem}" if problem else ""))

    for clock, counts in sorted(lengths.items()):
        report(max(counts) - min(counts) <= 1, f"scan balance {clock}",
               f"chains of {min(counts)} to {max(counts)} flops (within one flop)")
    synchronizers = sorted(name for name in on_chains if SYNCHRONIZER.match(name))
    report(not synchronizers, "scan synchronizers", f"{len(synchronizers)} reset synchronizer flops on a chain"
           + (f": {' '.join(synchronizers[:2])}" if synchronizers else ""))
    missing = len(set(flops) - on_chains)
    report(missing == 0, "scan coverage", f"{missing} of {len(flops)} scan flops on no chain")
    print(f"exempt: {spares} spare_* flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms", "asap7", "lef"))
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.config)
        masters, sites = read_lefs(arguments.lef_dir)
        design = read_def(arguments.def_file)
    except (OSError, AttributeError, ValueError) as error:
        report(False, "inputs", f"cannot read: {error}")
        return 1
    unknown = sorted({c[0] for c in design["components"].values()} - set(masters))
    unknown += sorted({row[0] for row in design["rows"]} - set(sites))
    if design["missing"] or not design["die"] or not design["rows"] or unknown:
        report(False, "inputs", f"DEF sections missing {design['missing']}, die {design['die']}, "
               f"{len(design['rows'])} rows, masters or sites without LEF {unknown[:3]}")
        return 1

    halo = check_settings(settings)
    core = check_outline(design, sites)
    row_height = sites[design["rows"][0][0]][1]
    macro_boxes = check_macros(design, masters, core, settings, halo, row_height)
    check_pins(design)
    check_cells(design, masters, core, macro_boxes, halo)
    check_scan(design, masters)
    print(f"{'FLOORPLAN FAIL' if failures else 'FLOORPLAN PASS'}: {failures} checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
