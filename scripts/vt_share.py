#!/usr/bin/env python3
"""Share of SLVT cells (names ending in _SL) among the standard cells of a netlist or DEF."""
import re
import sys
from collections import Counter

LIMIT = 28.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def instances(path):
    """Instance and master of each component of a DEF, or of each kit cell of a netlist."""
    with open(path) as handle:
        text = handle.read()

    # a file cut short is refused, however many cells it holds
    if path.endswith(".def"):
        components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not components or not re.search(r"^END DESIGN", text, re.M):
            raise ValueError(f"{path} has no COMPONENTS section or no END DESIGN")
        found = re.findall(r"^\s*- (\S+) (\S+)", components.group(2), re.M)
        if len(found) != int(components.group(1)):
            raise ValueError(f"{path} announces {components.group(1)} components and holds {len(found)}")
        return found
    if not re.search(r"^\s*endmodule", text, re.M):
        raise ValueError(f"{path} has no endmodule")
    return [(name, master) for master, name in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(", text, re.M)]


def main():
    if len(sys.argv) != 2:
        print("VT SHARE FAIL: give one netlist (.v) or DEF")
        return 1
    try:
        found = instances(sys.argv[1])
    except (OSError, ValueError) as error:
        print(f"VT SHARE FAIL: {error}")
        return 1

    # flavours of logic cells, taps and fill aside; spare cells count like any other
    logic = [(name, master) for name, master in found if "_ASAP7_75t_" in master and not master.startswith(PHYSICAL)]
    flavours = Counter(re.search(r"_ASAP7_75t_(\w+)$", master).group(1) for _, master in logic)
    spares = sum(1 for name, _ in logic if name.startswith("spare_"))
    cells = sum(flavours.values())
    share = 100.0 * flavours["SL"] / cells if cells else 0.0
    print(f"FIGURE slvt_share_pct {share:.1f} ({flavours['SL']} of {cells} standard cells; "
          + ", ".join(f"{flavour} {count}" for flavour, count in sorted(flavours.items()))
          + f"; {spares} spare_* cells among them)")
    if not cells or share > LIMIT:
        print(f"VT SHARE FAIL: {share:.1f}% above the specification's {LIMIT:.0f}% or no cells found")
        return 1
    print(f"VT SHARE PASS: {share:.1f}% within the specification's {LIMIT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
