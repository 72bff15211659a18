#!/usr/bin/env python3
"""Flat timing of the top with its eight lanes linked as netlists, against the lanes' views.

The run fails on negative setup or hold slack of the flat block in any mode
and corner, unless signoff/pending has a row whose key is
flat_setup_lue_top-REVISION-MODE-CORNER or flat_hold_lue_top-REVISION-MODE-CORNER
(for example flat_hold_lue_top-a-shift-fast).
"""
import argparse
import csv
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

from slack_gate import read_pending

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SCRIPT = os.path.join(ROOT, "scripts", "flat_timing.tcl")
CORNER_TAGS = {"slow": "SS", "fast": "FF"}
MODES = ("func", "shift")

# Messages that may stand between the lines of an SDC file or among the
# parasitics. Anything else there (an unknown object, a command that did not
# run, a SPEF net or pin that the netlist lacks) fails the session.
ALLOWED_MESSAGES = {
    # case analysis reaching tied pins of a lane's view, which has no logic
    # behind the pin to switch
    "constraints": {"STA-3793"},
    "parasitics": set(),
}


class Failure(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", default="a")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNER_TAGS))
    parser.add_argument("--pnr", default=os.environ.get("PNR", ""),
                        help="place and route command that runs an OpenROAD Tcl script (default $PNR)")
    parser.add_argument("--out", help="build folder (default build/flat/REVISION)")
    parser.add_argument("--top-netlist", help="routed top netlist (default the top's final netlist)")
    parser.add_argument("--top-db", help="routed top database to extract (default the routed 6_final.odb)")
    parser.add_argument("--top-spef", help="top SPEF with {corner} in its name, in place of extraction")
    parser.add_argument("--estimate", action="store_true",
                        help="dry run: estimated wires from a database with global routes, and its netlist")
    parser.add_argument("--constraints", default=os.path.join(ROOT, "constraints"),
                        help="folder with lue_top/ and lue_lane/ constraints")
    parser.add_argument("--lane-netlist")
    parser.add_argument("--lane-spef", help="lane SPEF with {corner} in its name")
    parser.add_argument("--lane-lib", help="lane Liberty view with {corner} in its name")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lib", "NLDM"))
    parser.add_argument("--platform-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                               "platforms", "asap7"))
    parser.add_argument("--jobs", type=int, default=1, help="corners run side by side")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session may take")
    parser.add_argument("--pending", default=os.path.join(ROOT, "signoff", "pending"),
                        help="rows of misses that may stand (default signoff/pending)")
    return parser.parse_args()


def in_root(*parts):
    return os.path.join(ROOT, *parts)


def settings(arguments):
    revision = arguments.revision
    top = in_root("build", f"lue_top-{revision}")
    lane = in_root("build", f"lue_lane-{revision}", "final")
    out = os.path.abspath(arguments.out or in_root("build", "flat", revision))
    given = {name: os.path.abspath(value) if value else None for name, value in vars(arguments).items()
             if name in ("top_netlist", "top_db", "top_spef", "lane_netlist", "lane_spef", "lane_lib")}
    return {
        "out": out,
        "top_netlist": given["top_netlist"] or os.path.join(top, "final", "lue_top.v"),
        "top_db": given["top_db"] or os.path.join(top, "results", "asap7", "lue_top", "routed", "6_final.odb"),
        "top_spef": given["top_spef"],
        "lane_netlist": given["lane_netlist"] or os.path.join(lane, "lue_lane.v"),
        "lane_spef": given["lane_spef"] or os.path.join(lane, "lue_lane_{corner}.spef"),
        "lane_lib": given["lane_lib"] or os.path.join(lane, "lue_lane_{corner}.lib"),
        "top_sdc": constraint_files(arguments.constraints, "lue_top"),
        "lane_sdc": constraint_files(arguments.constraints, "lue_lane"),
    }


def constraint_files(folder, level):
    folder = os.path.abspath(os.path.join(folder, level))
    return {"func": [os.path.join(folder, "mode_func.sdc"), os.path.join(folder, "func.sdc")],
            "shift": [os.path.join(folder, "shift.sdc")]}


def for_corner(pattern, corner):
    return pattern.replace("{corner}", corner).replace("{CORNER}", CORNER_TAGS[corner])


def check_messages(log_text, name):
    section = None
    for line in log_text.splitlines():
        marker = re.match(r"flat: (constraints|parasitics) of \S+ (begin|end)$", line)
        if marker:
            section = marker.group(1) if marker.group(2) == "begin" else None
        elif section:
            found = re.search(r"\[(WARNING|ERROR) ([A-Z]+-\d+)\]", line)
            if (found and found.group(2) not in ALLOWED_MESSAGES[section]) or \
                    (found is None and re.match(r"(Error|Warning)\b", line)):
                raise Failure(f"{name}: {section} not read cleanly: {line.strip()[:200]}")


def run_session(arguments, name, environment, out):
    log_path = os.path.join(out, f"{name}.log")
    command = shlex.split(arguments.pnr) + [SCRIPT]
    started = time.time()
    with open(log_path, "w") as log:
        try:
            process = subprocess.run(command, cwd=out, stdout=log, stderr=subprocess.STDOUT,
                                     env={**os.environ, **environment}, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{name}: timed out after {arguments.timeout} s, log {log_path}")
    with open(log_path) as log:
        text = log.read()
    stated = [line for line in text.splitlines() if line.startswith("flat: FAIL")]
    if stated:
        raise Failure(f"{name}: {stated[0][len('flat: FAIL '):]}")
    if process.returncode != 0:
        tail = " | ".join(text.strip().splitlines()[-3:])
        raise Failure(f"{name}: exit code {process.returncode}: {tail}")
    if environment["FLAT_STEP"] == "timing":
        if "flat: done" not in text:
            raise Failure(f"{name}: the session ended before its last report, log {log_path}")
        check_messages(text, name)
    print(f"{name}: {time.time() - started:.0f} s", flush=True)
    return text


def run_corner(arguments, paths, corner):
    out = paths["out"]
    common = {"FLAT_CORNER": corner, "LIB_DIR": arguments.lib_dir}

    # top parasitics: given, estimated for a dry run, or extracted here
    top_netlist = paths["top_netlist"]
    if paths["top_spef"]:
        top_spef = for_corner(paths["top_spef"], corner)
    else:
        top_spef = os.path.join(out, f"lue_top_{corner}.spef")
        environment = {**common, "FLAT_STEP": "parasitics", "FLAT_TOP_DB": paths["top_db"],
                       "FLAT_TOP_SPEF": top_spef, "RCX_RULES": os.path.join(arguments.platform_dir, "rcx_patterns.rules")}
        if arguments.estimate:
            top_netlist = os.path.join(out, f"lue_top_{corner}.v")
            environment.update(FLAT_ESTIMATE="1", PLATFORM_DIR=arguments.platform_dir,
                               FLAT_TOP_NETLIST_OUT=top_netlist)
        run_session(arguments, f"parasitics_{corner}", environment, out)

    sessions = {
        "netlist": {"FLAT_TOP_NETLIST": top_netlist, "FLAT_TOP_SPEF": top_spef,
                    "FLAT_LANE_NETLIST": paths["lane_netlist"],
                    "FLAT_LANE_SPEF": for_corner(paths["lane_spef"], corner)},
        "views": {"FLAT_TOP_NETLIST": top_netlist, "FLAT_TOP_SPEF": top_spef,
                  "FLAT_LANE_LIB": for_corner(paths["lane_lib"], corner)},
        "alone": {"FLAT_LANE_NETLIST": paths["lane_netlist"],
                  "FLAT_LANE_SPEF": for_corner(paths["lane_spef"], corner)},
    }
    results = {}
    for lanes, files in sessions.items():
        sdc = paths["lane_sdc"] if lanes == "alone" else paths["top_sdc"]
        name = f"{lanes}_{corner}"
        environment = {**common, **files, "FLAT_STEP": "timing", "FLAT_LANES": lanes,
                       "FLAT_OUT": os.path.join(out, name),
                       "FLAT_SDC_FUNC": " ".join(sdc["func"]), "FLAT_SDC_SHIFT": " ".join(sdc["shift"])}
        run_session(arguments, name, environment, out)
        results[lanes] = read_results(os.path.join(out, f"{name}.tsv"), name)
    return results


def read_results(path, name):
    if not os.path.isfile(path):
        raise Failure(f"{name}: no results in {path}")
    table = {"paths": []}
    with open(path) as source:
        for row in csv.reader(source, delimiter="\t"):
            if len(row) == 2:
                table[row[0]] = row[1]
            elif len(row) == 4:
                table[tuple(row[:3])] = row[3]
            elif len(row) == 6:
                mode, kind, label, slack, start, end = row
                table["paths"].append((mode, kind, label, float(slack), start, end))
    for mode in MODES:
        for kind in ("setup", "hold"):
            if (mode, kind, "wns") not in table:
                raise Failure(f"{name}: no {kind} figures for mode {mode}")
    return table


def worst(table, mode, kind, label):
    slacks = [path[3] for path in table["paths"] if path[:3] == (mode, kind, label)]
    return min(slacks) if slacks else None


def first(table, mode, kind, label):
    for path in table["paths"]:
        if path[:3] == (mode, kind, label):
            return path
    return None


def number(value):
    return "-" if value is None else f"{value:.1f}"


def difference(flat, other):
    return "-" if flat is None or other is None else f"{flat - other:+.1f}"


def format_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return "\n".join(lines)


def summarize(all_results, dry_run):
    sections = []
    if dry_run:
        sections.append("DRY RUN: the top's netlist and estimated wires come from a layout with global routes only.")

    rows = []
    for corner, results in all_results.items():
        table = results["netlist"]
        for mode in MODES:
            failing = int(table[(mode, "setup", "failing")]) + int(table[(mode, "hold", "failing")])
            rows.append([mode, corner, table[(mode, "setup", "wns")], table[(mode, "setup", "tns")],
                         table[(mode, "hold", "wns")], table[(mode, "hold", "tns")], failing,
                         table[(mode, "all", "endpoints")]])
    sections.append("Flat timing, lanes linked as netlists (ps)\n\n" + format_table(
        ["mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS", "failing paths", "endpoints"], rows))

    rows = []
    for corner, results in all_results.items():
        flat, views = results["netlist"], results["views"]
        for mode in MODES:
            for kind in ("setup", "hold"):
                row = [mode, corner, kind]
                for label in ("worst", "top", "into", "out_of"):
                    if label == "worst":
                        flat_slack, view_slack = float(flat[(mode, kind, "wns")]), float(views[(mode, kind, "wns")])
                    else:
                        flat_slack, view_slack = worst(flat, mode, kind, label), worst(views, mode, kind, label)
                    row += [number(flat_slack), number(view_slack), difference(flat_slack, view_slack)]
                rows.append(row)
    sections.append("Flat against the lanes' views, worst slack (ps); the last three groups run between registers\n\n"
                    + format_table(["mode", "corner", "check", "block flat", "views", "diff",
                                    "top flat", "views", "diff", "into lane flat", "views", "diff",
                                    "out of lane flat", "views", "diff"], rows))

    rows = []
    for corner, results in all_results.items():
        flat, views, alone = results["netlist"], results["views"], results["alone"]
        for mode in MODES:
            clock = [flat.get((mode, "clk", "mean_arrival"), "-"), views.get((mode, "clk", "mean_arrival"), "-")]
            for kind in ("setup", "hold"):
                inside_flat, inside_alone = worst(flat, mode, kind, "inside"), worst(alone, mode, kind, "inside")
                rows.append([mode, corner, kind, number(inside_flat), number(inside_alone),
                             difference(inside_flat, inside_alone), *clock])
    sections.append("Inside the lanes and clock reference (ps)\n\n" + format_table(
        ["mode", "corner", "check", "lane flat", "lane alone", "diff", "clk mean flat", "clk mean views"], rows))

    rows = []
    for corner, results in all_results.items():
        flat = results["netlist"]
        top = float(flat[("func", "clk", "arrival_top")])
        lanes = [float(flat[("func", "clk", f"arrival_u_lane_{lane}")]) for lane in range(8)]
        rows.append([corner, f"{top:.1f}"] + [f"{value - top:+.1f}" for value in lanes])
    sections.append("Mean arrival of clk at the top's registers, and at each lane's registers against it (ps)\n\n"
                    + format_table(["corner", "top"] + [f"lane {lane}" for lane in range(8)], rows))

    lines = []
    for corner, results in all_results.items():
        for mode in MODES:
            for kind in ("setup", "hold"):
                for label in ("worst", "into", "out_of", "inside"):
                    for path in [path for path in results["netlist"]["paths"] if path[:3] == (mode, kind, label)]:
                        lines.append(f"{corner:4s} {mode:5s} {kind:5s} {label:6s} {path[3]:9.1f}  {path[4]} -> {path[5]}")
    sections.append("Five worst paths of each kind, flat\n\n" + "\n".join(lines))

    lines = []
    for corner, results in all_results.items():
        for mode in MODES:
            for kind in ("setup", "hold"):
                for label in ("worst", "top", "into", "out_of"):
                    path = first(results["views"], mode, kind, label)
                    if path:
                        lines.append(f"{corner:4s} {mode:5s} {kind:5s} {label:6s} {path[3]:9.1f}  {path[4]} -> {path[5]}")
    sections.append("Worst path of each kind, lanes' views\n\n" + "\n".join(lines))
    return "\n\n".join(sections) + "\n"


def gate(all_results, revision, pending):
    """PASS, OPEN or FAIL lines for the flat block's worst slacks, and the count of FAIL lines."""
    lines, failed = [], 0
    for corner, results in all_results.items():
        table = results["netlist"]
        for mode in MODES:
            for kind in ("setup", "hold"):
                slack = float(table[(mode, kind, "wns")])
                key = f"flat_{kind}_lue_top-{revision}-{mode}-{corner}"
                label = f"{kind} {mode} {corner}"
                if slack >= 0:
                    lines.append(f"PASS {label}: {slack:+.1f} ps")
                    if key in pending:
                        lines.append(f"FAIL {key} is listed in signoff/pending, but nothing fails: remove the row")
                        failed += 1
                elif key in pending:
                    lines.append(f"OPEN {label}: {slack:+.1f} ps, listed: {pending[key]}")
                else:
                    lines.append(f"FAIL {label}: {slack:+.1f} ps, and signoff/pending has no row {key}")
                    failed += 1
    return lines, failed


def check_inputs(arguments, paths):
    needed = [paths["lane_netlist"], SCRIPT, arguments.lib_dir]
    needed += paths["top_sdc"]["func"] + paths["top_sdc"]["shift"]
    needed += paths["lane_sdc"]["func"] + paths["lane_sdc"]["shift"]
    for corner in arguments.corners:
        needed += [for_corner(paths["lane_spef"], corner), for_corner(paths["lane_lib"], corner)]
        if paths["top_spef"]:
            needed.append(for_corner(paths["top_spef"], corner))
    if paths["top_spef"]:
        needed.append(paths["top_netlist"])
    else:
        needed.append(paths["top_db"])
        if not arguments.estimate:
            needed.append(paths["top_netlist"])
    missing = [path for path in needed if not os.path.exists(path)]
    if missing:
        raise Failure("missing file " + ", ".join(missing))
    if not arguments.pnr:
        raise Failure("no place and route command: give --pnr or set PNR")


def main():
    arguments = parse_arguments()
    paths = settings(arguments)
    try:
        check_inputs(arguments, paths)
        os.makedirs(paths["out"], exist_ok=True)
        with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
            futures = {corner: pool.submit(run_corner, arguments, paths, corner) for corner in arguments.corners}
            all_results = {corner: future.result() for corner, future in futures.items()}
    except Failure as failure:
        print(f"flat timing FAILED: {failure}")
        return 1
    summary = summarize(all_results, arguments.estimate)
    lines, failed = gate(all_results, arguments.revision, read_pending(arguments.pending))
    summary += "\nGate on the flat block's worst slack\n\n" + "\n".join(lines) + "\n"
    with open(os.path.join(paths["out"], "summary.txt"), "w") as target:
        target.write(summary)
    print(summary)
    print(f"flat timing complete: {len(arguments.corners)} corners, {len(MODES)} modes, summary in "
          f"{os.path.relpath(os.path.join(paths['out'], 'summary.txt'), ROOT)}")
    if failed:
        print(f"flat timing FAILED: {failed} of the flat block's worst slacks below zero and not listed")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
