#!/usr/bin/env python3
"""Power of the ECO layout against release 1.0's run record, and the held-beat run's share.

Each of the three runs (full load, one block per four slots, idle) must give standard-cell power
and total power within 1% of the figures that run record r9 gives, or less. The held-beat run,
in which a beat waits on the port with resid_ready low after the unit has drained, must keep
standard-cell power within the specification's idle bound of 15% of full load.
"""

import argparse
import re
import sys

from power_ratio import read_figures

LOSS_PCT = 1.0
HELD_TARGET_PCT = 15.0
RECORD_TESTS = {"full": "workload", "quarter": "quarter", "idle": "idle"}


def recorded(path):
    """Standard cells and total of each test in the record's power table, in mW."""
    text = open(path).read()
    figures = {}
    for test, cells, macros, total in re.findall(
            r"\* - ``test=(\w+)``\s*\n\s+- ([\d.]+)\s*\n\s+- [\d., ]+\n\s+- ([\d.]+)\s*\n\s+- ([\d.]+)", text):
        figures[test] = {"standard_cell_mw": float(cells), "macro_mw": float(macros), "total_mw": float(total)}
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--record", required=True, help="run record of release 1.0 with its power table")
    for run in ("full", "quarter", "idle", "held"):
        parser.add_argument(f"--{run}", required=True, help=f"power log of the {run} run on the ECO layout")
    arguments = parser.parse_args()

    base = recorded(arguments.record)
    failures = []
    runs = {}
    for run in ("full", "quarter", "idle", "held"):
        runs[run] = read_figures(getattr(arguments, run), run)
        if runs[run] is None:
            failures.append(f"the {run} run has no figure")
    if failures:
        print("ECO POWER FAIL: " + "; ".join(failures))
        sys.exit(1)

    print("ECO POWER: run      standard cells (mW)   total (mW)   release 1.0 standard cells, total (mW)")
    for run, test in RECORD_TESTS.items():
        if test not in base:
            print(f"ECO POWER FAIL: {arguments.record} gives no power of test={test}")
            sys.exit(1)
        eco = runs[run]
        old = base[test]
        print(f"ECO POWER: {run:8s} {eco['standard_cell_mw']:10.2f} {eco['total_mw']:19.2f}"
              f"   {old['standard_cell_mw']:.2f}, {old['total_mw']:.2f}")
        for name in ("standard_cell_mw", "total_mw"):
            bound = old[name] * (1 + LOSS_PCT / 100)
            if eco[name] > bound + 0.005:
                failures.append(f"{run} {name} {eco[name]:.2f} is over 1.0's {old[name]:.2f} by more than {LOSS_PCT}%")

    held = runs["held"]
    share = 100.0 * held["standard_cell_mw"] / runs["full"]["standard_cell_mw"]
    print(f"ECO POWER: held     {held['standard_cell_mw']:10.2f} {held['total_mw']:19.2f}"
          f"   standard cells {share:.2f}% of full load (at most {HELD_TARGET_PCT}%)")
    print(f"FIGURE held_pct {share:.2f}")
    if share > HELD_TARGET_PCT:
        failures.append(f"held-beat standard-cell power is {share:.2f}% of full load")

    if failures:
        for failure in failures:
            print(f"ECO POWER FAIL: {failure}")
        sys.exit(1)
    print("ECO POWER PASS: every run within 1% of release 1.0 or lower, and the held beat within the idle bound")


if __name__ == "__main__":
    main()
