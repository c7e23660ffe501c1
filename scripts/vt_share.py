#!/usr/bin/env python3
"""Share of SLVT cells (names ending in _SL) among the standard cells of a netlist or DEF."""
import re
import sys
from collections import Counter

LIMIT = 28.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def masters(path):
    with open(path) as handle:
        text = handle.read()

    # a file cut short is refused, however many cells it holds
    if path.endswith(".def"):
        components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not components or not re.search(r"^END DESIGN", text, re.M):
            raise ValueError(f"{path} has no COMPONENTS section or no END DESIGN")
        names = re.findall(r"^\s*- \S+ (\S+)", components.group(2), re.M)
        if len(names) != int(components.group(1)):
            raise ValueError(f"{path} announces {components.group(1)} components and holds {len(names)}")
        return names
    if not re.search(r"^\s*endmodule", text, re.M):
        raise ValueError(f"{path} has no endmodule")
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)


def main():
    if len(sys.argv) != 2:
        print("VT SHARE FAIL: give one netlist (.v) or DEF")
        return 1
    try:
        names = masters(sys.argv[1])
    except (OSError, ValueError) as error:
        print(f"VT SHARE FAIL: {error}")
        return 1

    # flavours of logic cells, taps and fill aside
    flavours = Counter(re.search(r"_ASAP7_75t_(\w+)$", name).group(1) for name in names
                       if "_ASAP7_75t_" in name and not name.startswith(PHYSICAL))
    cells = sum(flavours.values())
    share = 100.0 * flavours["SL"] / cells if cells else 0.0
    print(f"FIGURE slvt_share_pct {share:.1f} ({flavours['SL']} of {cells} standard cells; "
          + ", ".join(f"{flavour} {count}" for flavour, count in sorted(flavours.items())) + ")")
    if not cells or share > LIMIT:
        print(f"VT SHARE FAIL: {share:.1f}% above the specification's {LIMIT:.0f}% or no cells found")
        return 1
    print(f"VT SHARE PASS: {share:.1f}% within the specification's {LIMIT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
