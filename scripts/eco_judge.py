#!/usr/bin/env python3
"""Verdict of the ECO stage: timing against release 1.0's sign-off figures, and held wiring.

Setup at SS and hold at FF, over both modes, come from the stage's timing sessions on the 1.0
layout and on the ECO layout, both with the same extraction. The ECO layout fails when either is
more than the allowed loss below 1.0's sign-off figure, whatever the stage's own reading of 1.0
is. Every net of 1.0 that the stage did not list as changed must keep its DEF entry, wiring
included, byte for byte, and the supply nets' wiring must be unchanged.
"""

import argparse
import re
import sys


def timing(paths):
    figures = {}
    for path in paths:
        for label, mode, corner, kind, value in re.findall(
                r"^ECO TIMING (\S+) (\S+) (\S+) (\S+) ([-\d.]+|inf)$", open(path).read(), re.M):
            figures[(label, mode, corner, kind)] = float(value)
    return figures


def def_sections(path):
    """Entries of NETS by name, and the wiring lines of SPECIALNETS."""
    nets = {}
    special = []
    section = None
    name = None
    for line in open(path):
        if line.startswith("NETS "):
            section = "nets"
            continue
        if line.startswith("SPECIALNETS "):
            section = "special"
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "special":
            stripped = line.strip()
            if stripped.startswith(("+ ROUTED", "NEW", "+ FIXED", "+ COVER", "+ SHIELD")):
                special.append(stripped)
        elif section == "nets":
            match = re.match(r"^\s+- (\S+)", line)
            if match and name is None:
                name = match.group(1)
                entry = []
            if name is not None:
                entry.append(line)
                if line.rstrip().endswith(";"):
                    nets[name] = "".join(entry)
                    name = None
    return nets, special


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--timing", nargs="+", required=True, help="logs of the timing sessions")
    parser.add_argument("--setup-ps", type=float, required=True, help="1.0's sign-off setup slack at SS")
    parser.add_argument("--hold-ps", type=float, required=True, help="1.0's sign-off hold slack at FF")
    parser.add_argument("--loss-ps", type=float, required=True, help="largest allowed loss against those")
    parser.add_argument("--start-def", required=True, help="DEF of the rebuilt 1.0 layout")
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--changed", required=True, help="nets that the stage routed")
    parser.add_argument("--swept", required=True, help="cells that the stage swept")
    arguments = parser.parse_args()

    failures = []
    figures = timing(arguments.timing)
    readings = {}
    for label in ("base", "eco"):
        keys = {kind: [(mode, figures[(label, mode, corner, kind)]) for (name, mode, corner, k) in figures
                       if name == label and k == kind]
                for kind, corner in (("setup", "SS"), ("hold", "FF"), ("enable_setup", "SS"))}
        for kind, values in keys.items():
            if {mode for mode, _ in values} != {"func", "shift"}:
                print(f"ECO STAGE FAIL: the {label} layout's {kind} timing is missing for a mode")
                sys.exit(1)
        readings[label] = {kind: min(values, key=lambda item: item[1]) for kind, values in keys.items()}
        worst = readings[label]
        name = "1.0 layout" if label == "base" else "ECO layout"
        print(f"ECO: {name}: setup SS {worst['setup'][1]:+.1f} ps ({worst['setup'][0]}), "
              f"hold FF {worst['hold'][1]:+.1f} ps ({worst['hold'][0]}), "
              f"queue unit-gate enable setup SS {figures[(label, 'func', 'SS', 'enable_setup')]:+.1f} ps")

    setup_bar = arguments.setup_ps - arguments.loss_ps
    hold_bar = arguments.hold_ps - arguments.loss_ps
    print(f"ECO: bars from 1.0's sign-off figures ({arguments.setup_ps:+.1f} ps, {arguments.hold_ps:+.1f} ps): "
          f"setup at least {setup_bar:+.1f} ps, hold at least {hold_bar:+.1f} ps")
    eco = readings["eco"]
    if eco["setup"][1] < setup_bar:
        failures.append(f"setup SS {eco['setup'][1]:+.1f} ps is below {setup_bar:+.1f} ps")
    if eco["hold"][1] < hold_bar:
        failures.append(f"hold FF {eco['hold'][1]:+.1f} ps is below {hold_bar:+.1f} ps")

    # held wiring
    changed = {line.strip() for line in open(arguments.changed) if line.strip()}
    swept = [line.strip() for line in open(arguments.swept) if line.strip()]
    start_nets, start_special = def_sections(arguments.start_def)
    eco_nets, eco_special = def_sections(arguments.eco_def)

    def plain(name):
        return name.replace("\\", "")

    same = rerouted = 0
    moved = []
    for name, entry in start_nets.items():
        if name not in eco_nets:
            continue
        if eco_nets[name] == entry:
            same += 1
        elif plain(name) in changed:
            rerouted += 1
        else:
            moved.append(plain(name))
    removed = [plain(name) for name in start_nets if name not in eco_nets]
    added = [plain(name) for name in eco_nets if name not in start_nets]
    print(f"ECO: nets of 1.0: {same} held as they were, {rerouted} changed and routed again, "
          f"{len(removed)} removed with the swept cells; {len(added)} new nets")
    print(f"ECO: swept {len(swept)} cells: {' '.join(swept)}")
    if moved:
        failures.append(f"{len(moved)} nets of 1.0 that the stage did not change have other wiring: {' '.join(moved[:10])}")
    unlisted = [name for name in added if name not in changed]
    if unlisted:
        failures.append(f"new nets that the stage did not route: {' '.join(unlisted[:10])}")
    if start_special != eco_special:
        failures.append("the supply nets' wiring differs from 1.0's")
    else:
        print(f"ECO: supply wiring held: {len(start_special)} wiring statements as in 1.0")

    if failures:
        for failure in failures:
            print(f"ECO STAGE FAIL: {failure}")
        sys.exit(1)
    print(f"ECO STAGE PASS: setup SS {eco['setup'][1]:+.1f} ps and hold FF {eco['hold'][1]:+.1f} ps against "
          f"bars of {setup_bar:+.1f} and {hold_bar:+.1f} ps, every unchanged net of 1.0 held")


if __name__ == "__main__":
    main()
