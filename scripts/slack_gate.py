#!/usr/bin/env python3
"""Fail on negative slack in a flow timing report unless signoff/pending lists it.

The report is the one that flow/common/report_timing.tcl writes. A level's
negative setup or hold slack passes only while signoff/pending has a row
whose key is flow_setup_LEVEL-REVISION or flow_hold_LEVEL-REVISION.
"""
import argparse
import os
import re
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as report:
        for line in report:
            found = re.match(r"^worst slack (max|min) (-?\d+(\.\d+)?)\s*$", line)
            if found:
                slacks[found.group(1)] = float(found.group(2))
    return slacks


def read_pending(path):
    keys = {}
    if not os.path.isfile(path):
        return keys
    with open(path) as pending:
        for line in pending:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            key, _, reason = text.partition(" ")
            keys[key] = reason.strip()
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--name", required=True, help="LEVEL-REVISION")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    slacks = read_slacks(args.report)
    missing = [kind for kind in ("max", "min") if kind not in slacks]
    if missing:
        print(f"FAIL {args.report}: no worst slack line for {', '.join(missing)}")
        return 1
    pending = read_pending(args.pending)

    failed = 0
    for kind, check in (("max", "setup"), ("min", "hold")):
        slack = slacks[kind]
        key = f"flow_{check}_{args.name}"
        if slack >= 0:
            print(f"PASS {check} {args.name}: {slack:+.2f} ps")
            if key in pending:
                print(f"FAIL {key} is listed in {args.pending}, but nothing fails: remove the row")
                failed += 1
        elif key in pending:
            print(f"OPEN {check} {args.name}: {slack:+.2f} ps, listed: {pending[key]}")
        else:
            print(f"FAIL {check} {args.name}: {slack:+.2f} ps, and {args.pending} has no row {key}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
