#!/usr/bin/env python3
"""Places to close before the ECO's next try, from the routing session's faults.

A new cell whose pin the router could not reach, or whose own shapes or nets stay in a violation
against a held wire, gets its place closed over a few microns of its row, so that legalization
puts it elsewhere. Lines 'cell x0 y0 x1 y1' (database units) are added to the closed-site file;
the script prints how many and exits 1 when it finds nothing to close in a failed route.
"""

import argparse
import re
import sys

WIDEN = 2000


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", required=True, help="log of the routing session")
    parser.add_argument("--drc", required=True, help="violations left by the router")
    parser.add_argument("--cells", required=True, help="new cells and their boxes from the editing session")
    parser.add_argument("--closed", required=True, help="closed-site file to add to")
    arguments = parser.parse_args()

    boxes = {}
    for line in open(arguments.cells):
        name, *box = line.split()
        boxes[name] = list(map(int, box))

    def group(name):
        match = re.match(r"(spare_\d+_\d+)_", name)
        return match.group(1) if match else "eco"

    culprits = set()
    log = open(arguments.log).read()
    culprits.update(name for name in re.findall(r"No access point for ([^/\s]+)/", log) if name in boxes)
    culprits.update(name for name in re.findall(r"walled in[^:]*: (\S+)/", log) if name in boxes)

    try:
        report = open(arguments.drc).read()
    except FileNotFoundError:
        report = ""
    for sources, x0, y0, x1, y1 in re.findall(
            r"srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", report):
        x = (float(x0) + float(x1)) / 2 * 1000
        y = (float(y0) + float(y1)) / 2 * 1000
        named = [source.split(":", 1)[1] for source in sources.split()]
        direct = [name for name in named if name in boxes]
        if direct:
            culprits.update(direct)
            continue
        groups = {group(name) for name in named if name.startswith(("spare_", "eco_"))}
        candidates = [name for name in boxes if group(name) in groups] or list(boxes)
        nearest = min(candidates, key=lambda name: abs((boxes[name][0] + boxes[name][2]) / 2 - x)
                      + abs((boxes[name][1] + boxes[name][3]) / 2 - y))
        culprits.add(nearest)

    with open(arguments.closed, "a") as out:
        for name in sorted(culprits):
            x0, y0, x1, y1 = boxes[name]
            out.write(f"{name} {x0 - WIDEN} {y0} {x1 + WIDEN} {y1}\n")
    print(f"ECO: {len(culprits)} places closed for the next try: {' '.join(sorted(culprits))}")
    sys.exit(0 if culprits else 1)


if __name__ == "__main__":
    main()
