#!/usr/bin/env python3
"""The own checks on damaged copies of the layout and on written inputs, from a list of faults."""
import argparse
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import utilization  # noqa: E402

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SPARE = "spare_"


def components(text):
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    return match.start(2), match.end(2), match.group(2)


def logic_cell(master):
    return "_ASAP7_75t_" in master and not master.startswith(PHYSICAL)


# edits of a copy
def bypass_gates(text):
    """Every clock gate of a netlist becomes a buffer from its CLK to its GCLK net; a spare gate,
    whose output is open, stays as it is."""
    def buffer(match):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        if not pins.get("GCLK", "").strip():
            return match.group(0)
        return f"BUFx2_ASAP7_75t_R {match.group(2)} (.A({pins['CLK']}), .Y({pins['GCLK']}));"
    text, count = re.subn(r"\b(ICG\w+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);", buffer, text, flags=re.S)
    if not count:
        raise ValueError("no clock gate found")
    return text


def tie_gates(text):
    """Every clock gate's enable comes from one tie-high cell."""
    text, count = re.subn(r"(\bICG\w+_ASAP7_75t_\w+\s+\S+\s*\(.*?\.ENA\()[^()]*(\))",
                          r"\1selftest_one\2", text, flags=re.S)
    if not count:
        raise ValueError("no clock gate found")
    text = re.sub(r"^(\s*)wire ", r"\1wire selftest_one;\n\1wire ", text, count=1, flags=re.M)
    return re.sub(r"^(\s*)endmodule", r"\1TIEHIx1_ASAP7_75t_R selftest_tie (.H(selftest_one));\n\1endmodule",
                  text, count=1, flags=re.M)


def ungate_flops(text, percent):
    """Moves the given share of a netlist's flops onto the clock port, past every clock gate, spare
    flops aside."""
    pattern = re.compile(r"\b((?:DFF|SDF)\w+_ASAP7_75t_\w+\s+(\S+)\s*\()(.*?)\);", re.S)
    flops = [match for match in pattern.finditer(text) if not match.group(2).startswith(SPARE)]
    wanted = math.ceil(percent / 100.0 * len(flops))
    if not wanted:
        raise ValueError("no flop to move")
    pieces, last = [], 0
    for match in flops[:wanted]:
        pins = re.sub(r"\.CLK\([^()]*\)", ".CLK(clk)", match.group(3))
        pieces += [text[last:match.start()], match.group(1), pins, ");"]
        last = match.end()
    return "".join(pieces) + text[last:]


def tied_flops(text, name, percent):
    """Adds scan flops, the given share of a netlist's flops, with their clock and inputs on a tie-low
    cell and their outputs open, as spare flops are left. They are named NAME_0, NAME_1 and so on."""
    flops = len(re.findall(r"\b(?:DFF|SDF)\w+_ASAP7_75t_\w+\s+\S+\s*\(", text))
    count = math.ceil(percent / 100.0 * flops)
    if not count or re.search(rf"^\s*\w+ {re.escape(name)}_", text, re.M):
        raise ValueError(f"no flop to add, or the netlist already holds {name}_*")
    low = f"{name}_low"
    cells = f" TIELOx1_ASAP7_75t_R {name}_tie (.L({low}));\n" + "".join(
        f" SDFHx1_ASAP7_75t_R {name}_{index} (.CLK({low}), .D({low}), .SE({low}), .SI({low}), .QN());\n"
        for index in range(count))
    text = re.sub(r"^(\s*)wire ", lambda match: f"{match.group(1)}wire {low};\n{match.group(0)}", text, count=1,
                  flags=re.M)
    return re.sub(r"^(\s*)endmodule", lambda match: cells + match.group(0), text, count=1, flags=re.M)


def spare_flops(path, edit):
    """Spare flops of a netlist, and those that a tied-flops edit with a spare_ name adds to it."""
    with open(path) as handle:
        text = handle.read()
    count = len(re.findall(r"\b(?:DFF|SDF)\w+_ASAP7_75t_\w+\s+\\?spare_\S*\s*\(", text))
    words = edit.split()
    if words[0] == "tied-flops" and words[1].startswith("spare_"):
        flops = len(re.findall(r"\b(?:DFF|SDF)\w+_ASAP7_75t_\w+\s+\S+\s*\(", text))
        count += math.ceil(float(words[2]) / 100.0 * flops)
    return count


def make_slvt(text, percent):
    """Renames logic cells of a DEF to SLVT until the SLVT share is the given percentage."""
    start, end, body = components(text)
    lines = body.split("\n")
    entries = [(index, re.match(r"^\s*- \S+ (\S+)", line)) for index, line in enumerate(lines)]
    cells = [(index, match.group(1)) for index, match in entries if match and logic_cell(match.group(1))]
    already = sum(1 for _, master in cells if master.endswith("_SL"))
    wanted = math.floor(percent / 100.0 * len(cells))
    for index, master in cells:
        if already >= wanted:
            break
        if not master.endswith("_SL"):
            lines[index] = lines[index].replace(f" {master} ", f" {re.sub(r'_[A-Z]+$', '_SL', master)} ", 1)
            already += 1
    return text[:start] + "\n".join(lines) + text[end:]


def shrink_rows(text, percent):
    """Drops the rows in the top part of the core, so the same cells have a smaller outline."""
    rows = [(match.group(0), int(match.group(1))) for match in
            re.finditer(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*\n", text, re.M)]
    low, high = min(y for _, y in rows), max(y for _, y in rows)
    cut = high - (high - low) * percent / 100.0
    dropped = [line for line, y in rows if y > cut]
    if not dropped:
        raise ValueError("no row to drop")
    for line in dropped:
        text = text.replace(line, "", 1)
    return text


def add_cells(text, percent, lef_dir):
    """Copies placed logic cells until the cell utilization reaches the given percentage."""
    masters, sites = utilization.read_lefs(lef_dir)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    box, _ = utilization.core_box(units, rows, sites)
    start, end, body = components(text)
    statements = re.findall(r"^\s*- \S+ (\S+) (.*?;)\s*$", body, re.M | re.S)
    macros = sum(masters[master][1] for master, _ in statements if masters[master][0] == "BLOCK")
    cells = [(master, rest) for master, rest in statements if masters[master][0] == "CORE"]
    area = sum(masters[master][1] for master, _ in cells)
    wanted = percent / 100.0 * ((box[2] - box[0]) * (box[3] - box[1]) - macros)
    copies = []
    while area < wanted:
        master, rest = cells[len(copies) % len(cells)]
        copies.append(f"    - selftest_copy_{len(copies)} {master} {rest}")
        area += masters[master][1]
    count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1)) + len(copies)
    text = text[:start] + body + "\n".join(copies) + "\n" + text[end:]
    return re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count} ;", text, count=1, flags=re.M)


def percent_of(value, config):
    """A percentage, or 'density+N': N points over the configuration's placement density."""
    if value.startswith("density+"):
        return utilization.read_targets(config)[1] + float(value[len("density+"):])
    return float(value)


# edits of a configuration, which the copy includes before its own lines
CONFIG_EDITS = ("setting", "density-under-row-fill", "config-line")


def density_under_row_fill(arguments):
    """A placement density between the layout's cell utilization and its row fill, in the open
    ranges, so that only the row fill is over it."""
    masters, sites = utilization.read_lefs(arguments.lef_dir)
    units, rows, placed, _ = utilization.read_def(arguments.def_file)
    box, _ = utilization.core_box(units, rows, sites)
    kinds = utilization.placed_areas(placed, masters)
    cell_pct = 100.0 * kinds["cells"] / ((box[2] - box[0]) * (box[3] - box[1]) - kinds["macros"])
    row_pct = 100.0 * kinds["cells"] / utilization.row_area(units, rows, sites)
    density = round((cell_pct + row_pct) / 200.0, 4)
    if not cell_pct < 100.0 * density < row_pct:
        raise ValueError(f"no density between {cell_pct:.2f}% and {row_pct:.2f}%")
    return f"export PLACE_DENSITY = {density}"


def config_copy(edit, out, arguments):
    """A configuration that includes the given one and then changes it."""
    kind, *values = edit.split()
    if kind == "setting":
        line = f"export {values[0]} = {' '.join(values[1:])}"
    elif kind == "density-under-row-fill":
        line = density_under_row_fill(arguments)
    else:
        line = edit[len(kind):].strip()
    # real paths, since the build folder may be a link and ".." follows the link's target
    relative = os.path.relpath(os.path.realpath(arguments.config), os.path.dirname(os.path.realpath(out)))
    with open(out, "w") as handle:
        handle.write(f"include $(dir $(DESIGN_CONFIG)){relative}\n{line}\n")
    return out


def truncate(text, percent):
    return text[:int(len(text) * percent / 100.0)]


# one fault
def damaged_copy(source, edit, out, arguments):
    with open(source) as handle:
        original = handle.read()
    kind, *values = edit.split()
    if kind == "bypass-gates":
        damaged = bypass_gates(original)
    elif kind == "tie-gates":
        damaged = tie_gates(original)
    elif kind == "ungate-flops":
        damaged = ungate_flops(original, float(values[0]))
    elif kind == "tied-flops":
        damaged = tied_flops(original, values[0], float(values[1]))
    elif kind == "slvt":
        damaged = make_slvt(original, float(values[0]))
    elif kind == "shrink-rows":
        damaged = shrink_rows(original, float(values[0]))
    elif kind == "add-cells":
        damaged = add_cells(original, percent_of(values[0], arguments.config), arguments.lef_dir)
    elif kind == "break-row":
        damaged = re.sub(r"^(ROW \S+ \S+ -?\d+) .*$", r"\1 ;", original, count=1, flags=re.M)
    elif kind == "truncate":
        damaged = truncate(original, float(values[0]))
    else:
        raise ValueError(f"unknown edit {kind}")
    if damaged == original:
        raise ValueError("the edit changes nothing")
    with open(out, "w") as handle:
        handle.write(damaged)
    return out


def command(check, edit, index, arguments):
    """The check's command line and environment for one fault."""
    python = sys.executable
    base = os.path.join(arguments.out, f"{check}_{index}")
    environment = dict(os.environ)
    if check == "gated-flops":
        environment["DESIGN_FILE"] = damaged_copy(arguments.netlist, edit, base + ".v", arguments)
        return ["openroad", "-exit", "-no_splash", "-threads", "4", os.path.join(SCRIPTS, "gated_flops.tcl")], \
            environment
    if check == "vt-share":
        return [python, os.path.join(SCRIPTS, "vt_share.py"),
                damaged_copy(arguments.def_file, edit, base + ".def", arguments)], environment
    if check == "utilization":
        if edit.split()[0] in CONFIG_EDITS:
            def_file, config = arguments.def_file, config_copy(edit, base + ".mk", arguments)
        else:
            def_file, config = damaged_copy(arguments.def_file, edit, base + ".def", arguments), arguments.config
        return [python, os.path.join(SCRIPTS, "utilization.py"), def_file, "--netlist", arguments.synth_netlist,
                "--config", config, "--lef-dir", arguments.lef_dir], environment
    if check == "power-ratio":
        kind, *logs = edit.split()
        if kind != "logs" or len(logs) != 3:
            raise ValueError("power-ratio takes 'logs FULL QUARTER IDLE'")
        full, quarter, idle = (os.path.join(arguments.cases, log) for log in logs)
        return [python, os.path.join(SCRIPTS, "power_ratio.py"), "--full", full, "--quarter", quarter,
                "--idle", idle], environment
    if check == "vcd-activity":
        kind, dump, scope, start, end = edit.split()
        if kind != "window":
            raise ValueError("vcd-activity takes 'window VCD SCOPE START_NS END_NS'")
        if os.path.exists(base + ".activity"):
            os.remove(base + ".activity")
        return [python, os.path.join(SCRIPTS, "vcd_activity.py"), os.path.join(arguments.cases, dump),
                "--scope", scope, "--start-ns", start, "--end-ns", end, "--out", base + ".activity"], environment
    raise ValueError(f"unknown check {check}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="append", help="run only the faults of this check")
    parser.add_argument("--faults", default="tests/cases/checks_faults.txt")
    parser.add_argument("--cases", default="tests/cases", help="folder of the written inputs")
    parser.add_argument("--def-file", help="layout DEF for vt-share and utilization")
    parser.add_argument("--netlist", help="layout netlist for gated-flops")
    parser.add_argument("--synth-netlist", default="build/flow/synth/txs.v")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms", "asap7", "lef"))
    parser.add_argument("--out", default="build/checks/selftest")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    with open(arguments.faults) as handle:
        faults = [[field.strip() for field in line.split("|")] for line in handle
                  if line.strip() and not line.startswith("#")]
    faults = [fault for fault in faults if not arguments.check or fault[0] in arguments.check]
    if not faults or any(len(fault) != 4 for fault in faults):
        print(f"SELFTEST FAIL: {arguments.faults} lists no fault of {arguments.check} or has a line "
              "without four fields")
        return 1

    # A fault is caught when the check exits 1, prints the line and no PASS verdict; a control passes
    # when it exits 0 and prints the line.
    passed = True
    for index, (check, name, edit, expected) in enumerate(faults):
        outcome, _, line = expected.partition(" ")
        # {spares}: the spare flops that the netlist holds, with those that a tied-flops edit adds
        if "{spares}" in line:
            line = line.replace("{spares}", str(spare_flops(arguments.netlist, edit)))
        try:
            arguments_list, environment = command(check, edit, index, arguments)
            result = subprocess.run(arguments_list, env=environment, capture_output=True, text=True, timeout=900)
            code, output = result.returncode, result.stdout + result.stderr

            # the activity table is the output of that check
            table = os.path.join(arguments.out, f"{check}_{index}.activity")
            if check == "vcd-activity" and os.path.exists(table):
                with open(table) as handle:
                    output += handle.read()
        except (OSError, ValueError, KeyError, AttributeError, subprocess.TimeoutExpired) as error:
            print(f"FAIL {check} '{name}': {edit} can't be made or run ({error})")
            passed = False
            continue
        with open(os.path.join(arguments.out, f"{check}_{index}.log"), "w") as log:
            log.write(output)
        wanted_code = 0 if outcome == "pass" else 1
        seen = line in output
        verdict_passed = re.search(r"^[A-Z ]+ PASS:", output, re.M) is not None
        if check == "vcd-activity":
            verdict_passed = code == 0
        ok = code == wanted_code and seen and verdict_passed == (outcome == "pass")
        passed &= ok
        print(f"{'PASS' if ok else 'FAIL'} {check} '{name}': {edit}, check exits {code} (wanted {wanted_code}), "
              f"'{line}' {'printed' if seen else 'not printed'}")

    print("SELFTEST PASS" if passed else "SELFTEST FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
