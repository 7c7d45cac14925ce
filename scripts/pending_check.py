#!/usr/bin/env python3
"""Holds the open-items list to the project's own checks of a run.

The checks file has a line per check, its key and PASS or FAIL. A check that
failed must stand in the pending list under its key (a key without a colon,
which is the project's own), and a project row must name a check that failed.
With --release nothing may stand in the list at all.
"""

import argparse
import sys


def read_checks(path):
    outcomes = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 2 or fields[1] not in ("PASS", "FAIL") or ":" in fields[0]:
            sys.exit(f"pending_check: {path}:{number}: not a check line: {line.rstrip()}")
        if fields[0] in outcomes:
            sys.exit(f"pending_check: {path}:{number}: {fields[0]} is given twice")
        outcomes[fields[0]] = fields[1]
    if not outcomes:
        sys.exit(f"pending_check: {path} names no check")
    return outcomes


def read_pending(path):
    rows = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        if not reason.strip():
            sys.exit(f"pending_check: {path}:{number}: row {key} has no figure or reason")
        rows.append((key, reason.strip()))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("checks")
    parser.add_argument("pending")
    parser.add_argument("--release", action="store_true", help="the release bars: no row may stand")
    args = parser.parse_args()

    outcomes = read_checks(args.checks)
    rows = read_pending(args.pending)
    own = {key: reason for key, reason in rows if ":" not in key}
    problems = []
    for key, outcome in sorted(outcomes.items()):
        if outcome == "FAIL" and key not in own:
            problems.append(f"{key} failed and has no row in {args.pending}")
        elif outcome == "FAIL":
            print(f"OPEN {key}: {own[key]}")
        else:
            print(f"PASS {key}")
    for key in sorted(own):
        if key not in outcomes:
            problems.append(f"row {key} names no check of this run")
        elif outcomes[key] == "PASS":
            problems.append(f"row {key} stands, but its check passed: remove it")
    if args.release:
        for key, reason in rows:
            problems.append(f"release: {key} is open ({reason})")
    for problem in problems:
        print(f"FAIL {problem}")
    failed = sum(1 for outcome in outcomes.values() if outcome == "FAIL")
    print(f"{len(outcomes) - failed} project checks passed, {failed} failed, {len(rows)} rows open")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
