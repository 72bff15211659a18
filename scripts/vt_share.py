#!/usr/bin/env python3
"""Share of SLVT standard cells per level and for the whole block."""

import argparse
import pathlib
import re
import sys
from collections import Counter

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from scan_shift_check import CheckError, read_netlist  # noqa: E402

FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DEF_COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\b")


def def_cells(path):
    """Cell names of the COMPONENTS section of a DEF file."""
    text = path.read_text()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise CheckError("%s has no COMPONENTS section" % path)
    cells = []
    for statement in match.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        component = DEF_COMPONENT.match(statement)
        if not component:
            raise CheckError("unparsed component in %s: %r" % (path, statement[:80]))
        cells.append(component.group(2))
    if len(cells) != int(match.group(1)):
        raise CheckError("%s announces %s components and holds %d" % (path, match.group(1), len(cells)))
    return cells


def netlist_cells(path, top):
    modules = read_netlist(path)
    if top not in modules:
        raise CheckError("no module %s in %s" % (top, path))
    return [cell for cell, _, _ in modules[top].instances]


def count(path, top):
    path = pathlib.Path(path)
    if not path.is_file():
        raise CheckError("missing file %s" % path)
    cells = def_cells(path) if path.suffix == ".def" else netlist_cells(path, top)
    tally = Counter()
    for cell in cells:
        flavour = FLAVOUR.search(cell)
        if not flavour:
            tally["other"] += 1
        elif PHYSICAL.match(cell):
            tally["physical"] += 1
        else:
            tally[flavour.group(1)] += 1
    return tally


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", required=True, help="netlist (.v) or layout (.def) of lue_lane")
    parser.add_argument("--top", required=True, help="netlist (.v) or layout (.def) of lue_top")
    parser.add_argument("--lanes", type=int, default=8, help="copies of the lane in the block")
    parser.add_argument("--limit", type=float, default=28.0, help="highest SLVT share in percent")
    args = parser.parse_args()

    try:
        levels = [("lue_lane", count(args.lane, "lue_lane"), 1), ("lue_top", count(args.top, "lue_top"), 1)]
        block = Counter()
        for name, tally, _ in levels:
            block.update({key: value * (args.lanes if name == "lue_lane" else 1) for key, value in tally.items()})
        levels.append(("block", block, args.lanes))

        print("%-9s %8s %8s %8s %8s %7s  %s" % ("level", "LVT", "RVT", "SLVT", "cells", "SLVT %", "left out"))
        failed = []
        for name, tally, _ in levels:
            cells = tally["L"] + tally["R"] + tally["SL"]
            if cells == 0:
                raise CheckError("%s holds no standard cell" % name)
            share = 100.0 * tally["SL"] / cells
            print("%-9s %8d %8d %8d %8d %6.2f%%  %d physical-only, %d macros and blocks" % (
                name, tally["L"], tally["R"], tally["SL"], cells, share, tally["physical"], tally["other"]))
            if share > args.limit:
                failed.append("%s has %.2f%% SLVT cells, above %.0f%%" % (name, share, args.limit))
        for problem in failed:
            print("FAIL: " + problem)
        if failed:
            sys.exit(1)
        print("SLVT share within %.0f%% on every level and the block" % args.limit)
    except CheckError as error:
        print("FAIL: %s" % error)
        sys.exit(1)


if __name__ == "__main__":
    main()
