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
    parser = argparse.ArgumentParser(description="Verdicts of the ring-index cases on both versions of the RTL")
    parser.add_argument("--dir", required=True, help="folder with release11/ and released/ logs")
    parser.add_argument("--cases", required=True, help="case names, separated by spaces")
    parser.add_argument("--released-fails", default="", help="cases that must fail on the released RTL")
    parser.add_argument("--failure-pattern", default="")
    options = parser.parse_args()

    cases = options.cases.split()
    released_fails = set(options.released_fails.split())
    unknown = released_fails - set(cases)
    if unknown:
        print(f"FAIL: --released-fails names unknown cases {' '.join(sorted(unknown))}")
        return 1

    rows = []
    failures = []
    details = []
    for case in cases:
        row = [case]
        for version, label in (("release11", "release 1.1"), ("released", "released")):
            verdict, text = read_run(os.path.join(options.dir, version, f"{case}.log"), case, options.failure_pattern)
            if verdict is None:
                row.append("no verdict")
                failures.append(f"FAIL {case} on {label}: {text}")
                continue
            expected = "FAIL" if version == "released" and case in released_fails else "PASS"
            # Only the expected failures are held to a verdict on the released RTL.
            must = version == "release11" or case in released_fails
            row.append(verdict + ("" if not must else " (expected)" if verdict == expected else " (must be %s)" % expected))
            details.append(f"  {case}, {label}: {verdict}: {text}")
            if must and verdict != expected:
                failures.append(f"FAIL {case} on {label}: {verdict} where {expected} is required")
        rows.append(row)

    widths = [max(len(row[column]) for row in rows + [["case", "release 1.1", "released"]]) for column in range(3)]
    for row in [["case", "release 1.1", "released"]] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print("\n".join(details))
    for failure in failures:
        print(failure)
    checks = 2 * len(cases)
    print(f"ring-index-cases: {checks - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
