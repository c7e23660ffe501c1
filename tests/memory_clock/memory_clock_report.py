#!/usr/bin/env python3
"""Memory clock edges against accesses over every run of the top testbench, from the monitors' lines."""

import argparse
import os
import re
import sys

# five two-port register files and two single-port SRAMs
PORT_COUNT = 12

COUNTS = ("cycles", "accesses", "edges", "edges_without_access", "accesses_without_edge",
          "unknown_cycles", "late_unknown_cycles")

LINE = re.compile(
    r"^MEMCLK (\S+) (\S+) cycles (\d+) accesses (\d+) edges (\d+) edges_without_access (\d+) "
    r"accesses_without_edge (\d+) access_share (\S+) accesses_per_edge (\S+) "
    r"unknown_cycles (\d+) late_unknown_cycles (\d+)$")


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def read_run(folder, run, problems):
    """The monitors' counts of one run by port; what keeps the run from counting goes into problems."""
    log_path = os.path.join(folder, f"{run}.log")
    status_path = os.path.join(folder, f"{run}.status")
    try:
        with open(log_path) as log:
            lines = log.read().splitlines()
        with open(status_path) as status_file:
            status = status_file.read().strip()
    except OSError as error:
        problems.append((run, f"left no log ({error})"))
        return {}

    counts = {}
    for line in lines:
        if not line.startswith("MEMCLK"):
            continue
        match = LINE.match(line)
        if not match or match.group(1) != run:
            problems.append((run, f"printed an unparsed line: {line}"))
            continue
        print(line)
        port = match.group(2)
        if port in counts:
            problems.append((run, f"printed port {port} twice"))
        values = [int(match.group(index)) for index in (3, 4, 5, 6, 7)]
        values += [int(match.group(10)), int(match.group(11))]
        counts[port] = dict(zip(COUNTS, values))

    # the bench's own verdict and exit
    reasons = []
    if status == "124":
        reasons.append("timed out")
    elif status != "0":
        reasons.append(f"exit status {status}")
    if "BENCH PASS" not in lines:
        failed = [line for line in lines if line.startswith("BENCH FAIL")]
        reasons.append(failed[0] if failed else "no bench verdict")
    if reasons:
        problems.append((run, "did not end in BENCH PASS: " + ", ".join(reasons)))
    if len(counts) != PORT_COUNT:
        problems.append((run, f"reported {len(counts)} memory clock ports, not {PORT_COUNT}"))
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with RUN.log and RUN.status of every run")
    parser.add_argument("runs", nargs="+", help="names of the testbench runs")
    arguments = parser.parse_args()

    problems = []
    per_run = {run: read_run(arguments.folder, run, problems) for run in arguments.runs}

    ports = sorted({port for counts in per_run.values() for port in counts})
    totals = {port: dict.fromkeys(COUNTS, 0) for port in ports}
    first_run = {port: {} for port in ports}
    for run in arguments.runs:
        for port, counts in per_run[run].items():
            for name in COUNTS:
                totals[port][name] += counts[name]
                if counts[name] and name not in first_run[port]:
                    first_run[port][name] = run

    # over every run
    for port in ports:
        total = totals[port]
        runs = sum(1 for counts in per_run.values() if port in counts)
        print(f"MEMCLK all {port} runs {runs} cycles {total['cycles']} accesses {total['accesses']} "
              f"edges {total['edges']} edges_without_access {total['edges_without_access']} "
              f"accesses_without_edge {total['accesses_without_edge']} "
              f"access_share {percent(total['accesses'], total['cycles'])} "
              f"accesses_per_edge {percent(total['accesses'], total['edges'])} "
              f"unknown_cycles {total['unknown_cycles']} late_unknown_cycles {total['late_unknown_cycles']}")

    # Missed accesses come first, because they change the function.
    failures = []
    kinds = (("accesses_without_edge", "accesses without an edge"),
             ("edges_without_access", "edges without an access"),
             ("late_unknown_cycles", "unknown enable or wrapper clock after the first known cycle"))
    for name, words in kinds:
        failing = [port for port in ports if totals[port][name] > 0]
        if failing:
            port = failing[0]
            failures.append(f"{words} at {port} ({totals[port][name]} over all runs, first in run "
                            f"{first_run[port][name]}; {len(failing)} of {len(ports)} ports)")
    if len(ports) != PORT_COUNT:
        failures.append(f"{len(ports)} memory clock ports over all runs, not {PORT_COUNT}")
    unclocked_ports = [port for port in ports if totals[port]["cycles"] == 0]
    if unclocked_ports:
        failures.append(f"no wrapper clock cycle at {unclocked_ports[0]} ({len(unclocked_ports)} ports)")
    for run, problem in problems:
        print(f"MEMCLK run {run} failed: {problem}")
    if problems:
        runs = sorted({run for run, _ in problems}, key=arguments.runs.index)
        run, problem = problems[0]
        failures.append(f"{len(runs)} of {len(arguments.runs)} runs failed, first {run} ({problem})")

    if failures:
        print("MEMORY CLOCK FAIL: " + "; ".join(failures))
        return 1
    cycles = sum(total["cycles"] for total in totals.values())
    accesses = sum(total["accesses"] for total in totals.values())
    print(f"MEMORY CLOCK PASS: {len(ports)} ports over {len(arguments.runs)} runs, {accesses} accesses "
          f"in {cycles} wrapper clock cycles, every access with its edge and no edge without an access")
    return 0


if __name__ == "__main__":
    sys.exit(main())
