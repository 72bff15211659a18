#!/usr/bin/env python3
"""Proves a netlist of the flow equal to the RTL, or to the other revision's
netlist, with gatesyn and eqcheck."""

import argparse
import hashlib
import json
import os
import pathlib
import re
import shutil
import string
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
SYNTH_SETTINGS = ["SYNTH_TOP", "SYNTH_FILES", "SYNTH_INCLUDE_DIRS", "SYNTH_BLACKBOXES", "SYNTH_LIBS",
                  "SYNTH_DONT_USE", "SYNTH_SDC", "SYNTH_SDC_DIR", "SYNTH_EFFORT", "SYNTH_SCRIPT", "NETLIST"]
X_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}
EXITS = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "the netlist was refused",
         4: "the job, a library or the reference was refused", 5: "eqcheck could not run"}
PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*(\(\s*\))?\s*;\s*\n", re.M)


class EquivError(Exception):
    pass


def run(command, log, timeout, cwd=None, env=None):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout, cwd=cwd, env=env).returncode
        except subprocess.TimeoutExpired:
            raise EquivError("%s ran past %d s, see %s" % (command[0], timeout, log))


def make_settings(level, revision, overrides):
    """The flow's synthesis settings of a level, as the Makefile sets them."""
    settings = {}
    for name in SYNTH_SETTINGS:
        command = ["make", "-s", "--no-print-directory", "-C", str(ROOT), "LEVEL=" + level,
                   "REVISION=" + revision] + overrides + [
                   "--eval", "equiv-print-%: ; @echo $($*)", "equiv-print-" + name]
        result = subprocess.run(command, capture_output=True, text=True, timeout=120)
        if result.returncode != 0:
            raise EquivError("make could not give %s: %s" % (name, result.stderr.strip()))
        settings[name] = result.stdout.strip()
    for name in ("SYNTH_TOP", "SYNTH_FILES", "SYNTH_LIBS", "SYNTH_SCRIPT"):
        if not settings[name]:
            raise EquivError("the Makefile gives no %s for %s" % (name, level))
    return settings


def without_scan_outputs(text, top):
    """The netlist with scan_out made an inner wire, and no physical-only cells."""
    start = re.search(r"^\s*module\s+%s\s*\(" % re.escape(top), text, re.M)
    if not start:
        raise EquivError("no module %s in the netlist" % top)
    end = text.index(");", start.end())
    header, count = re.subn(r",\s*scan_out\b|\bscan_out\s*,", "", text[start.end():end], count=1)
    if count != 1:
        raise EquivError("the netlist's module %s has no scan_out port" % top)
    text = text[:start.end()] + header + text[end:]
    text, count = re.subn(r"^(\s*)output(\s*\[\d+:\d+\]\s*scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
    if count != 1:
        raise EquivError("the netlist declares no scan_out output")
    text, removed = PHYSICAL.subn("", text)
    return text, removed


def digest(path):
    return hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["lue_lane", "lue_top"])
    parser.add_argument("--revision", default="a")
    parser.add_argument("--netlist", required=True, help="netlist of the flow to prove")
    parser.add_argument("--reference", help="netlist of the other revision, proved against in place of the RTL")
    parser.add_argument("--out", required=True, help="working folder, made anew")
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget of the proof in seconds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--make", action="append", default=[], metavar="NAME=VALUE",
                        help="setting passed to the Makefile, such as DESIGN_JSON")
    args = parser.parse_args()

    try:
        netlist = pathlib.Path(args.netlist)
        if not netlist.is_file():
            raise EquivError("missing netlist %s" % netlist)
        template = HERE / ("%s.yaml" % args.level)

        # the checker refuses paths through symbolic links
        out = pathlib.Path(os.path.realpath(args.out))
        if out.exists():
            shutil.rmtree(out)
        inputs = out / "in"
        inputs.mkdir(parents=True)
        settings = make_settings(args.level, args.revision, args.make)
        libraries = settings["SYNTH_LIBS"].split()
        for path in libraries + settings["SYNTH_FILES"].split():
            if not pathlib.Path(path).is_file():
                raise EquivError("missing input %s" % path)

        # synthesis once more, for the stages that guide a proof against the RTL
        if not args.reference:
            environment = dict(os.environ)
            environment.update({name: settings[name] for name in SYNTH_SETTINGS if name.startswith("SYNTH_")})
            environment.update({"SYNTH_OUT_DIR": str(inputs / "synth"), "SYNTH_THREADS": str(args.threads),
                                "EQUIV_STAGES": str(inputs / "stages"), "EQUIV_FLOW_SCRIPT": settings["SYNTH_SCRIPT"]})
            print("equiv: synthesis of %s with its stages" % args.level)
            code = run(["gatesyn", str(HERE / "stages.tcl")], out / "synth.log", 1800, env=environment)
            resynthesized = inputs / "synth" / ("%s.v" % settings["SYNTH_TOP"])
            if code != 0 or not resynthesized.is_file():
                raise EquivError("synthesis failed (exit %d), see %s" % (code, out / "synth.log"))
            if not pathlib.Path(settings["NETLIST"]).is_file():
                print("equiv: note: the flow has no synthesized netlist at %s" % settings["NETLIST"])
            elif digest(resynthesized) != digest(settings["NETLIST"]):
                print("equiv: note: synthesis of the current RTL differs from the flow's netlist %s, "
                      "so the stages guide the proof less" % settings["NETLIST"])
            else:
                print("equiv: synthesis gives the flow's netlist byte for byte")

        # reference of the RTL, with the scan outputs taken off, and its boxes
        command = ["gatesyn", "ref", "--top", settings["SYNTH_TOP"]]
        for library in libraries:
            command += ["--lib", library]
        for box in settings["SYNTH_BLACKBOXES"].split():
            command += ["--blackbox", box]
        command += ["--remove-port", "scan_out", "-o", str(inputs / "ref.v"),
                    "--findings", str(inputs / "findings.txt")] + settings["SYNTH_FILES"].split()
        code = run(command, out / "ref.log", 600)
        if code != 0 or not (inputs / "ref.v").is_file():
            raise EquivError("the reference was not written (exit %d), see %s" % (code, out / "ref.log"))
        kinds = {line.split()[0] for line in (inputs / "findings.txt").read_text().splitlines() if line.strip()}
        if "stop" in kinds:
            raise EquivError("the reference stopped on a finding, see %s" % (inputs / "findings.txt"))
        golden_x = "dont_care" if kinds & X_FINDINGS else "free"
        if golden_x == "dont_care" and not args.reference:
            print("equiv: note: the RTL holds %s, so an x of the reference may take any value"
                  % ", ".join(sorted(kinds & X_FINDINGS)))

        text, removed = without_scan_outputs(netlist.read_text(), settings["SYNTH_TOP"])
        (inputs / "net.v").write_text(text)
        print("equiv: %s copied without scan_out and %d physical-only cells" % (netlist, removed))
        golden, hints, against = "in/ref.v", "['in/stages']", "the RTL"

        # the other revision's netlist as the golden design, its scan chains held off too
        if args.reference:
            reference = pathlib.Path(args.reference)
            if not reference.is_file():
                raise EquivError("missing reference netlist %s" % reference)
            text, removed = without_scan_outputs(reference.read_text(), settings["SYNTH_TOP"])
            (inputs / "golden.v").write_text(text)
            print("equiv: %s copied without scan_out and %d physical-only cells" % (reference, removed))
            golden, hints, against, golden_x = "in/golden.v", "[]", str(reference), "free"

        job = string.Template(template.read_text()).substitute(
            libraries=", ".join("'%s'" % library for library in libraries),
            golden=golden, hints=hints, golden_x=golden_x, threads=args.threads, budget=args.budget)
        (out / "job.yaml").write_text(job)

        print("equiv: proof in %s, at most %d s" % (out, args.budget))
        code = run(["eqcheck", "--config", "job.yaml"], out / "run.log", args.budget + 600, cwd=out)
        report = out / "report.json"
        try:
            verdict = json.loads(report.read_text())
        except (OSError, ValueError) as error:
            raise EquivError("no readable report (%s), eqcheck exit %d, see %s" % (error, code, out / "run.log"))
        if verdict.get("exit_code") != code:
            raise EquivError("the report gives exit %s, eqcheck ended with %d" % (verdict.get("exit_code"), code))
        for line in (out / "run.log").read_text().splitlines():
            if "Verdict:" in line or "Found difference" in line:
                print("equiv: " + line.split("] ", 3)[-1])
        if code != 0:
            raise EquivError("%s (exit %d), see %s" % (EXITS.get(code, "unknown exit"), code, out / "eqcheck.log"))
        print("equiv: %s equal to %s of %s" % (netlist, against, args.level))
    except EquivError as error:
        print("FAIL: %s" % error)
        sys.exit(1)


if __name__ == "__main__":
    main()
