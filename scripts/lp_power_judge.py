#!/usr/bin/env python3
"""Power of the low-power revision against release 1.1's layout measured the same way."""

import argparse
import math
import os
import re
import shutil
import subprocess
import sys

RUNS = ("full", "quarter", "idle")
# the revision's own targets, in percent below the baseline
FULL_TOTAL_CUT_PCT = 12.0
FULL_CELL_CUT_PCT = 1.0


def read_log(path, run):
    """Figures of one run's power log, or a list of reasons why there are none."""
    try:
        with open(path) as log:
            text = log.read()
    except OSError as error:
        return None, [f"{path} can't be read ({error.strerror})"]
    problems = []
    fault = re.search(r"^POWER FAIL.*$", text, re.MULTILINE)
    if fault:
        problems.append(f"{path} reports a fault ({fault.group(0)})")
    figures = {}
    for name in ("standard_cell_mw", "macro_mw", "total_mw"):
        match = re.search(rf"^POWER run {run} {name} (\S+)$", text, re.MULTILINE)
        if not match:
            problems.append(f"{path} has no {name} of the {run} run")
            continue
        try:
            figures[name] = float(match.group(1))
        except ValueError:
            figures[name] = math.nan
        if not math.isfinite(figures[name]):
            problems.append(f"{path} gives {name} of the {run} run as {match.group(1)}")
    if not problems and abs(figures["standard_cell_mw"] + figures["macro_mw"] - figures["total_mw"]) > 0.001:
        problems.append(f"{path}: standard cells and macros do not add up to total_mw")
    match = re.search(rf"^POWER run {run} test (\S+) corner (\S+)", text, re.MULTILINE)
    if not match or match.group(2) != "TT":
        problems.append(f"{path} is not a run at TT")
    else:
        figures["test"] = match.group(1)

    # both sides must take the memory outputs from the bench
    match = re.search(r"^POWER memory outputs annotated: (\d+) of (\d+)$", text, re.MULTILINE)
    if not match:
        problems.append(f"{path} was made without the memory outputs' activity")
    elif match.group(1) != match.group(2) or match.group(2) == "0":
        problems.append(f"{path} annotates {match.group(1)} of {match.group(2)} memory outputs")
    return (None if problems else figures), problems


def judge(power_dir, baseline_dir):
    """Prints each figure against its bar and the verdict; True on a pass."""
    figures = {}
    problems = []
    for side, folder in (("revision", power_dir), ("baseline", baseline_dir)):
        for run in RUNS:
            found, reasons = read_log(os.path.join(folder, f"{run}.power"), run)
            figures[side, run] = found
            problems += reasons
    for run in RUNS:
        if figures["revision", run] and figures["baseline", run] \
                and figures["revision", run]["test"] != figures["baseline", run]["test"]:
            problems.append(f"the {run} run is test {figures['revision', run]['test']} in the revision and "
                            f"{figures['baseline', run]['test']} in the baseline")
    if problems:
        print("LP POWER FAIL: " + "; ".join(problems))
        return False

    bars = [
        ("full", "total_mw", 1.0 - FULL_TOTAL_CUT_PCT / 100.0, f"at least {FULL_TOTAL_CUT_PCT:g}% lower"),
        ("full", "standard_cell_mw", 1.0 - FULL_CELL_CUT_PCT / 100.0, f"at least {FULL_CELL_CUT_PCT:g}% lower"),
        ("quarter", "total_mw", 1.0, "no higher"),
        ("idle", "total_mw", 1.0, "no higher"),
    ]
    misses = []
    print(f"{'run':<9}{'figure':<18}{'baseline':>10}{'revision':>10}{'bar':>10}{'change':>9}  target")
    for run, name, factor, target in bars:
        baseline = figures["baseline", run][name]
        revision = figures["revision", run][name]
        bar = factor * baseline
        change = 100.0 * (revision - baseline) / baseline if baseline else float("inf")
        verdict = "PASS" if revision <= bar else "FAIL"
        print(f"{run:<9}{name:<18}{baseline:>10.4f}{revision:>10.4f}{bar:>10.4f}{change:>+8.2f}%  {target} {verdict}")
        print(f"FIGURE lp_{run}_{name} {revision:.4f} bar {bar:.4f} baseline {baseline:.4f}")
        if verdict == "FAIL":
            misses.append(f"{run} {name} {revision:.4f} over its bar {bar:.4f} ({target} than {baseline:.4f})")
    if misses:
        print("LP POWER FAIL: " + "; ".join(misses))
        return False
    print("LP POWER PASS")
    return True


def rewrite(text, run, values):
    """The log with some of the run's figures replaced; a value of None removes the line."""
    for name, value in values.items():
        pattern = re.compile(rf"^POWER run {run} {name} .*\n", re.MULTILINE)
        if not pattern.search(text):
            raise ValueError(f"no {name} line of the {run} run to rewrite")
        line = "" if value is None else f"POWER run {run} {name} {value}\n"
        text = pattern.sub(line, text)
    return text


def selftest(baseline_dir, out_dir):
    """Revisions written from the baseline's logs, one figure over its bar or unusable in each."""
    texts = {}
    base = {}
    for run in RUNS:
        path = os.path.join(baseline_dir, f"{run}.power")
        found, reasons = read_log(path, run)
        if found is None:
            for reason in reasons:
                print(f"LP POWER SELFTEST: {reason}")
            print("SELFTEST FAIL: the baseline's logs are not usable")
            return False
        with open(path) as log:
            texts[run] = log.read()
        base[run] = found

    def figures(run, cells, total):
        return {"standard_cell_mw": f"{cells:.4f}", "macro_mw": f"{total - cells:.4f}", "total_mw": f"{total:.4f}"}

    full_cells = base["full"]["standard_cell_mw"]
    full_total = base["full"]["total_mw"]
    full_total_bar = (1.0 - FULL_TOTAL_CUT_PCT / 100.0) * full_total
    full_cell_bar = (1.0 - FULL_CELL_CUT_PCT / 100.0) * full_cells

    # every figure within its bar by a small margin
    good = {
        "full": figures("full", full_cell_bar - 0.01, full_total_bar - 0.01),
        "quarter": figures("quarter", base["quarter"]["standard_cell_mw"] - 0.01, base["quarter"]["total_mw"] - 0.01),
        "idle": figures("idle", base["idle"]["standard_cell_mw"] - 0.01, base["idle"]["total_mw"] - 0.01),
    }
    unchanged = {run: {} for run in RUNS}
    cases = [
        ("every figure just within its bar", good, {}, None),
        ("the baseline's own logs as the revision", unchanged, {}, "full total_mw"),
        ("full total 0.01 mW over the 12% bar",
         dict(good, full=figures("full", full_cell_bar - 0.01, full_total_bar + 0.01)), {}, "full total_mw"),
        ("full standard cells 0.01 mW over the 1% bar",
         dict(good, full=figures("full", full_cell_bar + 0.01, full_total_bar - 0.01)), {}, "full standard_cell_mw"),
        ("quarter total 0.01 mW over the baseline",
         dict(good, quarter=figures("quarter", base["quarter"]["standard_cell_mw"], base["quarter"]["total_mw"] + 0.01)),
         {}, "quarter total_mw"),
        ("idle total 0.01 mW over the baseline",
         dict(good, idle=figures("idle", base["idle"]["standard_cell_mw"], base["idle"]["total_mw"] + 0.01)),
         {}, "idle total_mw"),
        ("full total missing", dict(good, full=dict(good["full"], total_mw=None)), {}, "has no total_mw"),
        ("quarter standard cells unparsed", dict(good, quarter=dict(good["quarter"], standard_cell_mw="nan?")), {},
         "gives standard_cell_mw"),
        ("idle log reports a fault", good, {"idle": "fault"}, "reports a fault"),
        ("full run without the memory outputs' activity", good, {"full": "no_memory"}, "without the memory outputs"),
        ("quarter log missing", good, {"quarter": "missing"}, "can't be read"),
        ("idle run of another test", good, {"idle": "other_test"}, "the idle run is test"),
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
                text = re.sub(rf"^(POWER run {run} test )\S+", r"\1workload", text, flags=re.MULTILINE)
            if damage.get(run) == "no_memory":
                text = re.sub(r"^POWER memory outputs annotated: .*\n", "", text, flags=re.MULTILINE)
            with open(os.path.join(folder, f"{run}.power"), "w") as log:
                log.write(text)
        result = subprocess.run([sys.executable, os.path.abspath(__file__), "--power", folder, "--baseline", baseline_dir],
                                capture_output=True, text=True)
        with open(os.path.join(folder, "judge.log"), "w") as log:
            log.write(result.stdout + result.stderr)
        verdicts = [line for line in result.stdout.splitlines() if line.startswith("LP POWER PASS")
                    or line.startswith("LP POWER FAIL")]
        verdict = verdicts[-1] if len(verdicts) == 1 else f"{len(verdicts)} verdict lines, exit {result.returncode}"
        if expected is None:
            right = result.returncode == 0 and verdict == "LP POWER PASS"
        else:
            right = (result.returncode == 1 and verdict.startswith("LP POWER FAIL")
                     and expected in result.stdout)
        print(f"{'PASS' if right else 'FAIL'} {label}: {verdict}")
        failed += not right
    print("SELFTEST PASS" if not failed else f"SELFTEST FAIL: {failed} of {len(cases)} cases")
    return not failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", help="folder of the revision's full, quarter and idle .power logs")
    parser.add_argument("--baseline", required=True, help="folder of the baseline's logs")
    parser.add_argument("--selftest", action="store_true", help="judge written revisions made from the baseline")
    parser.add_argument("--out", help="folder for the self-test's logs")
    arguments = parser.parse_args()
    if arguments.selftest:
        if not arguments.out:
            parser.error("--selftest needs --out")
        sys.exit(0 if selftest(arguments.baseline, arguments.out) else 1)
    if not arguments.power:
        parser.error("--power is needed")
    sys.exit(0 if judge(arguments.power, arguments.baseline) else 1)


if __name__ == "__main__":
    main()
