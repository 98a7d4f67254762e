#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

SLICES = 4
SUMMARY = re.compile(r"- look probe slice (\d+): latency (-?\d+) queue (-?\d+) raw (-?\d+) looks (\d+) "
                     r"report_wait (\d+) config_wait (\d+) left (\d+) late_writes (\d+)$")
LEFT = re.compile(r"- look probe slice (\d+): queue (\d+) still wants a look, asked at cycle (\d+)$")
LATE = re.compile(r"- look probe slice (\d+): map write in the cycle after a take, cycle (\d+)$")
EXIT = re.compile(r"- look run exit (\d+)$")
FIELDS = ("latency", "queue", "raw", "looks", "report_wait", "config_wait", "left", "late_writes")


def check_run(path, bound, failure_pattern):
    """Returns the run's figures and its failures."""
    run = os.path.basename(path).removesuffix(".log")
    if not os.path.isfile(path):
        return run, None, [f"FAIL {run}: no log at {path}"]
    with open(path, errors="replace") as log:
        lines = log.read().splitlines()

    failures = []
    slices = {}
    exits = []
    left_lines = Counter()
    late_lines = Counter()
    for line in lines:
        if match := EXIT.match(line):
            exits.append(int(match.group(1)))
        elif match := SUMMARY.match(line):
            figures = dict(zip(FIELDS, map(int, match.groups()[1:])))
            slice_number = int(match.group(1))
            if slice_number in slices:
                failures.append(f"FAIL {run} slice {slice_number}: two probe summaries")
            slices[slice_number] = figures
        elif match := LEFT.match(line):
            left_lines[int(match.group(1))] += 1
            failures.append(f"FAIL {run} slice {match.group(1)} queue {match.group(2)}: want left at the end of the run, "
                            f"asked at cycle {match.group(3)}")
        elif match := LATE.match(line):
            late_lines[int(match.group(1))] += 1
            failures.append(f"FAIL {run} slice {match.group(1)}: look-map write in the cycle after a take, "
                            f"cycle {match.group(2)}")
        elif line.startswith("- look"):
            failures.append(f"FAIL {run}: probe line not understood: {line}")

    # Bench verdict
    if len(exits) != 1:
        failures.append(f"FAIL {run}: no exit status in the log")
    elif exits[0] != 0:
        failures.append(f"FAIL {run}: the run exited with {exits[0]}")
    verdicts = [line for line in lines if not line.startswith("- ")]
    if not verdicts or verdicts[-1] != "BENCH PASS":
        failures.append(f"FAIL {run}: the bench did not end with BENCH PASS")
    patterns = ["BENCH FAIL", "^%Error", "^%Fatal", "Assertion failed"] + ([failure_pattern] if failure_pattern else [])
    bad = re.compile("|".join(patterns))
    for line in lines:
        if bad.search(line):
            failures.append(f"FAIL {run}: {line.strip()}")
            break

    # Probe figures
    for slice_number in range(SLICES):
        figures = slices.get(slice_number)
        if figures is None:
            failures.append(f"FAIL {run} slice {slice_number}: no probe summary")
            continue
        if figures["latency"] > bound:
            failures.append(f"FAIL {run} slice {slice_number} queue {figures['queue']} latency {figures['latency']} "
                            f"over the bound of {bound}")
        if (figures["left"], figures["late_writes"]) != (left_lines[slice_number], late_lines[slice_number]):
            failures.append(f"FAIL {run} slice {slice_number}: the probe's summary and its lines disagree")
    if slices and sum(figures["looks"] for figures in slices.values()) == 0:
        failures.append(f"FAIL {run}: the probe timed no look")
    return run, slices, failures


def main():
    parser = argparse.ArgumentParser(description="Look latency of each run against the bound")
    parser.add_argument("--bound", type=int, required=True, help="counted cycles from the asking S3 to the look's S3")
    parser.add_argument("--failure-pattern", help="simulator messages that fail a run")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    header = ("run", "latency", "slice", "queue", "raw", "report wait", "config wait", "looks", "result")
    rows = []
    failures = []
    for path in args.logs:
        run, slices, run_failures = check_run(path, args.bound, args.failure_pattern)
        failures += run_failures
        result = "FAIL" if run_failures else "pass"
        if not slices:
            rows.append((run, "-", "-", "-", "-", "-", "-", "-", result))
            continue
        worst = max(slices, key=lambda number: slices[number]["latency"])
        rows.append((run, slices[worst]["latency"], worst, slices[worst]["queue"],
                     max(figures["raw"] for figures in slices.values()),
                     max(figures["report_wait"] for figures in slices.values()),
                     max(figures["config_wait"] for figures in slices.values()),
                     sum(figures["looks"] for figures in slices.values()), result))

    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    print(f"Look latency in counted cycles against a bound of {args.bound}, with the largest raw latency of any slice "
          "and the longest waits at the ring index's issue")
    for row in [header] + rows:
        print("  ".join(str(value).rjust(width) if column else str(value).ljust(width)
                        for column, (value, width) in enumerate(zip(row, widths))))
    for line in failures:
        print(line)
    failed = sum(1 for row in rows if row[-1] == "FAIL")
    print(f"look-bound: {len(rows) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
