#!/usr/bin/env python3
"""Worst setup paths of the routed top at SS, with their cell and wire delay, against sign-off's worst slack."""
import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SCRIPT = os.path.join(ROOT, "scripts", "setup_paths.tcl")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

PATH_FIELDS = ("kind", "rank", "endpoint", "startpoint", "slack", "path_delay", "cell_delay", "wire_delay",
               "cells", "buffers", "inverters", "start_x", "start_y", "end_x", "end_y", "manhattan", "hops",
               "wire_load", "pin_load")
TEXT_FIELDS = ("kind", "endpoint", "startpoint")
INTEGER_FIELDS = ("rank", "cells", "buffers", "inverters")

# Messages that may stand among the constraints or the parasitics. Anything
# else there fails the session, as does an error anywhere.
ALLOWED_MESSAGES = {
    # case analysis reaching tied pins of a lane's view, which has no logic
    # behind the pin to switch
    "constraints": {"STA-3793", "EST-0332"},
    "parasitics": {"LPN-0001"},
}


class Failure(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", default="a", choices=("a", "b"))
    parser.add_argument("--pnr", default=os.environ.get("PNR", ""),
                        help="place and route command that runs an OpenROAD Tcl script (default $PNR)")
    parser.add_argument("--db", help="routed top database (default the ECO's 6_final.odb)")
    parser.add_argument("--spef", help="slow-corner parasitics (default those of the top's last sign-off run)")
    parser.add_argument("--lane-lib", help="the lane's slow Liberty view")
    parser.add_argument("--signoff", help="the top's sign-off report.json, which gives the reference slack")
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps between our worst slack and sign-off's")
    parser.add_argument("--count", type=int, default=20, help="endpoints in the table")
    parser.add_argument("--focus", default="u_down_bus.dn_data*", help="registers whose worst paths are listed too")
    parser.add_argument("--out", help="build folder (default build/setup_paths/REVISION)")
    parser.add_argument("--lib-dir", default=os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM"))
    parser.add_argument("--timeout", type=int, default=900, help="seconds the session may take")
    return parser.parse_args()


def settings(arguments):
    revision = arguments.revision
    top = os.path.join(ROOT, "build", f"lue_top-{revision}")
    signoff = os.path.join(ROOT, "build", "signoff", f"lue_top-{revision}")
    constraints = os.path.join(ROOT, "constraints", "lue_top")
    return {
        "out": os.path.abspath(arguments.out or os.path.join(ROOT, "build", "setup_paths", revision)),
        "db": os.path.abspath(arguments.db or os.path.join(top, "results", "asap7", "lue_top", "eco", "6_final.odb")),
        "def": os.path.join(top, "final", "lue_top.def"),
        "spef": os.path.abspath(arguments.spef or os.path.join(signoff, "parasitics", "SS.spef")),
        "lane_lib": os.path.abspath(arguments.lane_lib or os.path.join(
            ROOT, "build", f"lue_lane-{revision}", "final", "lue_lane_slow.lib")),
        "signoff": os.path.abspath(arguments.signoff or os.path.join(signoff, "report.json")),
        "sdc": [os.path.join(constraints, "mode_func.sdc"), os.path.join(constraints, "func.sdc")],
    }


def check_inputs(arguments, paths):
    needed = [SCRIPT, paths["db"], paths["def"], paths["spef"], paths["lane_lib"], paths["signoff"]] + paths["sdc"]
    missing = [path for path in needed if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if missing:
        raise Failure("missing file " + ", ".join(missing))
    if not arguments.pnr:
        raise Failure("no place and route command: give --pnr or set PNR")


def signoff_reference(paths, revision):
    """Sign-off's worst setup slack in ps, from a run that read this layout."""
    try:
        with open(paths["signoff"]) as file:
            report = json.load(file)
        slack = report["figures"]["setup_slack_func_SS_ns"]
        recorded = report["inputs"][f"build/lue_top-{revision}/final/lue_top.def"]
    except (OSError, ValueError, KeyError) as error:
        raise Failure(f"no setup slack of func at SS in {paths['signoff']}: {error!r}")
    digest = hashlib.sha256()
    with open(paths["def"], "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() != recorded:
        raise Failure(f"{paths['signoff']} was made on another layout than {paths['def']}")
    return 1000.0 * slack


def check_messages(text):
    section = None
    for line in text.splitlines():
        marker = re.match(r"paths: (constraints|parasitics) (begin|end)$", line)
        if marker:
            section = marker.group(1) if marker.group(2) == "begin" else None
            continue
        found = re.search(r"\[(WARNING|ERROR) ([A-Z]+-\d+)\]", line)
        if (found and found.group(1) == "ERROR") or re.match(r"Error\b", line):
            raise Failure(f"session: {line.strip()[:200]}")
        if section and ((found and found.group(2) not in ALLOWED_MESSAGES[section])
                        or (found is None and re.match(r"Warning\b", line))):
            raise Failure(f"{section} not read cleanly: {line.strip()[:200]}")


def run_session(arguments, paths):
    os.makedirs(paths["out"], exist_ok=True)
    table = os.path.join(paths["out"], "paths.tsv")
    if os.path.exists(table):
        os.remove(table)
    environment = {
        "PATHS_CORNER": "slow", "PATHS_COUNT": str(arguments.count), "PATHS_OUT": table,
        "PATHS_DB": paths["db"], "PATHS_SPEF": paths["spef"], "PATHS_LANE_LIB": paths["lane_lib"],
        "PATHS_SDC": " ".join(paths["sdc"]), "PATHS_FOCUS": arguments.focus, "LIB_DIR": arguments.lib_dir,
    }
    log_path = os.path.join(paths["out"], "session.log")
    started = time.time()
    with open(log_path, "w") as log:
        try:
            process = subprocess.run(shlex.split(arguments.pnr) + [SCRIPT], cwd=paths["out"], stdout=log,
                                     stderr=subprocess.STDOUT, env={**os.environ, **environment},
                                     timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"session timed out after {arguments.timeout} s, log {log_path}")
    with open(log_path) as log:
        text = log.read()
    stated = [line for line in text.splitlines() if line.startswith("paths: FAIL")]
    if stated:
        raise Failure(stated[0][len("paths: FAIL "):])
    check_messages(text)
    if process.returncode != 0:
        raise Failure(f"session ended with {process.returncode}, log {log_path}")
    return table, time.time() - started


def number(text, row):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"not a number '{text}' in row {row!r}")


def read_table(table, count):
    if not os.path.isfile(table):
        raise Failure(f"the session wrote no {table}")
    found = {"path": [], "focus": [], "output": [], "points": {}}
    ended = False
    with open(table) as file:
        for line in file:
            row = line.rstrip("\n").split("\t")
            kind = row[0]
            if ended:
                raise Failure(f"row after the end: {row!r}")
            if kind == "end" and len(row) == 1:
                ended = True
            elif kind == "annotation" and len(row) == 5:
                found["annotation"] = [int(number(value, row)) for value in row[1:]]
            elif kind == "worst" and len(row) == 3 and row[1] in ("all", "inner"):
                found[f"worst_{row[1]}"] = number(row[2], row)
            elif kind in ("path", "focus") and len(row) == len(PATH_FIELDS):
                path = dict(zip(PATH_FIELDS, row))
                for name in PATH_FIELDS:
                    if name not in TEXT_FIELDS:
                        path[name] = number(path[name], row)
                        if name in INTEGER_FIELDS:
                            path[name] = int(path[name])
                found[kind].append(path)
            elif kind == "point" and len(row) == 8 and row[1] in ("path", "focus"):
                found["points"].setdefault((row[1], int(number(row[2], row))), []).append(
                    {"pin": row[3], "master": row[4], "arc": row[5], "delay": number(row[6], row)})
            elif kind == "output" and len(row) == 4:
                found["output"].append({"endpoint": row[1], "startpoint": row[2], "slack": number(row[3], row)})
            else:
                raise Failure(f"unparsed row {row!r}")
    if not ended:
        raise Failure(f"{table} has no end row")
    for name in ("annotation", "worst_all", "worst_inner"):
        if name not in found:
            raise Failure(f"{table} has no {name}")
    if len(found["path"]) != count:
        raise Failure(f"{len(found['path'])} paths in {table}, not {count}")
    if not found["focus"]:
        raise Failure(f"no focus path in {table}")
    return found


def check_paths(found):
    loaded, partial = found["annotation"][1:3]
    if loaded or partial:
        raise Failure(f"parasitics missing on {loaded} driven nets and partial on {partial}")
    for kind in ("path", "focus"):
        for path in found[kind]:
            points = found["points"].get((kind, path["rank"]), [])
            if not points:
                raise Failure(f"{kind} {path['rank']} has no points")
            arcs = {arc: sum(point["delay"] for point in points if point["arc"] == arc) for arc in ("cell", "wire")}
            shares = path["cell_delay"] + path["wire_delay"]
            # each delay is rounded to 0.01 ps on its own
            allowance = 0.01 * len(points) + 0.02
            if abs(shares - path["path_delay"]) > allowance or abs(arcs["cell"] - path["cell_delay"]) > allowance \
                    or abs(arcs["wire"] - path["wire_delay"]) > allowance:
                raise Failure(f"{kind} {path['rank']}: cell {path['cell_delay']} and wire {path['wire_delay']} ps "
                              f"do not add up to the path's {path['path_delay']} ps")
    slacks = [path["slack"] for path in found["path"]]
    if slacks != sorted(slacks) or abs(slacks[0] - found["worst_inner"]) > 0.005:
        raise Failure("the table is not the worst endpoints in order of slack")


def short(name):
    name = re.sub(r"\$_[A-Z0-9_]+_", "", name)
    return re.sub(r"/(D|QN|Q)$", "", name)


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def slvt_cells(path, points):
    masters = [point["master"] for point in points if point["arc"] == "cell" and point["pin"] != path["startpoint"]]
    if len(masters) != path["cells"]:
        raise Failure(f"{path['endpoint']}: {len(masters)} cell arcs among the points, not {path['cells']}")
    return sum(master.endswith("_SL") for master in masters)


def path_rows(kind, found):
    rows = []
    for path in found[kind]:
        delay = path["path_delay"]
        slvt = slvt_cells(path, found["points"][(kind, path["rank"])])
        rows.append([
            path["rank"], f"``{short(path['endpoint'])}``", f"``{short(path['startpoint'])}``",
            f"{path['slack']:+.1f}", f"{delay:.1f}",
            f"{path['cell_delay']:.1f} ({100 * path['cell_delay'] / delay:.0f}%)",
            f"{path['wire_delay']:.1f} ({100 * path['wire_delay'] / delay:.0f}%)",
            path["cells"], path["buffers"], slvt, f"{path['manhattan']:.0f}",
            f"{100 * path['wire_load'] / max(path['wire_load'] + path['pin_load'], 1e-9):.0f}%",
        ])
    return rows


HEADER = ["#", "Endpoint", "Startpoint", "Slack", "Delay", "Cells (ps)", "Wires (ps)", "Cells", "Buffers",
          "SLVT", "Length", "Wire C"]


def report(arguments, found, reference, elapsed):
    name = f"lue_top-{arguments.revision}"
    paths = found["path"]
    cell = sum(path["cell_delay"] for path in paths)
    wire = sum(path["wire_delay"] for path in paths)
    lines = [
        f"{name}: worst setup {found['worst_inner']:+.2f} ps to registers and lane pins, sign-off {reference:+.2f} ps; "
        f"{found['worst_all']:+.2f} ps with output ports; session {elapsed:.0f} s",
        f"{name}: over the {len(paths)} paths, cell arcs {cell:.1f} ps ({100 * cell / (cell + wire):.1f}%), "
        f"wire arcs {wire:.1f} ps ({100 * wire / (cell + wire):.1f}%)",
        "",
        rst_table(HEADER, path_rows("path", found)),
        "",
        rst_table(HEADER, path_rows("focus", found)),
        "",
        rst_table(["Output port", "Startpoint", "Slack"],
                  [[f"``{short(row['endpoint'])}``", f"``{short(row['startpoint'])}``", f"{row['slack']:+.1f}"]
                   for row in found["output"]]),
    ]
    return "\n".join(lines) + "\n"


def main():
    arguments = parse_arguments()
    paths = settings(arguments)
    name = f"lue_top-{arguments.revision}"
    try:
        check_inputs(arguments, paths)
        reference = signoff_reference(paths, arguments.revision)
        table, elapsed = run_session(arguments, paths)
        found = read_table(table, arguments.count)
        check_paths(found)
        text = report(arguments, found, reference, elapsed)
        with open(os.path.join(paths["out"], "paths.rst"), "w") as file:
            file.write(text)
        print(text)
        difference = found["worst_inner"] - reference
        if abs(difference) > arguments.tolerance:
            raise Failure(f"worst setup {found['worst_inner']:+.2f} ps is {difference:+.2f} ps from sign-off's "
                          f"{reference:+.2f} ps (at most {arguments.tolerance} ps)")
    except Failure as failure:
        print(f"FAIL {name}: {failure}")
        return 1
    print(f"PASS {name}: worst setup {found['worst_inner']:+.2f} ps, {difference:+.2f} ps from sign-off's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
