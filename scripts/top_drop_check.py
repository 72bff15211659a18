#!/usr/bin/env python3
"""Static drop of the top's own grid, from sign-off's node voltages.

Sign-off's drop analysis puts each hardened lane's whole current on a single
node at the lane's centre, which carries the node's instance name alone
(u_lane_5). That node's drop belongs to no wire of the top, and the lane's own
run judges the drop inside it. This check takes every other node, the lane's
pin connections among them, and holds the worst drop to the top's share.
"""
import argparse
import csv
import os
import re
import sys


def read_nodes(path):
    nodes = []
    with open(path) as handle:
        reader = csv.DictReader(handle)
        wanted = {"Instance", "Layer", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not wanted <= set(reader.fieldnames):
            raise ValueError(f"{path}: columns {reader.fieldnames}, wanted {sorted(wanted)}")
        for line, row in enumerate(reader, start=2):
            try:
                voltage = float(row["Voltage"])
            except (TypeError, ValueError):
                raise ValueError(f"{path}:{line}: unread voltage {row['Voltage']!r}")
            nodes.append((row["Instance"], row["Layer"], row["X location"], row["Y location"], voltage))
    if not nodes:
        raise ValueError(f"{path}: no nodes")
    return nodes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="sign-off's ir folder of the top")
    parser.add_argument("--supply", type=float, default=0.7, help="supply of the power corner, V")
    parser.add_argument("--limit", type=float, default=1.5, help="the top's share, % of the supply")
    parser.add_argument("--blocks", default=r"u_lane_[0-7]", help="instances of the hardened blocks")
    args = parser.parse_args()

    block = re.compile(rf"^(?:{args.blocks})$")
    failed = False
    for net, ground in (("VDD", False), ("VSS", True)):
        path = os.path.join(args.ir, f"{net}.voltage.csv")
        if not os.path.isfile(path):
            print(f"FAIL {net}: no node voltages at {path}")
            failed = True
            continue
        try:
            nodes = read_nodes(path)
        except ValueError as error:
            print(f"FAIL {net}: {error}")
            failed = True
            continue

        def drop(node):
            return node[4] if ground else args.supply - node[4]

        lumped = [node for node in nodes if block.match(node[0])]
        grid = [node for node in nodes if not block.match(node[0])]
        if not lumped:
            print(f"FAIL {net}: no node of a hardened block matched {args.blocks}")
            failed = True
        worst = max(grid, key=drop)
        share = 100.0 * drop(worst) / args.supply
        verdict = "PASS" if share <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {net}: {share:.3f}% ({1000 * drop(worst):.2f} mV) at {worst[0]} "
              f"{worst[1]} ({worst[2]}, {worst[3]}), at most {args.limit}%, over {len(grid)} nodes")
        if lumped:
            centre = max(lumped, key=drop)
            print(f"     {net}: block centre nodes left out: {len(lumped)}, the worst "
                  f"{100.0 * drop(centre) / args.supply:.3f}% at {centre[0]}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
