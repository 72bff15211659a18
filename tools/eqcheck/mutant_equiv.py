#!/usr/bin/env python3
"""Proves a mutated copy of a level's RTL equal to the RTL from reset, with
gatesyn and eqcheck: the copy is synthesized and proved against the reference
of the unchanged RTL, registers free."""

import argparse
import json
import os
import pathlib
import shutil
import string
import sys

from run_equiv import EXITS, EquivError, make_settings, run

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["lue_lane"])
    parser.add_argument("--copy", required=True, help="folder holding the mutated copy as rtl/")
    parser.add_argument("--copy-top", required=True, help="the copy's module in place of the level's top")
    parser.add_argument("--out", required=True, help="working folder, made anew")
    parser.add_argument("--budget", type=int, default=1200)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    try:
        out = pathlib.Path(os.path.realpath(args.out))
        if out.exists():
            shutil.rmtree(out)
        inputs = out / "in"
        inputs.mkdir(parents=True)
        settings = make_settings(args.level, "a", [])
        libraries = settings["SYNTH_LIBS"].split()
        copy = pathlib.Path(os.path.realpath(args.copy))
        copy_files = [str(copy / pathlib.Path(path).relative_to(ROOT)) for path in settings["SYNTH_FILES"].split()]
        for path in libraries + copy_files:
            if not pathlib.Path(path).is_file():
                raise EquivError("missing input %s" % path)

        # the copy through the flow's synthesis, with the stages that guide the proof
        environment = dict(os.environ)
        environment.update({name: settings[name] for name in settings if name.startswith("SYNTH_")})
        environment.update({"SYNTH_TOP": args.copy_top, "SYNTH_FILES": " ".join(copy_files),
                            "SYNTH_OUT_DIR": str(inputs / "synth"), "SYNTH_THREADS": str(args.threads),
                            "EQUIV_STAGES": str(inputs / "stages"), "EQUIV_FLOW_SCRIPT": settings["SYNTH_SCRIPT"]})
        print("mutant_equiv: synthesis of %s" % args.copy_top)
        code = run(["gatesyn", str(HERE / "stages.tcl")], out / "synth.log", 1800, env=environment)
        netlist = inputs / "synth" / ("%s.v" % args.copy_top)
        if code != 0 or not netlist.is_file():
            raise EquivError("synthesis failed (exit %d), see %s" % (code, out / "synth.log"))

        # reference of the unchanged RTL, scan_out kept, since neither design has chains
        command = ["gatesyn", "ref", "--top", settings["SYNTH_TOP"]]
        for library in libraries:
            command += ["--lib", library]
        command += ["-o", str(inputs / "ref.v"), "--findings", str(inputs / "findings.txt")]
        command += settings["SYNTH_FILES"].split()
        code = run(command, out / "ref.log", 600)
        if code != 0 or not (inputs / "ref.v").is_file():
            raise EquivError("the reference was not written (exit %d), see %s" % (code, out / "ref.log"))
        kinds = {line.split()[0] for line in (inputs / "findings.txt").read_text().splitlines() if line.strip()}
        if "stop" in kinds:
            raise EquivError("the reference stopped on a finding, see %s" % (inputs / "findings.txt"))

        template = HERE / ("%s_mutant.yaml" % args.level)
        job = string.Template(template.read_text()).substitute(
            libraries=", ".join("'%s'" % library for library in libraries), copy_top=args.copy_top,
            threads=args.threads, budget=args.budget)
        (out / "job.yaml").write_text(job)

        print("mutant_equiv: proof in %s, at most %d s" % (out, args.budget))
        code = run(["eqcheck", "--config", "job.yaml"], out / "run.log", args.budget + 600, cwd=out)
        try:
            verdict = json.loads((out / "report.json").read_text())
        except (OSError, ValueError) as error:
            raise EquivError("no readable report (%s), eqcheck exit %d, see %s" % (error, code, out / "run.log"))
        if verdict.get("exit_code") != code:
            raise EquivError("the report gives exit %s, eqcheck ended with %d" % (verdict.get("exit_code"), code))
        for line in (out / "run.log").read_text().splitlines():
            if "Verdict:" in line or "Found difference" in line:
                print("mutant_equiv: " + line.split("] ", 3)[-1])
        if code != 0:
            raise EquivError("%s (exit %d), see %s" % (EXITS.get(code, "unknown exit"), code, out / "eqcheck.log"))
        print("mutant_equiv: %s equal to %s from reset" % (args.copy_top, settings["SYNTH_TOP"]))
    except EquivError as error:
        print("FAIL: %s" % error)
        sys.exit(1)


if __name__ == "__main__":
    main()
