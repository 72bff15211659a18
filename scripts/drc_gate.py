#!/usr/bin/env python3
"""Fail on detailed-router DRC violations unless signoff/pending lists them.

The report is the router's 5_route_drc.rpt. Violations pass only while
signoff/pending has a row whose key is flow_drc_LEVEL-REVISION.
"""
import argparse
import os
import sys


def count_violations(path):
    count = 0
    with open(path) as report:
        for line in report:
            if line.startswith("violation type:"):
                count += 1
            elif line.strip() and not line.startswith((" ", "\t")):
                raise ValueError(f"{path}: unread line: {line.rstrip()}")
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--name", required=True, help="LEVEL-REVISION")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    if not os.path.isfile(args.report):
        print(f"FAIL no router DRC report {args.report}")
        return 1
    try:
        count = count_violations(args.report)
    except ValueError as error:
        print(f"FAIL {error}")
        return 1

    key = f"flow_drc_{args.name}"
    listed = False
    if os.path.isfile(args.pending):
        with open(args.pending) as pending:
            listed = any(line.split(" ", 1)[0] == key for line in pending)

    if count == 0:
        print(f"PASS router DRC {args.name}: no violation")
        if listed:
            print(f"FAIL {key} is listed in {args.pending}, but nothing fails: remove the row")
            return 1
        return 0
    if listed:
        print(f"OPEN router DRC {args.name}: {count} violations, listed")
        return 0
    print(f"FAIL router DRC {args.name}: {count} violations, and {args.pending} has no row {key}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
