#!/usr/bin/env python3
"""Copies of a netlist with one known fault, to see each gate-level check fail."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
from scan_shift_check import (BUFFER, FLOP, INVERTER, SCAN_FLOP, CheckError,  # noqa: E402
                              Connections, read_netlist)

# gates with the same pins and another function
SWAPS = [("AND", "OR"), ("NAND", "NOR"), ("AO", "OA"), ("AOI", "OAI"), ("XOR", "XNOR"), ("INV", "BUF")]


def instance_span(text, name):
    written = re.escape("\\" + name) + r"\s" if re.search(r"[^\w]", name) else re.escape(name) + r"\b"
    match = re.search(r"^\s*(\w+)\s+" + written + r"\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        raise CheckError("instance %s not found in the text" % name)
    return match


def set_pin(text, name, pin, value):
    match = instance_span(text, name)
    body, count = re.subn(r"\.%s\s*\([^)]*\)" % pin, ".%s(%s)" % (pin, value), match.group(2))
    if count != 1:
        raise CheckError("instance %s has no pin %s" % (name, pin))
    return text[:match.start(2)] + body + text[match.end(2):]


def driver_flop(connections, port):
    net = connections.find(port)
    for _ in range(16):
        drivers = connections.drivers.get(net, [])
        if len(drivers) != 1:
            break
        index, _ = drivers[0]
        cell = connections.module.instances[index][0]
        if FLOP.match(cell):
            return index
        if not (BUFFER.match(cell) or INVERTER.match(cell)):
            break
        net = connections.net(index, "A")
    raise CheckError("no flop drives %s through buffers" % port)


def swap_cell(cell):
    for one, other in SWAPS:
        for old, new in ((one, other), (other, one)):
            if cell.startswith(old) and not cell.startswith(old + "I"):
                candidate = new + cell[len(old):]
                return candidate
    raise CheckError("no gate of the same pins for %s" % cell)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("-o", "--output", required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--cut-link", type=int, metavar="N", help="open the SI pin of the Nth scan flop")
    fault.add_argument("--hold-se", type=int, metavar="N", help="tie the SE pin of the Nth scan flop low")
    fault.add_argument("--open-driver", metavar="PORT", help="open the D pin of the flop behind an output")
    fault.add_argument("--swap-gate", metavar="PORT", help="change the gate before the flop behind an output")
    args = parser.parse_args()

    try:
        path = pathlib.Path(args.netlist)
        text = path.read_text()
        module = read_netlist(path)[args.top]
        scan_flops = [name for cell, name, _ in module.instances if SCAN_FLOP.match(cell)]

        if args.cut_link is not None or args.hold_se is not None:
            number = args.cut_link if args.cut_link is not None else args.hold_se
            if number >= len(scan_flops):
                raise CheckError("only %d scan flops" % len(scan_flops))
            name = scan_flops[number]
            pin, value = ("SI", "") if args.cut_link is not None else ("SE", "1'b0")
            text = set_pin(text, name, pin, value)
            print("mutate: %s of %s set to '%s'" % (pin, name, value))
        else:
            connections = Connections(module, {})
            port = args.open_driver or args.swap_gate
            flop = driver_flop(connections, port)
            name = module.instances[flop][1]
            if args.open_driver:
                text = set_pin(text, name, "D", "")
                print("mutate: D of %s, behind %s, left open" % (name, port))
            else:
                drivers = connections.drivers.get(connections.net(flop, "D"), [])
                if len(drivers) != 1:
                    raise CheckError("the D pin of %s has no single driver" % name)
                cell, gate, _ = module.instances[drivers[0][0]]
                new = swap_cell(cell)
                match = instance_span(text, gate)
                text = text[:match.start(1)] + new + text[match.end(1):]
                print("mutate: %s %s, before %s behind %s, made %s" % (cell, gate, name, port, new))

        pathlib.Path(args.output).write_text(text)
    except CheckError as error:
        print("mutate: %s" % error)
        sys.exit(1)


if __name__ == "__main__":
    main()
