#!/usr/bin/env python3
"""Fail unless every SDC file given stands alone: plain SDC commands with numbers and objects."""
import argparse
import re
import sys
from pathlib import Path

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "group_path",
    "set_case_analysis", "set_clock_gating_check", "set_clock_groups", "set_clock_latency",
    "set_clock_sense", "set_clock_transition", "set_clock_uncertainty", "set_data_check",
    "set_disable_timing", "set_driving_cell", "set_false_path", "set_fanout_load", "set_ideal_network",
    "set_input_delay", "set_input_transition", "set_load", "set_logic_one", "set_logic_zero",
    "set_max_capacitance", "set_max_delay", "set_max_fanout", "set_max_transition", "set_min_delay",
    "set_min_pulse_width", "set_multicycle_path", "set_operating_conditions", "set_output_delay",
    "set_port_fanout_number", "set_propagated_clock", "set_sense", "set_timing_derate", "set_units",
    "set_wire_load_mode", "set_wire_load_model",
}
OBJECT_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "get_cells", "get_clocks",
    "get_lib_cells", "get_lib_pins", "get_nets", "get_pins", "get_ports", "list",
}
PORT_DELAYS = {"set_input_delay", "set_output_delay"}
NUMBER = re.compile(r"^-?\d+(\.\d+)?([eE]-?\d+)?$")


def statements(text):
    """(line number, statement) with continued lines joined and comments left out."""
    pending, start = "", 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending:
            start = number
            if not line.strip() or line.lstrip().startswith("#"):
                continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        yield start, pending + line
        pending = ""
    if pending:
        yield start, pending


def without_names(statement):
    """The statement with every braced name taken out, so that bus indices are not read as commands."""
    previous = None
    while previous != statement:
        previous = statement
        statement = re.sub(r"\{[^{}]*\}", "{}", statement)
    return statement


def top_level_words(statement):
    """Words outside brackets, with bracketed groups taken out."""
    previous = None
    while previous != statement:
        previous = statement
        statement = re.sub(r"\[[^\[\]]*\]", " ", statement)
    return statement.split()


def problems(path):
    path = Path(path)
    if not path.is_file():
        return ["missing"]
    text = path.read_text()
    if not text.strip():
        return ["empty"]
    found, clocks = [], 0
    for number, statement in statements(text):
        bare = without_names(statement)
        words = bare.split()
        command = words[0]
        if command not in SDC_COMMANDS:
            found.append(f"line {number}: '{command}' is no SDC command")
            continue
        if command == "create_clock":
            clocks += 1
        if "$" in bare or "{*}" in bare:
            found.append(f"line {number}: Tcl substitution in {command}")
        for called in re.findall(r"\[\s*([A-Za-z_:][\w:]*)", bare):
            if called not in OBJECT_COMMANDS:
                found.append(f"line {number}: {command} calls '{called}'")
        if command in PORT_DELAYS and not any(NUMBER.match(word) for word in top_level_words(bare)[1:]):
            found.append(f"line {number}: {command} has no plain number as its delay")
    if not clocks:
        found.append("no create_clock")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", nargs="+")
    args = parser.parse_args()

    failed = 0
    for path in args.sdc:
        found = problems(path)
        if found:
            failed += 1
            print(f"FAILED {path}: {len(found)} problems")
            for problem in found[:10]:
                print(f"  {problem}")
        else:
            print(f"stands alone: {path}")
    if failed:
        print(f"FAILED: {failed} of {len(args.sdc)} SDC files do not stand alone")
        return 1
    print(f"PASSED: {len(args.sdc)} SDC files stand alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
