#!/usr/bin/env python3
"""Plants each fault of a list in a copy of a placed DEF and confirms that the floorplan check fails on it,
or passes on a control."""
import argparse
import os
import re
import subprocess
import sys


def edit(text, command):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    right = int(re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( (-?\d+) -?\d+ \)", text).group(1))
    kind, name, *values = command.split()
    quoted = re.escape(name)

    if kind == "pin":
        statement = re.search(rf"^\s*- {quoted} \+ NET .*?;", text, re.S | re.M).group(0)
        # pins placed by the pin placer are PLACED, pins placed before the cells FIXED
        status, y = re.search(r"(PLACED|FIXED) \( -?\d+ (-?\d+) \)", statement).groups()
        x, y = (right, y) if values[0] == "east" else (right // 2, 0)
        return text.replace(statement, re.sub(r"(PLACED|FIXED) \( -?\d+ -?\d+ \)", f"{status} ( {x} {y} )", statement))

    if kind == "tied-flop":
        # a scan flop and a tie-low cell for its clock and inputs, on the first scan flop's place
        place = re.search(r"^\s*- \S+ SDFH\S+ \+ PLACED (\( -?\d+ -?\d+ \) \w+)", text, re.M).group(1)
        low = f"{name}_low"
        cells = (f"    - {name}_tie TIELOx1_ASAP7_75t_R + PLACED {place} ;\n"
                 f"    - {name} SDFHx1_ASAP7_75t_R + PLACED {place} ;\n")
        net = f"    - {low} ( {name}_tie L ) ( {name} CLK ) ( {name} D ) ( {name} SE ) ( {name} SI ) + USE SIGNAL ;\n"
        for section, added, count in (("COMPONENTS", cells, 2), ("NETS", net, 1)):
            total = int(re.search(rf"^{section} (\d+) ;", text, re.M).group(1)) + count
            text = re.sub(rf"^{section} \d+ ;", f"{section} {total} ;", text, count=1, flags=re.M)
            text = re.sub(rf"^END {section}", lambda match: added + match.group(0), text, count=1, flags=re.M)
        return text

    if kind == "cut":
        net = re.search(rf"^\s*- {quoted} \( PIN {quoted} \).*?;", text, re.S | re.M).group(0)
        text = text.replace(net, net.split(" ( PIN")[0] + f" ( PIN {name} ) + USE SIGNAL ;")
        if not re.search(r"^SCANCHAINS", text, re.M):
            text = text.replace("END DESIGN", "SCANCHAINS 0 ;\nEND SCANCHAINS\n\nEND DESIGN")
        return text

    if kind == "lift":
        # every component under a prefix with the given master, moved up by the same distance
        master, distance = values[0], int(float(values[1]) * units)
        pattern = re.compile(rf"^(\s*- {quoted}\S* {re.escape(master)} \+ \w+ \( -?\d+ )(-?\d+)( \) \w+)", re.M)
        text, count = pattern.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + distance}{m.group(3)}", text)
        if not count:
            raise AttributeError(f"no {master} under {name}")
        return text

    component = re.compile(rf"^(\s*- {quoted} \S+ \+ )(\w+) \( (-?\d+) (-?\d+) \) (\w+)", re.M)
    match = component.search(text)
    status, x, y, orientation = match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)
    if kind == "orient":
        orientation = values[0]
    elif kind == "status":
        status = values[0]
    elif kind == "move":
        x += int(float(values[0]) * units)
        y += int(float(values[1]) * units) if len(values) > 1 else 0
    elif kind == "halo":
        cell = re.search(r"^\s*- (\S+) (INVx\S+) \+ PLACED \( -?\d+ -?\d+ \) \w+", text, re.M)
        moved = f"{cell.group(0).split(' + ')[0]} + PLACED ( {x - units} {y + 5 * units} ) N"
        return text.replace(cell.group(0), moved)
    return component.sub(lambda m: f"{m.group(1)}{status} ( {x} {y} ) {orientation}", text, count=1)


def settings_copy(config, command, path):
    """A configuration that includes the given one and then sets each 'setting NAME VALUE' of the
    command; the given one when the command sets nothing."""
    settings = [part.split()[1:] for part in command.split(" + ") if part.split()[0] == "setting"]
    if not settings:
        return config
    # real paths, since the build folder may be a link and ".." follows the link's target
    relative = os.path.relpath(os.path.realpath(config), os.path.dirname(os.path.realpath(path)))
    with open(path, "w") as handle:
        handle.write(f"include $(dir $(DESIGN_CONFIG)){relative}\n")
        handle.writelines(f"export {name} = {value}\n" for name, value in settings)
    return path


def edit_layout(text, command):
    """The DEF edits of a command, parts joined by ' + '; settings are left to settings_copy."""
    for part in command.split(" + "):
        if part.split()[0] != "setting":
            text = edit(text, part)
    return text


def spare_flops(text, command):
    """Spare flops that the DEF holds, with the one that a tied-flop edit named spare_* adds."""
    count = len(re.findall(r"^\s*- spare_\S+ SDFH\S+ ", text, re.M))
    kind, name, *_ = command.split()
    return count + (1 if kind == "tied-flop" and name.startswith("spare_") else 0)


def run(def_file, config):
    result = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "check_floorplan.py"),
                             def_file, "--config", config], capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--faults", default="tests/cases/floorplan_faults.txt")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--out", default="build/checks/faults")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    with open(arguments.def_file) as handle:
        original = handle.read()
    code, output = run(arguments.def_file, arguments.config)
    passed = code == 0
    print(f"{'PASS' if passed else 'FAIL'} original DEF: check exits {code}")

    with open(arguments.faults) as handle:
        faults = [line.split("|") for line in handle if line.strip() and not line.startswith("#")]
    for index, (name, command, check) in enumerate(faults):
        path = os.path.join(arguments.out, f"fault_{index}.def")
        try:
            damaged = edit_layout(original, command.strip())
        except AttributeError:
            print(f"FAIL fault '{name.strip()}': {command.strip()} finds nothing to change in the DEF")
            passed = False
            continue
        with open(path, "w") as handle:
            handle.write(damaged)
        config = settings_copy(arguments.config, command.strip(), os.path.join(arguments.out, f"fault_{index}.mk"))
        code, output = run(path, config)

        # a fault that only sets a variable leaves the DEF as it was
        changed = damaged != original or config != arguments.config

        # a control ends in FLOORPLAN PASS and prints the named line
        outcome, _, line = check.strip().partition(" ")
        # {spares}: the spare flops of the DEF with the one that the edit adds
        line = line.replace("{spares}", str(spare_flops(original, command.strip())))
        if outcome == "pass":
            ok = changed and code == 0 and line in output
            passed &= ok
            print(f"{'PASS' if ok else 'FAIL'} control '{name.strip()}': {command.strip()}, check exits {code}, "
                  f"'{line}' {'printed' if line in output else 'not printed'}")
            continue
        caught = changed and code == 1 and f"FAIL {check.strip()}:" in output
        passed &= caught
        print(f"{'PASS' if caught else 'FAIL'} fault '{name.strip()}': {command.strip()}, check exits {code}, "
              f"'{check.strip()}' {'fails' if f'FAIL {check.strip()}:' in output else 'does not fail'}")

    print("SELFTEST PASS" if passed else "SELFTEST FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
