#!/usr/bin/env python3
"""Changed logic cone of one cell pin between two synthesized netlists of the same design.

Both netlists are read flat. Every net gets a structural signature: a port, a register or macro
output, a constant, or a combinational cell's type with the signatures of its inputs. The cone of
the pin in the new netlist is walked back from the pin; a net whose signature exists in the old
netlist, or a port's net, is taken from there and ends the walk, and every other cell of the cone
is new. Taking a port's net relies on the change leaving every port's function as it was, which
the equivalence checks of the changed layout prove. The
result is a Tcl file that the ECO stage sources: the new cells with their connections, the old
net that each kept input comes from, and the old driver of the pin, from which the stage sweeps
the gates that lose their last load.
"""

import argparse
import re
import sys
from collections import defaultdict

# cells whose outputs start a cone: registers, clock gates, latches, macros, ties
BOUNDARY = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram|fakeregfile)")
TIE = re.compile(r"^TIE(HI|LO)")


def fail(message):
    print(f"ECO CONE FAIL: {message}")
    sys.exit(1)


def pin_directions(lef_files):
    """Cell -> pin -> direction, from the LEF macros."""
    directions = defaultdict(dict)
    for path in lef_files:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].split()[0] + (text[text.index(" "):].strip() if " " in text[1:] else "")
    return text.replace(" ", "")


def read_netlist(path, directions):
    """Instances {name: (cell, {pin: net})}, ports {name: direction} and drivers {net: (inst, pin)}."""
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"{path} holds no module")
    body = module.group(3)

    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction

    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w\[\]\.]*)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s*(?:\[\d+\])?|[^()\s]+)\s*\)")
    for cell, name, pins in statement.findall(body):
        if cell in ("input", "output", "wire", "assign", "module"):
            continue
        name = name[1:] if name.startswith("\\") else name
        instances[name] = (cell, {pin: net_name(net) for pin, net in connection.findall(pins)})
    if not instances:
        fail(f"{path} holds no instances")

    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell not in directions:
            fail(f"{path}: no LEF view of {cell} ({name})")
        for pin, net in pins.items():
            if directions[cell].get(pin) == "OUTPUT":
                drivers[net] = (name, pin)
    return instances, ports, drivers


class Signatures:
    """Structural signature of each net, as a small integer for each distinct structure."""

    def __init__(self, instances, ports, drivers, directions):
        self.instances = instances
        self.ports = ports
        self.drivers = drivers
        self.directions = directions
        self.ids = {}
        self.memo = {}

    def intern(self, key):
        return self.ids.setdefault(key, len(self.ids))

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            key, pending = self.key(current)
            if pending:
                stack.extend(pending)
                continue
            self.memo[current] = self.intern(key)
            stack.pop()
        return self.memo[net]

    def inputs(self, inst):
        cell, pins = self.instances[inst]
        return sorted((pin, net) for pin, net in pins.items() if self.directions[cell].get(pin) == "INPUT")

    def key(self, net):
        if self.ports.get(net) == "input":
            return ("port", net), []
        if net not in self.drivers:
            return ("undriven", net), []
        inst, pin = self.drivers[net]
        cell = self.instances[inst][0]
        if TIE.match(cell):
            return ("const", TIE.match(cell).group(1)), []
        if BOUNDARY.match(cell):
            return ("register", inst, pin), []
        pending = [source for _, source in self.inputs(inst) if source not in self.memo]
        if pending:
            return None, pending
        return ("gate", cell, pin, tuple((name, self.memo[source]) for name, source in self.inputs(inst))), []


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="netlist of the layout's synthesis")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL's synthesis")
    parser.add_argument("--pin", required=True, help="INSTANCE/PIN whose cone changed, in both netlists")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with every cell's pins")
    parser.add_argument("--prefix", default="eco_", help="start of the new cells' and nets' names")
    parser.add_argument("--out", required=True, help="Tcl file of the change")
    arguments = parser.parse_args()

    directions = pin_directions(arguments.lef)
    old = read_netlist(arguments.old, directions)
    new = read_netlist(arguments.new, directions)
    instance, pin = arguments.pin.rsplit("/", 1)
    for label, (instances, _, _) in (("old", old), ("new", new)):
        if instance not in instances or pin not in instances[instance][1]:
            fail(f"the {label} netlist has no pin {arguments.pin}")
    old_root = old[0][instance][1][pin]
    new_root = new[0][instance][1][pin]

    # Signatures share one table, so equal structures get equal numbers in both netlists.
    old_signatures = Signatures(*old, directions)
    new_signatures = Signatures(*new, directions)
    new_signatures.ids = old_signatures.ids
    by_signature = {}
    for net in old[2]:
        by_signature.setdefault(old_signatures.of(net), net)
    for net, direction in old[1].items():
        if direction == "input":
            by_signature.setdefault(old_signatures.of(net), net)

    if new_signatures.of(new_root) == old_signatures.of(old_root):
        fail(f"the cone of {arguments.pin} is the same in both netlists")

    # Walk the new cone: kept nets end it, new gates are copied.
    new_cells = []
    kept = {}
    seen = set()
    stack = [new_root]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        signature = new_signatures.of(net)
        if net != new_root and signature in by_signature:
            kept[net] = by_signature[signature]
            continue
        # A port keeps its function through the change, however synthesis drew its logic.
        if net != new_root and net in new[1] and net in old[1]:
            kept[net] = net
            continue
        if net not in new[2]:
            fail(f"net {net} of the new cone has no driver and no match in the old netlist")
        inst, _ = new[2][net]
        cell, pins = new[0][inst]
        if BOUNDARY.match(cell) or TIE.match(cell):
            fail(f"net {net} of the new cone comes from {inst} ({cell}), which the old netlist lacks")
        new_cells.append(inst)
        stack.extend(source for _, source in new_signatures.inputs(inst))

    # old cone, for the report
    old_cone = set()
    stack = [old_root]
    while stack:
        net = stack.pop()
        if net not in old[2]:
            continue
        inst, _ = old[2][net]
        cell = old[0][inst][0]
        if inst in old_cone or BOUNDARY.match(cell) or TIE.match(cell):
            continue
        old_cone.add(inst)
        stack.extend(source for _, source in old_signatures.inputs(inst))

    # The layout may have removed a buffer that synthesis drew, so a kept net also names the
    # nets ahead of its buffers, in order, and the stage takes the first that the layout has.
    def upstream(net):
        names = [net]
        while net in old[2]:
            inst, _ = old[2][net]
            cell, pins = old[0][inst]
            if not cell.startswith("BUF"):
                break
            net = pins["A"]
            names.append(net)
        return " ".join(tcl_word(name) for name in names)

    def eco_net(net):
        if net == new_root:
            return ("root", tcl_word(old_root))
        if net in kept:
            return ("old", "{" + upstream(kept[net]) + "}")
        return ("new", tcl_word(arguments.prefix + re.sub(r"[^\w]", "_", net).strip("_")))

    with open(arguments.out, "w") as out:
        out.write(f"# Generated by scripts/eco_cone.py: the cone of {arguments.pin} in {arguments.new}\n")
        out.write(f"# against {arguments.old}. Do not edit.\n")
        out.write(f"set eco_pin {tcl_word(arguments.pin)}\n")
        out.write(f"set eco_root_net {tcl_word(old_root)}\n")
        out.write(f"set eco_old_cone_cells {len(old_cone)}\n")
        out.write("set eco_cells {\n")
        for inst in sorted(new_cells):
            cell, pins = new[0][inst]
            name = arguments.prefix + re.sub(r"[^\w]", "_", inst).strip("_")
            connections = " ".join(
                f"{{{pin} {kind} {net}}}" for pin, (kind, net) in sorted(
                    (pin, eco_net(net)) for pin, net in pins.items()))
            out.write(f"  {{{name} {cell} {{{connections}}}}}\n")
        out.write("}\n")
    print(f"ECO CONE: {arguments.pin}: {len(new_cells)} new cells, {len(kept)} inputs kept from the old netlist, "
          f"old cone {len(old_cone)} cells, old driver net {old_root}")
    for net, old_net in sorted(kept.items()):
        print(f"ECO CONE: kept {net} -> {old_net}")
    for inst in sorted(new_cells):
        cell, pins = new[0][inst]
        print(f"ECO CONE: new {inst} {cell} " + " ".join(f"{pin}={net}" for pin, net in sorted(pins.items())))


if __name__ == "__main__":
    main()
