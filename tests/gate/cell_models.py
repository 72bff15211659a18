#!/usr/bin/env python3
"""Zero-delay simulation models of the ASAP7 cells in all three thresholds."""

import argparse
import pathlib
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
PHYSICAL_CELLS = ["TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]
FLAVOURS = ["R", "L", "SL"]

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\);(.*?)^endmodule", re.M | re.S)
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\s*$", re.M | re.S)
PRIMITIVE = re.compile(r"^`ifdef _udp_def_\w+_.*?^`endif", re.M | re.S)


def cell_bodies(text):
    """Module name stem, ports and body of every cell, without timing."""
    for match in MODULE.finditer(text):
        stem, ports, body = match.group(1), match.group(2), match.group(3)
        body = SPECIFY.sub("", body)

        # the gates after the timing label only feed the timing checks
        body = re.split(r"^\s*// Timing\s*$", body, flags=re.M)[0]

        # The functional gates read delayed_* copies of the pins, which only
        # the timing checks drive, so they are tied to the pins here.
        ties = []
        for port in (name.strip() for name in ports.split(",")):
            if re.search(r"\bdelayed_%s\b" % re.escape(port), body):
                ties.append("\tassign delayed_%s = %s;\n" % (port, port))
        yield stem, ports, body.rstrip() + "\n" + "".join(ties)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="folder of the kit's behavioural cell models")
    parser.add_argument("--skip", action="append", default=[], help="cell written elsewhere, full name")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    kit = pathlib.Path(args.kit)
    primitives = {}
    cells = []
    for name in KIT_FILES:
        path = kit / name
        if not path.is_file():
            sys.exit("cell_models: missing %s" % path)
        text = path.read_text()
        for block in PRIMITIVE.findall(text):
            primitives[re.search(r"primitive\s+(\w+)", block).group(1)] = block
        found = list(cell_bodies(text))
        if not found:
            sys.exit("cell_models: no cell read from %s" % path)
        cells.extend(found)

    lines = ["// generated from the kit's cell models, timing removed\n", "`timescale 1ns/1ps\n"]
    lines.extend(block + "\n" for block in primitives.values())
    count = 0
    for flavour in FLAVOURS:
        for stem, ports, body in cells:
            full = "%s_ASAP7_75t_%s" % (stem, flavour)
            if full in args.skip:
                continue
            lines.append("module %s (%s);%sendmodule\n\n" % (full, ports, body))
            count += 1
        for stem in PHYSICAL_CELLS:
            lines.append("module %s_ASAP7_75t_%s;\nendmodule\n\n" % (stem, flavour))

    pathlib.Path(args.output).write_text("".join(lines))
    print("cell_models: %d cells of %d primitives in %s" % (count, len(primitives), args.output))


if __name__ == "__main__":
    main()
