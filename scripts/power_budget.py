#!/usr/bin/env python3
"""Standard-cell power at full load against the energy budget of a speed grade.

Reads the 'POWER run full standard_cell_mw' line of a power log (scripts/power.tcl) and fails when
the figure is missing, unreadable or above the budget. With --selftest the check is run on
written copies that must fail: one over the budget, one without the line.
"""
import argparse
import os
import re
import sys
import tempfile

PATTERN = re.compile(r"^POWER run full standard_cell_mw ([0-9.]+)\s*$", re.M)


def judge(path, max_mw):
    """Return (passed, message) for one power log."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        return False, f"POWER BUDGET FAIL: cannot read {path}: {error}"
    found = PATTERN.findall(text)
    if len(found) != 1:
        return False, f"POWER BUDGET FAIL: {path} holds {len(found)} full-load standard-cell figures, not one"
    value = float(found[0])
    figure = f"FIGURE power_full_standard_cell_mw {value:.2f}"
    if value > max_mw:
        return False, f"{figure}\nPOWER BUDGET FAIL: {value:.2f} mW at full load, over the budget of at most {max_mw} mW"
    return True, f"{figure}\nPOWER BUDGET PASS: {value:.2f} mW at full load, {max_mw - value:.2f} mW below the budget of at most {max_mw} mW"


def selftest(path, max_mw):
    with open(path) as handle:
        text = handle.read()
    if len(PATTERN.findall(text)) != 1:
        print(f"SELFTEST FAIL: {path} has no single full-load figure to damage")
        return 1
    cases = {
        "over the budget": PATTERN.sub(f"POWER run full standard_cell_mw {max_mw + 0.01:.4f}", text),
        "without the figure": PATTERN.sub("", text),
    }
    status = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, damaged in cases.items():
            copy = os.path.join(folder, "full.power")
            with open(copy, "w") as handle:
                handle.write(damaged)
            passed, message = judge(copy, max_mw)
            verdict = "FAIL" if passed else "PASS"
            status |= passed
            print(f"{verdict} power budget {name}: {message.splitlines()[-1]}")
    print("SELFTEST PASS" if status == 0 else "SELFTEST FAIL")
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--full", required=True, help="power log of the full-load run")
    parser.add_argument("--max-mw", type=float, required=True, help="budget of standard cells at full load, mW")
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest(arguments.full, arguments.max_mw)
    passed, message = judge(arguments.full, arguments.max_mw)
    print(message)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
