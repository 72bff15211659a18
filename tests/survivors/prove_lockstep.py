#!/usr/bin/env python3
"""k-induction of a lockstep flag inside the top, with SymbiYosys."""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# Registers on any clock but clk, those behind the lanes' clock gates and the
# ring's, are cut and take any value in any cycle. This only widens what the
# proof covers, so gate enables and the ring clock need no model.
SCRIPT = """[options]
mode prove
depth {depth}

[engines]
smtbmc yices

[script]
read_slang --ignore-assertions --top {top} {files}
hierarchy -top {top}
proc
flatten
opt_clean
add -assert {flag} -if {armed}
{assume}select -list t:*dff* w:clk %co1:+[CLK] %d
cutpoint t:*dff* w:clk %co1:+[CLK] %d
prep -top {top}

[files]
{copies}
"""


class ProofError(Exception):
    pass


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="folder holding the product copy as rtl/")
    parser.add_argument("--design", default=str(ROOT / "designs/lue_top.json"))
    parser.add_argument("--flag", required=True, help="wire that must stay high, as named after flattening")
    parser.add_argument("--armed", required=True, help="wire that arms the flag")
    parser.add_argument("--assume", help="wire that the proof takes as high where the flag is armed")
    parser.add_argument("--depth", type=int, default=2)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    try:
        design = json.loads(pathlib.Path(args.design).read_text())
        models = sorted((ROOT / "rtl/models").glob("*.sv")) + sorted((ROOT / "tb/models").glob("*.sv"))
        copy = pathlib.Path(args.rtl).resolve()
        files = [copy / name for name in design["files"]]
        for path in files + models:
            if not path.is_file():
                raise ProofError("missing input %s" % path)

        out = pathlib.Path(args.out).resolve()
        if out.exists():
            shutil.rmtree(out)
        out.mkdir(parents=True)
        copies = ["%s %s" % (path.relative_to(copy), path) for path in files]
        copies += ["models/%s %s" % (path.name, path) for path in models]
        names = [line.split()[0] for line in copies]
        assume = "add -assume %s -if %s\n" % (args.assume, args.armed) if args.assume else ""
        script = SCRIPT.format(depth=args.depth, top=design["top"], files=" ".join(names), flag=args.flag,
                               armed=args.armed, assume=assume, copies="\n".join(copies))
        (out / "lockstep.sby").write_text(script)

        try:
            result = subprocess.run(["sby", "-f", "lockstep.sby"], cwd=out, capture_output=True, text=True,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise ProofError("no answer within %d s" % args.timeout)
        (out / "sby.log").write_text(result.stdout + result.stderr)

        log = out / "lockstep/model/design.log"
        if not log.is_file():
            raise ProofError("the design was not read, see %s" % (out / "sby.log"))
        text = log.read_text()
        added = re.findall(r'Added \$assert cell for wire "(.*?)" enabled by wire "(.*?)"', text)
        if len(added) != 1:
            raise ProofError("expected one lockstep assertion, found %d, see %s" % (len(added), log))
        assumed = re.findall(r'Added \$assume cell for wire "(.*?)"', text)
        if len(assumed) != (1 if args.assume else 0):
            raise ProofError("expected %d assumptions, found %d, see %s" % (1 if args.assume else 0, len(assumed), log))
        if assumed:
            print("prove_lockstep: assumed %s" % assumed[0])
        cut = sorted(set(re.findall(r"^Removing cell \S+?\.\$driver\$(\S+), making", text, re.M)))
        print("prove_lockstep: %s asserted where %s is high" % added[0])
        print("prove_lockstep: %d registers off clk cut: %s" % (len(cut), ", ".join(cut)))

        summary = [line for line in result.stdout.splitlines() if "summary:" in line or "DONE" in line]
        for line in summary:
            print("prove_lockstep: " + line.split("] ", 1)[-1])
        if result.returncode == 0 and any("successful proof by k-induction" in line for line in summary):
            print("PASS: %s holds in every cycle after the reset (k-induction, depth %d)" % (args.flag, args.depth))
            return
        if any("returned FAIL for basecase" in line for line in summary):
            raise ProofError("a run from the reset breaks %s, trace in %s" % (args.flag, out / "lockstep/engine_0"))
        if any("returned FAIL for induction" in line for line in summary):
            raise ProofError("the induction does not close at depth %d, trace in %s"
                             % (args.depth, out / "lockstep/engine_0"))
        raise ProofError("no proof (exit %d), see %s" % (result.returncode, out / "sby.log"))
    except (ProofError, OSError, ValueError, KeyError) as error:
        print("FAIL: prove_lockstep: %s" % error)
        sys.exit(1)


if __name__ == "__main__":
    main()
