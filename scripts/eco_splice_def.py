#!/usr/bin/env python3
"""The placed ECO layout's DEF with the wiring of the changed nets from the routing session.

Only the NETS entries of the listed nets are replaced; every other line of the placed DEF, and so
every other net's wiring, stays byte for byte as it was.
"""

import argparse
import re
import sys


def fail(message):
    print(f"ECO SPLICE FAIL: {message}")
    sys.exit(1)


def net_entries(lines):
    """Name -> (first, last) line index of each entry of the NETS section."""
    entries = {}
    inside = False
    name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"^\s+- (\S+)", line)
        if match and name is None:
            name = match.group(1)
            first = index
        if name is not None and line.rstrip().endswith(";"):
            entries[name] = (first, index)
            name = None
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="names of the changed nets, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    placed = open(arguments.placed).read().split("\n")
    routed = open(arguments.routed).read().split("\n")
    names = [line.strip() for line in open(arguments.nets) if line.strip()]
    placed_entries = net_entries(placed)
    routed_entries = net_entries(routed)

    def def_name(name):
        return re.sub(r"([\[\]/])", r"\\\1", name)

    replacements = {}
    for name in names:
        key = def_name(name) if def_name(name) in placed_entries else name
        if key not in placed_entries or key not in routed_entries:
            fail(f"net {name} is missing from the {'placed' if key not in placed_entries else 'routed'} DEF")
        first, last = routed_entries[key]
        entry = routed[first:last + 1]
        if not any("ROUTED" in line for line in entry):
            fail(f"net {name} has no wiring in the routed DEF")
        replacements[placed_entries[key][0]] = (placed_entries[key][1], entry)

    out = []
    index = 0
    while index < len(placed):
        if index in replacements:
            last, entry = replacements[index]
            out.extend(entry)
            index = last + 1
        else:
            out.append(placed[index])
            index += 1
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(out))
    print(f"ECO: wiring of {len(replacements)} changed nets taken into {arguments.out}")


if __name__ == "__main__":
    main()
