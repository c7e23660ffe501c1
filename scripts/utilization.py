#!/usr/bin/env python3
"""Starting utilization of the outline from the synthesized netlist, and cell utilization and row fill of a layout."""
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_settings import number, read_settings  # noqa: E402

MACROS = ("fakeram_256x128", "fakeregfile_64x64")


def read_lefs(directory):
    masters, sites = {}, {}
    for path in sorted(glob.glob(os.path.join(directory, "*.lef"))):
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^SITE (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            kind = re.search(r"CLASS ([A-Z ]+?)\s*;", match.group(2)).group(1)
            masters[match.group(1)] = (kind, float(size.group(1)) * float(size.group(2)))
    return masters, sites


def netlist_masters(path):
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^\s*endmodule", text, re.M):
        raise ValueError(f"{path} has no endmodule")
    pattern = r"^\s*(\w+_ASAP7_75t_\w+|" + "|".join(MACROS) + r")\s+\S+\s*\("
    return re.findall(pattern, text, re.M)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    statements = len(re.findall(r"^ROW ", text, re.M))
    if len(rows) != statements:
        raise ValueError(f"{statements - len(rows)} of {statements} ROW statements can't be read")
    if not re.search(r"^END DESIGN", text, re.M):
        raise ValueError(f"{path} has no END DESIGN")
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    found = re.findall(r"^\s*- (\S+) (\S+)", components.group(2), re.M)
    if len(found) != int(components.group(1)):
        raise ValueError(f"COMPONENTS announces {components.group(1)} and holds {len(found)}")
    spares = sum(1 for name, _ in found if name.startswith("spare_"))
    return units, rows, [master for _, master in found], spares


def core_box(units, rows, sites):
    """Bounding box of the rows, in um, and the site of the first row."""
    edges = []
    for site, x, y, columns, count, step_x, step_y in rows:
        width, height = sites[site]
        x, y = int(x) / units, int(y) / units
        edges.append((x, y, x + max(int(columns) * int(step_x) / units, width),
                      y + max(int(count) * int(step_y) / units, height)))
    box = (min(e[0] for e in edges), min(e[1] for e in edges), max(e[2] for e in edges), max(e[3] for e in edges))
    return box, sites[rows[0][0]]


def row_area(units, rows, sites):
    """Area of the rows' sites, in um2. The floorplan cuts the rows away under the macros and their
    halos, so this is the area the placer can fill."""
    area = 0.0
    for site, _, _, columns, count, _, _ in rows:
        width, height = sites[site]
        area += int(columns) * int(count) * width * height
    return area


def placed_areas(placed, masters):
    """Placed area by kind: cells (taps and spares in), of them taps, fill and decap, macros."""
    kinds = {"cells": 0.0, "taps": 0.0, "fill": 0.0, "macros": 0.0}
    for name in placed:
        kind, area = masters[name]
        group = {"BLOCK": "macros", "CORE SPACER": "fill"}.get(kind, "cells")
        kinds[group] += area
        if kind == "CORE WELLTAP":
            kinds["taps"] += area
    return kinds


def read_targets(path):
    """Starting utilization and placement density of a configuration in percent, and the lowest
    starting utilization that a derivative's area goal admits (None where it sets none)."""
    settings = read_settings(path)
    lowest = number(settings, "TXS_MIN_UTILIZATION") if "TXS_MIN_UTILIZATION" in settings else None
    return number(settings, "TXS_UTILIZATION"), 100.0 * number(settings, "PLACE_DENSITY"), lowest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="layout whose core and cells are measured")
    parser.add_argument("--netlist", required=True, help="synthesized netlist that the outline was made from")
    parser.add_argument("--own-netlist", help="the layout's own synthesized netlist, where the outline came from another")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms", "asap7", "lef"))
    arguments = parser.parse_args()

    try:
        masters, sites = read_lefs(arguments.lef_dir)
        units, rows, placed, spares = read_def(arguments.def_file)
        synthesized = netlist_masters(arguments.netlist)
        own = netlist_masters(arguments.own_netlist) if arguments.own_netlist else []
        start_target_pct, density_pct, lowest_pct = read_targets(arguments.config)
    except (OSError, AttributeError, ValueError) as error:
        print(f"UTILIZATION FAIL: inputs can't be read ({error})")
        return 1
    unknown = sorted(set(placed + synthesized + own) - set(masters)) + sorted({row[0] for row in rows} - set(sites))
    if not rows or not placed or not synthesized or (arguments.own_netlist and not own) or unknown:
        print(f"UTILIZATION FAIL: {len(rows)} rows, {len(placed)} components, {len(synthesized)} netlist cells, "
              f"masters or sites without LEF {unknown[:3]}")
        return 1

    box, (site_width, row_height) = core_box(units, rows, sites)
    core_width, core_height = box[2] - box[0], box[3] - box[1]
    core_area = core_width * core_height

    # Starting utilization: plain flops count as their scan twins, which replace them after the
    # floorplan. The core is rounded up to whole sites and rows, so it may fall short of the target
    # by that rounding and no more.
    def twin(name):
        scan = re.sub(r"^DFFHQN(x\d)", r"SDFH\1", name)
        return scan if scan in masters else name

    netlist_cells = sum(masters[twin(name)][1] for name in synthesized if masters[name][0] != "BLOCK")
    netlist_macros = sum(masters[name][1] for name in synthesized if masters[name][0] == "BLOCK")
    start_pct = 100.0 * (netlist_cells + netlist_macros) / core_area
    rounded_core = (core_width + site_width) * (core_height + row_height)
    start_floor_pct = start_target_pct * core_area / rounded_core
    print(f"FIGURE start_utilization_pct {start_pct:.2f} (cells {netlist_cells:.0f} um2, flops as scan flops, and "
          f"macros {netlist_macros:.0f} um2 over a core of {core_width:.3f} x {core_height:.3f} um)")

    # A layout in an outline made from another netlist prints its own netlist's figure beside it,
    # and a derivative's beside the lowest starting utilization of its area goal as well.
    if arguments.own_netlist:
        own_cells = sum(masters[twin(name)][1] for name in own if masters[name][0] != "BLOCK")
        own_macros = sum(masters[name][1] for name in own if masters[name][0] == "BLOCK")
        own_pct = 100.0 * (own_cells + own_macros) / core_area
        goal = f" and TXS_MIN_UTILIZATION {lowest_pct:g}%" if lowest_pct is not None else ""
        print(f"FIGURE own_start_utilization_pct {own_pct:.2f} (the layout's own netlist, cells {own_cells:.0f} um2 "
              f"and macros {own_macros:.0f} um2, beside {start_pct:.2f}% of the netlist the outline was made "
              f"from{goal})")

    # cell utilization of the layout, taps and spare cells in and fill and decap aside, over the core
    # less the macros
    kinds = placed_areas(placed, masters)
    free_area = core_area - kinds["macros"]
    cell_pct = 100.0 * kinds["cells"] / free_area
    print(f"FIGURE cell_utilization_pct {cell_pct:.2f} (cells {kinds['cells']:.0f} um2, of them taps "
          f"{kinds['taps']:.0f} um2, over the core less macros, {free_area:.0f} um2; fill and decap "
          f"{kinds['fill']:.0f} um2 aside; {spares} spare_* cells among the cells)")

    # Row fill counts the halos as taken, as the placer sees them.
    rows_area = row_area(units, rows, sites)
    row_pct = 100.0 * kinds["cells"] / rows_area
    print(f"FIGURE row_fill_pct {row_pct:.2f} (the same cells over the rows, {rows_area:.0f} um2, which leave out "
          f"the macros and their halos; at most the placement density of {density_pct:g}%)")

    misses = []
    if not start_floor_pct <= start_pct <= start_target_pct:
        misses.append(f"starting utilization {start_pct:.2f}% is outside {start_floor_pct:.2f}% to "
                      f"{start_target_pct:g}% (the specification's {start_target_pct:g}%, core rounded up "
                      f"to whole sites and rows)")
    if lowest_pct is not None and start_target_pct < lowest_pct:
        misses.append(f"the configuration's starting utilization of {start_target_pct:g}% is below "
                      f"TXS_MIN_UTILIZATION {lowest_pct:g}%, the lowest that the area goal admits")
    if abs(kinds["macros"] - netlist_macros) > 0.01:
        misses.append(f"the layout holds {kinds['macros']:.0f} um2 of macros and the netlist {netlist_macros:.0f} um2")

    # The placer spreads cells to the flow's density; a layout that outgrows it has lost its room.
    if cell_pct > density_pct:
        misses.append(f"cell utilization {cell_pct:.2f}% is above the placement density of {density_pct:g}%")
    if row_pct > density_pct:
        misses.append(f"row fill {row_pct:.2f}% is above the placement density of {density_pct:g}%")
    for miss in misses:
        print(f"UTILIZATION FAIL: {miss}")
    if misses:
        return 1
    print(f"UTILIZATION PASS: starting utilization {start_pct:.2f}% (target {start_target_pct:g}%), "
          f"cell utilization {cell_pct:.2f}% (at most {density_pct:g}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
