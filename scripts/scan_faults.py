#!/usr/bin/env python3
"""Plants each fault of a list in its own copy of a netlist, for the scan shift simulation's self-test."""
import argparse
import os
import re
import sys


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("chain "):
                chains.append([])
            elif line.startswith("  ") and chains:
                chains[-1].append(line.strip().replace("\\", ""))
    return chains


def instance(text, name):
    match = re.search(rf"^ \S+ \\?{re.escape(name)} +\((.*?)\);$", text, re.S | re.M)
    if not match:
        raise LookupError(f"no instance {name} in the netlist")
    return match


def shift_input(statement):
    return re.search(r"\.SI\(([^)]*)\)", statement.group(0))


def port_references(port):
    return re.compile(rf"(?<=[(\s]){re.escape(port)}(?=[)\s;,])")


def set_pin(text, statement, pin, net):
    source = re.search(rf"\.{pin}\(([^)]*)\)", statement.group(0))
    start = statement.start() + source.start(1)
    return text[:start] + net + text[statement.start() + source.end(1):]


def plant(text, chains, kind, values):
    if kind == "cut":
        # the middle flop of the chain takes a constant
        chain = chains[int(values[0])]
        return set_pin(text, instance(text, chain[len(chain) // 2]), "SI", "1'b0")

    if kind == "skip":
        # the middle flop takes the input of the flop two ahead of it, which leaves two flops out
        chain = chains[int(values[0])]
        middle = len(chain) // 2
        earlier = shift_input(instance(text, chain[middle - 2])).group(1)
        return set_pin(text, instance(text, chain[middle]), "SI", earlier)

    if kind == "exchange":
        # two flops a tenth of the chain apart trade their scan inputs
        chain = chains[int(values[0])]
        first, second = len(chain) // 3, len(chain) // 3 + len(chain) // 10
        nets = [shift_input(instance(text, chain[position])).group(1) for position in (first, second)]
        text = set_pin(text, instance(text, chain[first]), "SI", nets[1])
        return set_pin(text, instance(text, chain[second]), "SI", nets[0])

    if kind == "hold":
        # the middle flop keeps its functional input while the chain shifts
        chain = chains[int(values[0])]
        return set_pin(text, instance(text, chain[len(chain) // 2]), "SE", "1'b0")

    if kind == "gate":
        # The first clock gate in the netlist ignores scan_en. A spare gate drives nothing, so it
        # is passed over.
        statement = next((match for match in re.finditer(r"^ ICG\S+ (\S+) +\((.*?)\);$", text, re.S | re.M)
                          if not match.group(1).startswith("spare_")), None)
        if not statement:
            raise LookupError("no clock gate in the netlist")
        return set_pin(text, statement, "SE", "1'b0")

    if kind == "swap":
        first, second = (f"scan_out[{value}]" for value in values)
        exchange = {first: second, second: first}
        pattern = re.compile(rf"(?<=[(\s])({re.escape(first)}|{re.escape(second)})(?=[)\s;,])")
        body = text.index(");") + 2
        return text[:body] + pattern.sub(lambda match: exchange[match.group(1)], text[body:])

    if kind == "invert":
        # an inverter in front of the port
        port = f"scan_out[{values[0]}]"
        body = text.index(");") + 2
        text = text[:body] + port_references(port).sub("scan_fault_net", text[body:])
        text = text.replace("endmodule", f" INVx1_ASAP7_75t_R scan_fault_inverter (.A(scan_fault_net),\n"
                                         f"    .Y({port}));\nendmodule")
        return text.replace(" wire ", " wire scan_fault_net;\n wire ", 1)

    raise LookupError(f"unknown fault kind {kind}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chain_file")
    parser.add_argument("--faults", default="tests/cases/scan_faults.txt")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    with open(arguments.netlist) as handle:
        original = handle.read()
    chains = read_chains(arguments.chain_file)
    with open(arguments.faults) as handle:
        faults = [line.split("|") for line in handle if line.strip() and not line.startswith("#")]

    failed = False
    for index, (name, command) in enumerate(faults):
        kind, *values = command.split()
        try:
            damaged = plant(original, chains, kind, values)
        except (LookupError, IndexError, ValueError) as error:
            print(f"FAIL fault '{name.strip()}': {error}")
            failed = True
            continue
        if damaged == original:
            print(f"FAIL fault '{name.strip()}': the netlist did not change")
            failed = True
            continue
        path = os.path.join(arguments.out, f"fault_{index}.v")
        with open(path, "w") as handle:
            handle.write(damaged)
        print(f"{path}|{name.strip()}|{command.strip()}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
