#!/usr/bin/env python3
"""Insertion delay, skew and worst clock slew of a routed level, for every mode and corner."""
import argparse
import csv
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SCRIPT = os.path.join(ROOT, "scripts", "clock_tree_report.tcl")
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
LEVELS = ("lue_lane", "lue_top")

# Messages that may stand among the constraints or the parasitics. Anything
# else there fails the session, as does an error anywhere.
ALLOWED_MESSAGES = {
    # case analysis reaching tied pins of a lane's view, which has no logic
    # behind the pin to switch
    "constraints": {"STA-3793"},
    "parasitics": set(),
}


class Failure(Exception):
    pass


def parse_arguments():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = os.path.join(flow_home, "platforms", "asap7")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--revision", default="a")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--pnr", default=os.environ.get("PNR", ""),
                        help="place and route command that runs an OpenROAD Tcl script (default $PNR)")
    parser.add_argument("--db", help="routed database (default the level's routed 6_final.odb)")
    parser.add_argument("--lane-lib", help="lane's Liberty view with {corner} in its name, for the top")
    parser.add_argument("--slow-spef", help="parasitics of the slow corner, read in place of extraction")
    parser.add_argument("--slew-limit", type=float, default=60.0, help="clock slew limit in ps (default 60)")
    parser.add_argument("--constraints", default=os.path.join(ROOT, "constraints"))
    parser.add_argument("--out", help="build folder (default build/clock/LEVEL-REVISION)")
    parser.add_argument("--lib-dir", default=os.path.join(platform, "lib", "NLDM"))
    parser.add_argument("--rcx-rules", default=os.path.join(platform, "rcx_patterns.rules"))
    parser.add_argument("--jobs", type=int, default=1, help="corners run side by side")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session may take")
    parser.add_argument("--pending", help="list of open items; a slew miss passes while it has the row "
                        "flow_clock_slew_LEVEL-REVISION")
    return parser.parse_args()


def settings(arguments):
    level, revision = arguments.level, arguments.revision
    build = os.path.join(ROOT, "build", f"{level}-{revision}")
    folder = os.path.join(arguments.constraints, level)
    return {
        "out": os.path.abspath(arguments.out or os.path.join(ROOT, "build", "clock", f"{level}-{revision}")),
        "db": os.path.abspath(arguments.db or os.path.join(build, "results", "asap7", level, "routed", "6_final.odb")),
        "lane_lib": os.path.abspath(arguments.lane_lib or os.path.join(
            ROOT, "build", f"lue_lane-{revision}", "final", "lue_lane_{corner}.lib")),
        "sdc": {"func": [os.path.join(folder, "mode_func.sdc"), os.path.join(folder, "func.sdc")],
                "shift": [os.path.join(folder, "shift.sdc")]},
    }


def check_inputs(arguments, paths):
    needed = [SCRIPT, paths["db"], arguments.lib_dir, arguments.rcx_rules]
    for mode in arguments.modes:
        needed += paths["sdc"][mode]
    if arguments.level == "lue_top":
        needed += [paths["lane_lib"].replace("{corner}", corner) for corner in arguments.corners]
    if arguments.slow_spef:
        needed.append(arguments.slow_spef)
    missing = [path for path in needed if not os.path.exists(path) or os.path.getsize(path) == 0]
    if missing:
        raise Failure("missing file " + ", ".join(missing))
    if not arguments.pnr:
        raise Failure("no place and route command: give --pnr or set PNR")


def check_messages(text, name):
    section = None
    for line in text.splitlines():
        marker = re.match(r"clock: (constraints|parasitics) (begin|end)$", line)
        if marker:
            section = marker.group(1) if marker.group(2) == "begin" else None
            continue
        found = re.search(r"\[(WARNING|ERROR) ([A-Z]+-\d+)\]", line)
        if found and found.group(1) == "ERROR":
            raise Failure(f"{name}: {line.strip()[:200]}")
        if section and ((found and found.group(2) not in ALLOWED_MESSAGES[section])
                        or (found is None and re.match(r"(Error|Warning)\b", line))):
            raise Failure(f"{name}: {section} not read cleanly: {line.strip()[:200]}")


def run_session(arguments, paths, corner, mode, spef):
    name = f"{corner}_{mode}"
    out = paths["out"]
    environment = {
        "CLOCK_LEVEL": arguments.level, "CLOCK_MODE": mode, "CLOCK_CORNER": corner,
        "CLOCK_DB": paths["db"], "CLOCK_SDC": " ".join(paths["sdc"][mode]),
        "CLOCK_OUT": os.path.join(out, name), "LIB_DIR": arguments.lib_dir,
        "RCX_RULES": arguments.rcx_rules, "CLOCK_SLEW_LIMIT": str(arguments.slew_limit),
    }
    if spef:
        environment["CLOCK_SPEF"] = spef
    else:
        environment["CLOCK_SPEF_OUT"] = os.path.join(out, f"{arguments.level}_{corner}.spef")
    if arguments.level == "lue_top":
        environment["CLOCK_LANE_LIB"] = paths["lane_lib"].replace("{corner}", corner)
    for stale in (f"{name}.tsv", f"{name}.rpt"):
        if os.path.exists(os.path.join(out, stale)):
            os.remove(os.path.join(out, stale))

    log_path = os.path.join(out, f"{name}.log")
    started = time.time()
    with open(log_path, "w") as log:
        try:
            process = subprocess.run(shlex.split(arguments.pnr) + [SCRIPT], cwd=out, stdout=log,
                                     stderr=subprocess.STDOUT, env={**os.environ, **environment},
                                     timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{name}: timed out after {arguments.timeout} s, log {log_path}")
    with open(log_path) as log:
        text = log.read()
    for line in text.splitlines():
        if line.startswith("clock: slew "):
            print(f"{name}: {line[len('clock: '):]}")
    stated = [line for line in text.splitlines() if line.startswith("clock: FAIL")]
    rows = read_rows(os.path.join(out, f"{name}.tsv"))
    if stated:
        check_messages(text, name)
        return rows, f"{name}: {stated[0][len('clock: FAIL '):]}"
    if process.returncode != 0:
        tail = " | ".join(text.strip().splitlines()[-3:])
        raise Failure(f"{name}: exit code {process.returncode}: {tail}")
    if "clock: done" not in text:
        raise Failure(f"{name}: the session ended before its last report, log {log_path}")
    check_messages(text, name)
    if not [row for row in rows if row[3] == "clock"]:
        raise Failure(f"{name}: no clock in the results")
    print(f"{name}: {time.time() - started:.0f} s", flush=True)
    return rows, None


def read_rows(path):
    if not os.path.isfile(path):
        return []
    with open(path) as source:
        return [row for row in csv.reader(source, delimiter="\t") if row]


def run_corner(arguments, paths, corner):
    # The first mode extracts the corner's wires and the others read them.
    spef = os.path.abspath(arguments.slow_spef) if corner == "slow" and arguments.slow_spef else None
    if spef is None:
        stale = os.path.join(paths["out"], f"{arguments.level}_{corner}.spef")
        if os.path.exists(stale):
            os.remove(stale)
    rows, failures = [], []
    for mode in arguments.modes:
        mode_rows, failure = run_session(arguments, paths, corner, mode, spef)
        rows += mode_rows
        if failure:
            failures.append(failure)
        if spef is None:
            spef = os.path.join(paths["out"], f"{arguments.level}_{corner}.spef")
            if not os.path.isfile(spef):
                raise Failure(failure or f"{corner}: no parasitics written to {spef}")
    return rows, failures


def format_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return "\n".join(lines)


def worst_slews(arguments, rows, failures):
    table = []
    for corner in arguments.corners:
        for mode in arguments.modes:
            measured = [row for row in rows if row[3] == "clock" and row[0] == mode and row[1] == corner]
            if not measured:
                table.append([corner, mode, "-", f"{arguments.slew_limit:g}", "not measured", "-", "-"])
                continue
            worst = max(measured, key=lambda row: float(row[22]))
            stated = [failure for failure in failures if failure.startswith(f"{corner}_{mode}: ")]
            if any("over the slew limit" in failure for failure in stated):
                verdict = "over"
            else:
                verdict = "failed" if stated else "met"
            table.append([corner, mode, worst[22], f"{arguments.slew_limit:g}", verdict, worst[2], worst[23]])
    return table


def summarize(arguments, rows, failures):
    top = arguments.level == "lue_top"
    clocks, lanes = [], []
    for row in rows:
        if row[3] == "clock":
            (mode, corner, clock, _, registers, macros, lane_count, other, ports, stages, gates, pins,
             low, high, mean, skew, lane_low, lane_high, lane_mean, block_low, block_high, block_skew,
             slew, slew_pin) = row
            line = [mode, corner, clock, registers, macros, stages, low, high, mean, skew]
            if top:
                line += [lane_count, lane_low, lane_high, block_low, block_high, block_skew]
            clocks.append(line + [slew, slew_pin])
        elif row[3] == "lane":
            lanes.append([row[0], row[1], row[2], row[4].split("/")[0], *row[5:9]])
    header = ["mode", "corner", "clock", "registers", "macros", "tree cells", "ins min", "ins max",
              "ins mean", "skew"]
    if top:
        header += ["lanes", "lane pin min", "lane pin max", "with lanes min", "with lanes max", "skew with lanes"]
    header += ["worst slew", "at pin"]
    sections = [f"Clock tree of {arguments.level} revision {arguments.revision.upper()} (ps), insertion delay "
                f"and skew over register and macro clock pins, late arrivals without derates\n\n"
                + format_table(header, clocks)]
    if lanes:
        sections.append("Lanes at the top (ps): arrival and slew at the lane's clock pin, and its first and last "
                        "register by the lane's view\n\n"
                        + format_table(["mode", "corner", "clock", "lane", "pin arrival", "pin slew",
                                        "first register", "last register"], lanes))
    sections.append(f"Worst clock slew of each corner and mode (ps), limit {arguments.slew_limit:g} ps\n\n"
                    + format_table(["corner", "mode", "worst slew", "limit", "verdict", "clock", "at pin"],
                                   worst_slews(arguments, rows, failures)))

    limit = (f"Slew limit {arguments.slew_limit:g} ps at the {', '.join(arguments.corners)} corners "
             f"in modes {', '.join(arguments.modes)}.")
    skipped = [f"the {name} corner" for name in CORNERS if name not in arguments.corners]
    skipped += [f"the {name} mode" for name in MODES if name not in arguments.modes]
    if skipped:
        limit += f" Not measured: {', '.join(skipped)}."
    if failures:
        limit += " FAILED:" + "".join(f"\n  {failure}" for failure in failures)
    else:
        limit += " Every check passed."
    sections.append(limit)
    return "\n\n".join(sections) + "\n"


def main():
    arguments = parse_arguments()
    paths = settings(arguments)
    try:
        check_inputs(arguments, paths)
        os.makedirs(paths["out"], exist_ok=True)
        with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
            futures = [pool.submit(run_corner, arguments, paths, corner) for corner in arguments.corners]
            results = [future.result() for future in futures]
    except Failure as failure:
        print(f"clock tree FAILED: {failure}")
        return 1
    rows = [row for corner_rows, _ in results for row in corner_rows]
    failures = [failure for _, corner_failures in results for failure in corner_failures]
    summary = summarize(arguments, rows, failures)
    with open(os.path.join(paths["out"], "summary.txt"), "w") as target:
        target.write(summary)
    print(summary)
    key = f"flow_clock_slew_{arguments.level}-{arguments.revision}"
    listed = arguments.pending is not None and key in read_pending(arguments.pending)
    if failures:
        if listed and all("over the slew limit" in failure for failure in failures):
            print(f"LISTED clock slew of {arguments.level}: {key} in {arguments.pending}: " + "; ".join(failures))
            return 0
        print("clock tree FAILED: " + "; ".join(failures))
        return 1
    if listed:
        print(f"clock tree FAILED: {key} is listed in {arguments.pending}, but nothing fails: remove the row")
        return 1
    print(f"clock tree complete: summary in {os.path.relpath(os.path.join(paths['out'], 'summary.txt'), ROOT)}")
    return 0


def read_pending(path):
    keys = set()
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                if text and not text.startswith("#"):
                    keys.add(text.split()[0])
    return keys


if __name__ == "__main__":
    sys.exit(main())
