#!/usr/bin/env python3
"""Static drop of the top with each lane's current on its own supply pins.

Sign-off's drop analysis puts each hardened lane's whole current on one node
at the lane's centre. This check runs the place-and-route tool's analysis on
the flow's final database instead, where a lane's current is spread over the
nodes of its M6 supply pins. Powers are those of sign-off's power check
(power/instances.tsv) and, for each lane, the lane's own sign-off figure; the
net is fed at the bump points of signoff/lue_top_bumps_REVISION.toml. The check
fails unless every lane's current lies on at least --min-nodes nodes inside
its outline and adds up to its power, and unless the worst instance pin
drops at most --limit percent of the supply.
"""
import argparse
import csv
import os
import re
import subprocess
import sys


def read_bumps(path, net):
    text = open(path).read()
    match = re.search(rf"^sources\.{net} = \[(.*?)\]\s*$", text, re.M | re.S)
    if not match:
        raise ValueError(f"{path}: no sources.{net}")
    points = re.findall(r'\["M9", ([0-9.]+), ([0-9.]+)\]', match.group(1))
    if not points:
        raise ValueError(f"{path}: sources.{net} has no M9 point")
    return points


def read_lane_power(path, lane_run):
    with open(path) as handle:
        for row in csv.reader(handle):
            if len(row) == 3 and row[0] == lane_run and row[1] == "power_mw":
                return float(row[2]) / 1000.0
    raise ValueError(f"{path}: no power_mw of {lane_run}")


def read_outlines(path):
    outlines = {}
    with open(path) as handle:
        for line in handle:
            name, *box = line.split()
            outlines[name.replace("\\", "")] = [int(value) for value in box]
    if not outlines:
        raise ValueError(f"{path}: no lane")
    return outlines


def lane_currents(deck, outlines):
    # current sources of the deck, by the lane whose outline holds their node
    totals = {name: [0.0, 0] for name in outlines}
    # a source runs from the node to ground on VDD, from ground to the node on VSS
    source = re.compile(r"^I\S* (?:0 )?(?:ITerm)?Node_M\d+_(\d+)_(\d+) (?:0 )?DC (\S+)")
    with open(deck) as handle:
        for line in handle:
            if not line.startswith("I"):
                continue
            match = source.match(line)
            if not match:
                raise ValueError(f"{deck}: unread source line {line.strip()!r}")
            x, y, amps = int(match.group(1)), int(match.group(2)), float(match.group(3))
            for name, (x0, y0, x1, y1) in outlines.items():
                if x0 <= x <= x1 and y0 <= y <= y1:
                    totals[name][0] += amps
                    totals[name][1] += 1
                    break
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", default="a")
    parser.add_argument("--db", required=True, help="the top's final database")
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv of the top")
    parser.add_argument("--pnr", required=True, help="command of the place-and-route tool")
    parser.add_argument("--out", required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit", type=float, default=1.5, help="the top's share, % of the supply")
    parser.add_argument("--min-nodes", type=int, default=100)
    parser.add_argument("--bumps", help="feed points; default signoff/lue_top_bumps_REVISION.toml")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    here = os.path.dirname(os.path.abspath(__file__))
    root = os.path.dirname(here)
    failed = False
    try:
        lane_watts = read_lane_power(os.path.join(root, "runs", "signoff.csv"), f"lue_lane-{args.revision}")
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    if not os.path.isfile(args.power):
        print(f"FAIL: no instance powers at {args.power}")
        return 1

    for net, volts in (("VDD", args.supply), ("VSS", 0.0)):
        try:
            points = read_bumps(args.bumps or os.path.join(root, "signoff", f"lue_top_bumps_{args.revision}.toml"), net)
        except (OSError, ValueError) as error:
            print(f"FAIL {net}: {error}")
            failed = True
            continue
        vsrc = os.path.join(args.out, f"{net}.vsrc")
        with open(vsrc, "w") as handle:
            for x, y in points:
                handle.write(f"{x}, {y}, 0.5, {volts}\n")

        env = dict(os.environ, DESIGN_DB=args.db, POWER_TSV=args.power, LANE_W=repr(lane_watts),
                   NET=net, VSRC=vsrc, OUT_DIR=args.out, SUPPLY=repr(args.supply))
        log = os.path.join(args.out, f"{net}.log")
        with open(log, "w") as handle:
            result = subprocess.run(args.pnr.split() + [os.path.join(here, "top_drop_spread.tcl")],
                                    env=env, stdout=handle, stderr=subprocess.STDOUT)
        voltages = os.path.join(args.out, f"{net}.voltage.csv")
        deck = os.path.join(args.out, f"{net}.sp")
        if result.returncode != 0 or not os.path.isfile(voltages) or not os.path.isfile(deck):
            print(f"FAIL {net}: the analysis did not finish (exit {result.returncode}), see {log}")
            failed = True
            continue

        try:
            outlines = read_outlines(os.path.join(args.out, "lanes.txt"))
            totals = lane_currents(deck, outlines)
        except (OSError, ValueError) as error:
            print(f"FAIL {net}: {error}")
            failed = True
            continue
        expected = lane_watts / args.supply
        for name, (amps, nodes) in sorted(totals.items()):
            if nodes < args.min_nodes or abs(amps - expected) > 0.01 * expected:
                print(f"FAIL {net}: {name} carries {1000 * amps:.2f} mA on {nodes} nodes, "
                      f"expected {1000 * expected:.2f} mA on at least {args.min_nodes}")
                failed = True

        worst = None
        with open(voltages) as handle:
            reader = csv.DictReader(handle)
            for row in reader:
                try:
                    drop = abs(volts - float(row["Voltage"]))
                except (KeyError, TypeError, ValueError):
                    print(f"FAIL {net}: unread line in {voltages}: {row}")
                    failed = True
                    break
                if worst is None or drop > worst[0]:
                    worst = (drop, row["Instance"], row["X location"], row["Y location"])
        if worst is None:
            print(f"FAIL {net}: no instance pin in {voltages}")
            failed = True
            continue
        share = 100.0 * worst[0] / args.supply
        verdict = "PASS" if share <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        spread = min(nodes for amps, nodes in totals.values())
        print(f"{verdict} {net}: {share:.3f}% ({1000 * worst[0]:.2f} mV) at {worst[1]} ({worst[2]}, {worst[3]}), "
              f"at most {args.limit}%; {len(totals)} lanes at {1000 * lane_watts:.1f} mW each, "
              f"spread over at least {spread} pin nodes")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
