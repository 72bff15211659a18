#!/usr/bin/env python3
"""Time a level's hand-off netlist from its hand-off SDC alone, against the flow's report from the source constraints."""
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
MACROS = ("fakeram_256x128", "fakeram7_64x256", "fakeregfile_128x64")

# Case analysis reaching tied pins of a lane's view is the only message that a
# hand-off session may print, besides those given with --allow (the place and
# route shell's note that it linked from Liberty alone). Anything else, such as
# an object that the SDC names and the netlist lacks, fails the session.
ALLOWED_MESSAGES = {"STA-3793"}


class Failure(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["lue_lane", "lue_top"])
    parser.add_argument("--revision", default="a")
    parser.add_argument("--pnr", required=True, help="place and route command that runs an OpenROAD Tcl script")
    parser.add_argument("--db", required=True, help="final database, the reference's layout")
    parser.add_argument("--spef", required=True, help="the flow's SPEF of that database, read by the reference")
    parser.add_argument("--final-dir", required=True, help="hand-off netlist and SPEF of each corner")
    parser.add_argument("--sdc-dir", help="hand-off SDC files (default --final-dir)")
    parser.add_argument("--lane-views", help="lane Liberty views, for the top")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--allow", nargs="*", default=[], help="further message codes a hand-off session may print")
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session may take")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def mode_constraints(level, mode):
    """The mode's source SDC files in sign-off's order."""
    with open(os.path.join(ROOT, "signoff", f"{level}.toml"), "rb") as config:
        modes = {entry["name"]: entry["sdc"] for entry in tomllib.load(config).get("mode", [])}
    if mode not in modes:
        raise Failure(f"signoff/{level}.toml has no mode {mode}")
    return [os.path.join(ROOT, path) for path in modes[mode]]


def run_session(args, script, env, log):
    command = shlex.split(args.pnr) + [script]
    started = time.time()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, env={**os.environ, **env}, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise Failure(f"{os.path.basename(log)}: no result after {args.timeout} s")
    if result.returncode:
        raise Failure(f"{os.path.basename(log)}: exit {result.returncode}")
    return time.time() - started


def worst_slacks(log):
    slacks = {}
    with open(log) as report:
        for line in report:
            found = re.match(r"^worst slack (max|min) (-?\d+(\.\d+)?)\s*$", line)
            if found:
                slacks[found.group(1)] = float(found.group(2))
    for side in ("max", "min"):
        if side not in slacks:
            raise Failure(f"{os.path.basename(log)}: no worst {side} slack")
    return slacks


def unexpected_messages(log, allowed):
    found = []
    with open(log) as report:
        for line in report:
            message = re.match(r"^\[(WARNING|ERROR|CRITICAL) (\S+)\]", line)
            if message and message.group(2) not in allowed:
                found.append(line.strip()[:200])
    return found


def lane_libraries(args, corner):
    """The lanes' view of the corner for the top; the session reads the kit's memories itself."""
    if args.level != "lue_top":
        return []
    library = os.path.join(args.lane_views, f"lue_lane_{corner}.lib")
    if not os.path.isfile(library):
        raise Failure(f"no Liberty view {library}")
    return [library]


def macro_libraries(args, corner):
    libraries = [os.path.join(args.lib_dir, f"{name}.lib") for name in MACROS] + lane_libraries(args, corner)
    for library in libraries:
        if not os.path.isfile(library):
            raise Failure(f"no Liberty view {library}")
    return libraries


def reference(args, mode, corner):
    log = os.path.join(args.out, f"reference_{mode}_{corner}.txt")
    env = {
        "DESIGN_DB": args.db,
        "TIMING_STAGE": "final",
        "TIMING_CORNER": corner,
        "TIMING_SDC": " ".join(mode_constraints(args.level, mode)),
        "TIMING_SPEF": args.spef,
        "EXTRA_LIBS": " ".join(macro_libraries(args, corner)),
        "LIB_DIR": args.lib_dir,
    }
    seconds = run_session(args, os.path.join(ROOT, "flow", "common", "report_timing.tcl"), env, log)
    return worst_slacks(log), seconds


def handoff(args, mode, corner):
    log = os.path.join(args.out, f"handoff_{mode}_{corner}.txt")
    files = {
        "CHECK_NETLIST": os.path.join(args.final_dir, f"{args.level}.v"),
        "CHECK_SPEF": os.path.join(args.final_dir, f"{args.level}_{corner}.spef"),
        "CHECK_SDC": os.path.join(args.sdc_dir or args.final_dir, f"{args.level}_{mode}_{corner}.sdc"),
    }
    for path in files.values():
        if not os.path.isfile(path) or not os.path.getsize(path):
            raise Failure(f"missing or empty: {path}")
    env = {
        **files,
        "CHECK_LEVEL": args.level,
        "CHECK_CORNER": corner,
        "CHECK_EXTRA_LIBS": " ".join(lane_libraries(args, corner)),
        "LIB_DIR": args.lib_dir,
    }
    seconds = run_session(args, os.path.join(ROOT, "scripts", "handoff_sdc_check.tcl"), env, log)
    messages = unexpected_messages(log, ALLOWED_MESSAGES | set(args.allow))
    if messages:
        raise Failure(f"{os.path.basename(log)}: {len(messages)} unexpected messages, first: {messages[0]}")
    return worst_slacks(log), seconds


def main():
    args = parse_arguments()
    os.makedirs(args.out, exist_ok=True)
    name = f"{args.level}-{args.revision}"
    rows, failures = [], []
    for mode in args.modes:
        for corner in args.corners:
            try:
                expected, reference_seconds = reference(args, mode, corner)
                measured, handoff_seconds = handoff(args, mode, corner)
            except Failure as failure:
                failures.append(f"{mode} {corner}: {failure}")
                rows.append(f"{name:<11} {mode:<6} {corner:<8} FAILED, {failure}")
                continue
            for side, label in (("max", "setup"), ("min", "hold")):
                difference = measured[side] - expected[side]
                verdict = "ok" if abs(difference) <= args.tolerance else "FAILED"
                if verdict != "ok":
                    failures.append(f"{mode} {corner} {label}: {difference:+.3f} ps")
                rows.append(f"{name:<11} {mode:<6} {corner:<8} {label:<6} {expected[side]:>10.2f} "
                            f"{measured[side]:>10.3f} {difference:>+8.3f}  {verdict}")
            print(f"{mode} {corner}: reference {reference_seconds:.0f} s, hand-off {handoff_seconds:.0f} s", flush=True)

    header = f"{'level':<11} {'mode':<6} {'corner':<8} {'check':<6} {'reference':>10} {'hand-off':>10} {'diff':>8}"
    summary = [f"# hand-off SDC against the flow's report, ps, tolerance {args.tolerance}", header] + rows
    if failures:
        summary.append(f"FAILED: {len(failures)} problems in {len(args.modes) * len(args.corners)} modes and corners")
    else:
        summary.append(f"PASSED: {2 * len(args.modes) * len(args.corners)} figures within {args.tolerance} ps")
    with open(os.path.join(args.out, "summary.txt"), "w") as output:
        output.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
