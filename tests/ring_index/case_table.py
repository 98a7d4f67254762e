#!/usr/bin/env python3
import argparse
import os
import re
import sys

EXIT = re.compile(r"- ring index run exit (\d+)$")
VERDICT = re.compile(r"CASE (\S+) (PASS|FAIL): (.*)$")


def read_run(path, case, failure_pattern):
    """Returns the case's verdict, PASS or FAIL, or None with the reason it has none."""
    if not os.path.isfile(path):
        return None, f"no log at {path}"
    with open(path, errors="replace") as log:
        lines = log.read().splitlines()

    exits = [int(match.group(1)) for match in map(EXIT.match, lines) if match]
    if len(exits) != 1:
        return None, "no exit status in the log"
    if exits[0] != 0:
        return None, f"the run exited with {exits[0]}"
    if failure_pattern:
        bad = re.compile(failure_pattern)
        for line in lines:
            if bad.search(line):
                return None, f"the simulator reported: {line.strip()}"
    verdicts = [match for match in map(VERDICT.match, lines) if match]
    if len(verdicts) != 1:
        return None, f"{len(verdicts)} verdict lines"
    if verdicts[0].group(1) != case:
        return None, f"the verdict names case {verdicts[0].group(1)}"
    return verdicts[0].group(2), verdicts[0].group(3)


def main():
    parser = argparse.ArgumentParser(description="Verdicts of the ring-index cases on each version of the RTL")
    parser.add_argument("--dir", required=True, help="folder with a folder of logs for each version")
    parser.add_argument("--cases", required=True, help="case names, separated by spaces")
    parser.add_argument("--released-fails", default="", help="cases that must fail on the released RTL")
    parser.add_argument("--mutant-cases", default="", help="cases run on every mutant copy")
    parser.add_argument("--mutants", default="",
                        help="NUMBER:CASE for each mutant copy, where CASE must fail, separated by spaces")
    parser.add_argument("--failure-pattern", default="")
    options = parser.parse_args()

    cases = options.cases.split()
    released_fails = set(options.released_fails.split())
    mutant_cases = options.mutant_cases.split()
    mutants = [item.split(":", 1) for item in options.mutants.split()]
    unknown = (released_fails | set(mutant_cases) | {case for _, case in mutants}) - set(cases)
    if unknown:
        print(f"FAIL: unknown cases {' '.join(sorted(unknown))}")
        return 1
    if any(case not in mutant_cases for _, case in mutants):
        print("FAIL: a mutant must fail a case that is not run on the mutants")
        return 1

    # Each version: folder, label, the cases run on it, and the verdict that
    # each held case must reach. Other verdicts are shown but not held.
    versions = [("release11", "release 1.1", cases, {case: "PASS" for case in cases}),
                ("released", "released", cases, {case: "FAIL" for case in released_fails})]
    for number, case in mutants:
        versions.append((f"mutant_{number}", f"mutant {number}", mutant_cases, {case: "FAIL"}))

    header = ["case"] + [label for _, label, _, _ in versions]
    rows = []
    failures = []
    details = []
    checks = 0
    for case in cases:
        row = [case]
        for folder, label, run, held in versions:
            if case not in run:
                row.append("-")
                continue
            checks += 1
            verdict, text = read_run(os.path.join(options.dir, folder, f"{case}.log"), case, options.failure_pattern)
            if verdict is None:
                row.append("no verdict")
                failures.append(f"FAIL {case} on {label}: {text}")
                continue
            expected = held.get(case)
            row.append(verdict + ("" if expected is None else " (expected)" if verdict == expected
                                  else " (must be %s)" % expected))
            details.append(f"  {case}, {label}: {verdict}: {text}")
            if expected is not None and verdict != expected:
                failures.append(f"FAIL {case} on {label}: {verdict} where {expected} is required")
        rows.append(row)

    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print("\n".join(details))
    for failure in failures:
        print(failure)
    print(f"ring-index-cases: {checks - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
