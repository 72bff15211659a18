#!/usr/bin/env python3
"""Four-state reset run of a gate-level netlist: control outputs known after reset."""

import argparse
import json
import pathlib
import re
import shlex
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from scan_shift_check import CheckError, read_netlist  # noqa: E402

SETTLE = 20

HARNESS = """`timescale 1ns/1ps
module reset_xcheck_tb;
{clock_declarations}
{reset_declarations}
{watch_declarations}
    integer results;

    {top} dut (
{connections}
    );

    // clocks, all low at the start
{clock_processes}

    // resets asserted from the start and released after their minimum length
{reset_processes}

    // each watched output checked on its clock's falling edge
{watch_processes}

    // the start must be unknown, or the run proves nothing
{start_check}

    initial begin
        results = $fopen("{results}", "w");
        wait ({all_done});
{report}
        $fclose(results);
        $finish;
    end
endmodule
"""


def parse_pairs(values, what):
    pairs = []
    for value in values:
        parts = value.split(":")
        if len(parts) != 3 or not parts[2].isdigit():
            raise CheckError("%s '%s' is not PORT:CLOCK:CYCLES" % (what, value))
        pairs.append((parts[0], parts[1], int(parts[2])))
    return pairs


def harness(module, design, resets, watches, window, settings, results):
    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    levels = {}
    for reset in [design["reset"]] + design.get("more_resets", []):
        levels[reset["port"]] = reset["active"]
    for port, clock, _ in resets:
        if port not in levels:
            raise CheckError("the design description has no reset %s" % port)
        if clock not in periods:
            raise CheckError("the design description has no clock %s" % clock)
    for clock, ports in watches:
        if clock not in periods:
            raise CheckError("the design description has no clock %s" % clock)
        for port in ports:
            if module.directions.get(port) != "output":
                raise CheckError("%s has no output %s" % (module.name, port))

    clock_declarations = "\n".join("    logic %s = 1'b0;" % clock for clock in periods)
    clock_processes = "\n".join(
        "    always #%.4f %s = ~%s;" % (period / 2, clock, clock) for clock, period in periods.items())

    reset_declarations, reset_processes = [], []
    for port, clock, cycles in resets:
        asserted = "1'b0" if levels[port] == "low" else "1'b1"
        reset_declarations.append("    logic %s = %s;\n    bit %s_released = 1'b0;" % (port, asserted, port))
        reset_processes.append(
            "    initial begin\n"
            "        repeat (%d) @(posedge %s);\n"
            "        @(negedge %s) %s = ~%s;\n"
            "        %s_released = 1'b1;\n"
            "    end" % (cycles, clock, clock, port, asserted, port))

    # a clock's outputs are watched once every reset has been released
    watch_declarations, watch_processes, report, done, start = [], [], [], [], []
    released = " && ".join("%s_released" % port for port, _, _ in resets) or "1'b1"
    for clock, ports in watches:
        watch_declarations.append("    bit %s_done = 1'b0;" % clock)
        done.append("%s_done" % clock)
        body = []
        for port in ports:
            watch_declarations.append("    int %s_unknown = 0;\n    int %s_first = -1;\n    int %s_high = -1;\n    bit %s_start;"
                                      % (port, port, port, port))
            start.append("        %s_start = $isunknown(dut.%s);" % (port, port))
            body.append(
                "            if ($isunknown(dut.%s)) begin\n"
                "                %s_unknown++;\n"
                "                if (%s_first < 0) %s_first = cycle;\n"
                "            end\n"
                "            if (%s_high < 0 && (|dut.%s) === 1'b1) %s_high = cycle;"
                % (port, port, port, port, port, port, port))
            report.append(
                "        $fdisplay(results, \"watch %s clock %s cycles %d unknown %%0d first %%0d high %%0d\", "
                "%s_unknown, %s_first, %s_high);" % (port, clock, window, port, port, port))
            report.append("        $fdisplay(results, \"start %s unknown %%0d\", %s_start);" % (port, port))
        watch_processes.append(
            "    initial begin\n"
            "        wait (%s);\n"
            "        repeat (%d) @(posedge %s);\n"
            "        for (int cycle = 0; cycle < %d; cycle++) begin\n"
            "            @(negedge %s);\n%s\n"
            "        end\n"
            "        %s_done = 1'b1;\n"
            "    end" % (released, SETTLE, clock, window, clock, "\n".join(body), clock))

    reset_ports = {port for port, _, _ in resets}
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if direction == "output":
            value = ""
        elif port in periods or port in reset_ports:
            value = port
        elif port in settings:
            value = settings[port]
        else:
            value = "'0"
        connections.append("        .%s(%s)" % (port, value))

    return HARNESS.format(
        top=module.name, results=results, all_done=" && ".join(done),
        clock_declarations=clock_declarations, clock_processes=clock_processes,
        reset_declarations="\n".join(reset_declarations), reset_processes="\n\n".join(reset_processes),
        watch_declarations="\n".join(watch_declarations), watch_processes="\n\n".join(watch_processes),
        report="\n".join(report), connections=",\n".join(connections),
        start_check="    initial begin\n        #0.001;\n%s\n    end" % "\n".join(start))


def read_results(path, watches):
    if not path.is_file():
        raise CheckError("the simulation wrote no results (%s)" % path)
    seen, start = {}, {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"watch (\w+) clock (\w+) cycles (\d+) unknown (\d+) first (-?\d+) high (-?\d+)", line)
        begin = re.fullmatch(r"start (\w+) unknown ([01])", line)
        if match:
            seen[match.group(1)] = (match.group(2),) + tuple(int(group) for group in match.groups()[2:])
        elif begin:
            start[begin.group(1)] = begin.group(2) == "1"
        else:
            raise CheckError("unparsed line in %s: %r" % (path, line))
    expected = {port for _, ports in watches for port in ports}
    if set(seen) != expected or set(start) != expected:
        raise CheckError("results in %s are incomplete" % path)
    return seen, start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--design", required=True, help="design description (JSON) with clocks and resets")
    parser.add_argument("--reset", action="append", default=[], help="PORT:CLOCK:CYCLES of its minimum length")
    parser.add_argument("--watch", action="append", default=[], help="CLOCK:PORT,PORT.. outputs that must be known")
    parser.add_argument("--set", action="append", default=[], help="PORT=VALUE held on an input, 0 otherwise")
    parser.add_argument("--cycles", type=int, default=300, help="cycles of each clock that are checked")
    parser.add_argument("--model", action="append", default=[], help="simulation model or netlist of a part")
    parser.add_argument("--simulator", required=True, help="simulator command, to which the files are added")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    args = parser.parse_args()

    try:
        out = pathlib.Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        design = json.loads(pathlib.Path(args.design).read_text())
        modules = read_netlist(args.netlist)
        if args.top not in modules:
            raise CheckError("no module %s in %s" % (args.top, args.netlist))
        resets = parse_pairs(args.reset, "reset")
        if not resets:
            raise CheckError("no reset given")
        watches = []
        for value in args.watch:
            clock, _, ports = value.partition(":")
            if not ports:
                raise CheckError("watch '%s' is not CLOCK:PORT,PORT.." % value)
            watches.append((clock, ports.split(",")))
        settings = dict(value.split("=", 1) for value in args.set)

        results = (out / "results.txt").resolve()
        results.unlink(missing_ok=True)
        bench = out / "reset_xcheck_tb.sv"
        bench.write_text(harness(modules[args.top], design, resets, watches, args.cycles, settings, results))
        for path in args.model + [args.netlist]:
            if not pathlib.Path(path).is_file():
                raise CheckError("missing file %s" % path)

        command = shlex.split(args.simulator) + args.model + [args.netlist, str(bench)]
        log = out / "simulation.log"
        print("four-state reset run of %s, log in %s" % (args.top, log))
        with log.open("w") as handle:
            try:
                run = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                raise CheckError("the simulation ran past %d s" % args.timeout)
        if run.returncode != 0:
            raise CheckError("the simulator ended with exit %d, see %s" % (run.returncode, log))

        problems = []
        seen, start = read_results(results, watches)
        if not any(start.values()):
            problems.append("no watched output was unknown at the start, so the run did not start unknown")
        for port, (clock, cycles, unknown, first, high) in sorted(seen.items()):
            print("%-16s on %-9s %s at the start, unknown in %d of %d cycles%s, %s" % (
                port, clock, "unknown" if start[port] else "known", unknown, cycles,
                ", first %d cycles after reset release" % (SETTLE + first) if unknown else "",
                "first high %d cycles after reset release" % (SETTLE + high) if high >= 0 else "low throughout"))
            if unknown:
                problems.append("%s is unknown %d cycles after reset release" % (port, SETTLE + first))
        for problem in problems:
            print("FAIL: " + problem)
        if problems:
            sys.exit(1)
        print("reset X check passed: %s outputs known from %d cycles after reset release" % (args.top, SETTLE))
    except CheckError as error:
        print("FAIL: %s" % error)
        sys.exit(1)


if __name__ == "__main__":
    main()
