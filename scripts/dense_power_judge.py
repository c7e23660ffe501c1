#!/usr/bin/env python3
"""Power of the compact derivative against release 1.3 at full load and release 1.1's baseline at part load."""

import argparse
import os
import re
import shutil
import subprocess
import sys

# The checkout ignores only build/, so the import below must leave no bytecode cache in scripts/.
sys.dont_write_bytecode = True
from lp_power_judge import RUNS, read_log, rewrite

# the derivative's own targets
FULL_GROWTH_PCT = 1.0
SIDE_NAMES = {"derivative": "the derivative", "release": "release 1.3", "baseline": "release 1.1"}


def read_sides(folders):
    """Figures of every run on every side, and the reasons why any of them can't be used."""
    figures = {}
    problems = []
    for side, folder in folders.items():
        for run in RUNS:
            found, reasons = read_log(os.path.join(folder, f"{run}.power"), run)
            figures[side, run] = found
            problems += reasons

    for run in RUNS:
        tests = {side: figures[side, run]["test"] for side in folders if figures[side, run]}
        if len(set(tests.values())) > 1:
            listed = ", ".join(f"{test} in {SIDE_NAMES[side]}" for side, test in tests.items())
            problems.append(f"the {run} run is test {listed}")
    return figures, problems


def bars():
    """Each target as run, figure, reference side, factor on the reference and its wording."""
    return [
        ("full", "total_mw", "release", 1.0 + FULL_GROWTH_PCT / 100.0,
         f"at most {FULL_GROWTH_PCT:g}% above release 1.3"),
        ("full", "standard_cell_mw", "release", 1.0 + FULL_GROWTH_PCT / 100.0,
         f"at most {FULL_GROWTH_PCT:g}% above release 1.3"),
        ("quarter", "total_mw", "baseline", 1.0, "no higher than release 1.1"),
        ("idle", "total_mw", "baseline", 1.0, "no higher than release 1.1"),
    ]


def judge(power_dir, release_dir, baseline_dir):
    """Prints each figure against its bar and the verdict; True on a pass."""
    figures, problems = read_sides({"derivative": power_dir, "release": release_dir, "baseline": baseline_dir})
    if problems:
        print("DENSE POWER FAIL: " + "; ".join(problems))
        return False

    misses = []
    print(f"{'run':<9}{'figure':<18}{'reference':>10}{'derivative':>11}{'bar':>10}{'change':>9}  target")
    for run, name, side, factor, target in bars():
        reference = figures[side, run][name]
        derivative = figures["derivative", run][name]
        bar = factor * reference
        change = 100.0 * (derivative - reference) / reference if reference else float("inf")
        verdict = "PASS" if derivative <= bar else "FAIL"
        print(f"{run:<9}{name:<18}{reference:>10.4f}{derivative:>11.4f}{bar:>10.4f}{change:>+8.2f}%  {target} {verdict}")
        print(f"FIGURE dense_{run}_{name} {derivative:.4f} bar {bar:.4f} reference {reference:.4f}")
        if verdict == "FAIL":
            misses.append(f"{run} {name} {derivative:.4f} over its bar {bar:.4f} ({target}, {reference:.4f})")

    if misses:
        print("DENSE POWER FAIL: " + "; ".join(misses))
        return False
    print("DENSE POWER PASS")
    return True


def selftest(release_dir, baseline_dir, out_dir):
    """Derivatives written from release 1.3's logs, one figure over its bar or unusable in each."""
    base, problems = read_sides({"release": release_dir, "baseline": baseline_dir})
    if problems:
        for reason in problems:
            print(f"DENSE POWER SELFTEST: {reason}")
        print("SELFTEST FAIL: the reference logs are not usable")
        return False
    texts = {}
    for run in RUNS:
        with open(os.path.join(release_dir, f"{run}.power")) as log:
            texts[run] = log.read()

    def figures(cells, total):
        return {"standard_cell_mw": f"{cells:.4f}", "macro_mw": f"{total - cells:.4f}", "total_mw": f"{total:.4f}"}

    # The bars are worked out here again, not taken from bars(), so that a wrong factor there fails.
    full_cell_bar = 1.01 * base["release", "full"]["standard_cell_mw"]
    full_total_bar = 1.01 * base["release", "full"]["total_mw"]
    quarter_bar = base["baseline", "quarter"]["total_mw"]
    idle_bar = base["baseline", "idle"]["total_mw"]
    quarter_cells = base["release", "quarter"]["standard_cell_mw"]
    idle_cells = base["release", "idle"]["standard_cell_mw"]

    # every figure within its bar by a small margin
    good = {
        "full": figures(full_cell_bar - 0.01, full_total_bar - 0.01),
        "quarter": figures(quarter_cells, quarter_bar - 0.01),
        "idle": figures(idle_cells, idle_bar - 0.01),
    }
    other_test = base["release", "full"]["test"]
    cases = [
        ("every figure just within its bar", good, {}, None),
        ("full total 0.01 mW over 1.01 times release 1.3",
         dict(good, full=figures(full_cell_bar - 0.01, full_total_bar + 0.01)), {}, "full total_mw"),
        ("full standard cells 0.01 mW over 1.01 times release 1.3",
         dict(good, full=figures(full_cell_bar + 0.01, full_total_bar - 0.01)), {}, "full standard_cell_mw"),
        ("quarter total 0.01 mW over release 1.1",
         dict(good, quarter=figures(quarter_cells, quarter_bar + 0.01)), {}, "quarter total_mw"),
        ("idle total 0.01 mW over release 1.1",
         dict(good, idle=figures(idle_cells, idle_bar + 0.01)), {}, "idle total_mw"),
        ("full total missing", dict(good, full=dict(good["full"], total_mw=None)), {}, "has no total_mw"),
        ("quarter standard cells unparsed", dict(good, quarter=dict(good["quarter"], standard_cell_mw="nan?")), {},
         "gives standard_cell_mw"),
        ("idle log reports a fault", good, {"idle": "fault"}, "reports a fault"),
        ("full run without the memory outputs' activity", good, {"full": "no_memory"}, "without the memory outputs"),
        ("quarter run with part of the memory outputs annotated", good, {"quarter": "part_memory"}, "annotates"),
        ("full run at another corner", good, {"full": "corner"}, "is not a run at TT"),
        ("quarter log missing", good, {"quarter": "missing"}, "can't be read"),
        (f"idle run of test {other_test}", good, {"idle": "other_test"}, "the idle run is test"),
    ]

    shutil.rmtree(out_dir, ignore_errors=True)
    failed = 0
    for number, (label, values, damage, expected) in enumerate(cases):
        folder = os.path.join(out_dir, f"case_{number:02d}")
        os.makedirs(folder)
        for run in RUNS:
            if damage.get(run) == "missing":
                continue
            text = rewrite(texts[run], run, values[run])
            if damage.get(run) == "fault":
                text += "POWER FAIL: written fault of the self-test\n"
            if damage.get(run) == "other_test":
                text = re.sub(rf"^(POWER run {run} test )\S+", rf"\g<1>{other_test}", text, flags=re.MULTILINE)
            if damage.get(run) == "corner":
                text = re.sub(rf"^(POWER run {run} test \S+ corner )\S+", r"\1SS", text, flags=re.MULTILINE)
            if damage.get(run) == "no_memory":
                text = re.sub(r"^POWER memory outputs annotated: .*\n", "", text, flags=re.MULTILINE)
            if damage.get(run) == "part_memory":
                text = re.sub(r"^POWER memory outputs annotated: \d+ of (\d+)$",
                              lambda match: f"POWER memory outputs annotated: {int(match.group(1)) - 1} of {match.group(1)}",
                              text, flags=re.MULTILINE)
            with open(os.path.join(folder, f"{run}.power"), "w") as log:
                log.write(text)

        result = subprocess.run([sys.executable, os.path.abspath(__file__), "--power", folder,
                                 "--release", release_dir, "--baseline", baseline_dir],
                                capture_output=True, text=True)
        with open(os.path.join(folder, "judge.log"), "w") as log:
            log.write(result.stdout + result.stderr)
        verdicts = [line for line in result.stdout.splitlines() if line.startswith("DENSE POWER PASS")
                    or line.startswith("DENSE POWER FAIL")]
        verdict = verdicts[0] if len(verdicts) == 1 else f"{len(verdicts)} verdict lines, exit {result.returncode}"

        # a bad case has to fail for its own reason alone
        if expected is None:
            right = result.returncode == 0 and verdict == "DENSE POWER PASS"
        else:
            reasons = verdict.removeprefix("DENSE POWER FAIL: ").split("; ")
            right = (result.returncode == 1 and verdict.startswith("DENSE POWER FAIL: ")
                     and len(reasons) == 1 and expected in reasons[0])
        print(f"{'PASS' if right else 'FAIL'} {label}: {verdict}")
        failed += not right

    print("SELFTEST PASS" if not failed else f"SELFTEST FAIL: {failed} of {len(cases)} cases")
    return not failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", help="folder of the derivative's full, quarter and idle .power logs")
    parser.add_argument("--release", required=True, help="folder of release 1.3's logs")
    parser.add_argument("--baseline", required=True, help="folder of release 1.1's logs")
    parser.add_argument("--selftest", action="store_true", help="judge written derivatives made from release 1.3's logs")
    parser.add_argument("--out", help="folder for the self-test's logs")
    arguments = parser.parse_args()
    if arguments.selftest:
        if not arguments.out:
            parser.error("--selftest needs --out")
        sys.exit(0 if selftest(arguments.release, arguments.baseline, arguments.out) else 1)
    if not arguments.power:
        parser.error("--power is needed")
    sys.exit(0 if judge(arguments.power, arguments.release, arguments.baseline) else 1)


if __name__ == "__main__":
    main()
