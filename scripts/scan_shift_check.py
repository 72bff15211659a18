#!/usr/bin/env python3
"""Scan shift through every chain of a stitched netlist, from an unknown start."""

import argparse
import bisect
import json
import math
import pathlib
import re
import shlex
import subprocess
import sys
from collections import defaultdict

MAX_LENGTH = 2500
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
CLOCK_GATE = re.compile(r"^ICGx")

TOKEN = re.compile(
    r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}:;,.=#]|\S")


class CheckError(Exception):
    pass


# netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, path):
        self.path = path
        self.text = re.sub(r"/\*.*?\*/", lambda m: re.sub(r"[^\n]", " ", m.group(0)),
                           path.read_text(), flags=re.S)
        self.text = re.sub(r"//[^\n]*", "", self.text)
        self.tokens = [(m.group(0), m.start()) for m in TOKEN.finditer(self.text)]
        self.lines = [m.start() for m in re.finditer(r"\n", self.text)]
        self.position = 0

    def fail(self, message):
        offset = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        line = bisect.bisect_right(self.lines, offset) + 1
        raise CheckError("%s:%d: %s" % (self.path, line, message))

    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.fail("unexpected end of file")
        if expected is not None and token != expected:
            self.fail("expected '%s', found '%s'" % (expected, token))
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if not re.match(r"\\|[A-Za-z_]", token):
            self.fail("expected a name, found '%s'" % token)
        return token[1:] if token.startswith("\\") else token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail("expected a number, found '%s'" % token)
        return int(token)

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module(Module(self.name()))
            found[module.name] = module
        return found

    def module(self, module):
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.name())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif token == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    self.fail("assign of %d bits from %d" % (len(target), len(source)))
                module.assigns.append((target, source))
            elif token is not None and re.match(r"[A-Za-z_\\]", token):
                self.instance(module)
            else:
                self.fail("unparsed statement at '%s'" % token)

    def declaration(self, module):
        kind = self.take()
        bounds = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.name()
            if bounds:
                module.ranges[name] = bounds
            if kind != "wire":
                module.directions[name] = kind
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module):
        cell = self.name()
        if self.peek() == "#":
            self.fail("parameters on instances are not read")
        name = self.name()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        token = self.peek()
        if "'" in token:
            self.take()
            return constant_bits(token, self)
        name = self.name()
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        first = self.number()
        last = first
        if self.peek() == ":":
            self.take(":")
            last = self.number()
        self.take("]")
        step = -1 if first >= last else 1
        return ["%s[%d]" % (name, index) for index in range(first, last + step, step)]


def constant_bits(token, parser):
    width, value = token.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return ["1'bx"] * int(width or 1)
    number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    width = int(width) if width else max(1, number.bit_length())
    return ["1'b%d" % ((number >> index) & 1) for index in range(width - 1, -1, -1)]


def read_netlist(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise CheckError("missing netlist %s" % path)
    return Parser(path).modules()


# connectivity

class Connections:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.parent = {}
        for target, source in module.assigns:
            for left, right in zip(target, source):
                self.join(left, right)
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        for index, (cell, name, pins) in enumerate(module.instances):
            for pin, bits in pins.items():
                for offset, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - offset)
                    net = self.find(bit)
                    if self.is_output(cell, pin):
                        self.drivers[net].append((index, pin_bit))
                    else:
                        self.loads[net].append((index, pin_bit))
        self.port_of = {}
        for port in module.ports:
            for bit in module.bits(port):
                self.port_of.setdefault(self.find(bit), []).append(bit)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            if right.startswith("1'b"):
                left, right = right, left
            self.parent[right] = left

    def is_output(self, cell, pin):
        if cell in self.blocks:
            return self.blocks[cell].module.directions.get(pin) == "output"
        return pin in OUTPUT_PINS or pin.endswith("_out")

    def net(self, index, pin):
        bits = self.module.instances[index][2].get(pin)
        if not bits:
            return None
        return self.find(bits[0])

    def pin_net(self, index, pin_bit):
        match = re.match(r"^(\w+)\[(\d+)\]$", pin_bit)
        pins = self.module.instances[index][2]
        if match and match.group(1) in pins:
            bits = pins[match.group(1)]
            return self.find(bits[len(bits) - 1 - int(match.group(2))])
        return self.net(index, pin_bit)

    def clock_root(self, net, depth=0):
        """The input port behind a clock net, through buffers and clock gates."""
        if depth > 64:
            return "?"
        for bit in self.port_of.get(net, []):
            port = re.sub(r"\[\d+\]$", "", bit)
            if self.module.directions.get(port) == "input":
                return bit
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            return "?"
        index, _ = drivers[0]
        cell = self.module.instances[index][0]
        if CLOCK_GATE.match(cell):
            return self.clock_root(self.net(index, "CLK"), depth + 1)
        if BUFFER.match(cell) or INVERTER.match(cell):
            return self.clock_root(self.net(index, "A"), depth + 1)
        return "?"


# chain tracing

class Level:
    def __init__(self, module, blocks):
        self.module = module
        self.connections = Connections(module, blocks)
        self.blocks = blocks
        self.chains = {}

    def next_stages(self, net, parity):
        """Scan inputs and scan outputs that a net reaches through buffers."""
        found = []
        frontier = [(net, parity)]
        seen = set()
        while frontier:
            net, parity = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in self.connections.port_of.get(net, []):
                match = re.match(r"^scan_out\[(\d+)\]$", bit)
                if match:
                    found.append(("port", int(match.group(1)), parity))
            for index, pin in self.connections.loads.get(net, []):
                cell = self.module.instances[index][0]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", index, parity))
                elif cell in self.blocks and re.match(r"^scan_in\[\d+\]$", pin):
                    found.append(("block", (index, int(pin[8:-1])), parity))
                elif BUFFER.match(cell):
                    frontier.append((self.connections.net(index, "Y"), parity))
                elif INVERTER.match(cell):
                    frontier.append((self.connections.net(index, "Y"), parity ^ 1))
        return found

    def trace(self):
        ports = self.module.bits("scan_in") if "scan_in" in self.module.ports else []
        if not ports:
            raise CheckError("%s has no scan_in port" % self.module.name)
        on_chain = set()
        for port in ports:
            number = int(re.search(r"\[(\d+)\]$", port).group(1)) if "[" in port else 0
            self.chains[number] = self.trace_chain(number, port, on_chain)

        flops = [index for index, (cell, _, _) in enumerate(self.module.instances) if FLOP.match(cell)]
        missing = [self.module.instances[index][1] for index in flops if index not in on_chain]
        if missing:
            raise CheckError("%d flops of %s are on no chain, first %s"
                             % (len(missing), self.module.name, missing[0]))
        return self.chains

    def trace_chain(self, number, port, on_chain):
        length, parity, clocks, path, through = 0, 0, set(), [], set()
        net = self.connections.find(port)
        while True:
            stages = self.next_stages(net, parity)
            where = path[-1] if path else port
            if not stages:
                raise CheckError("chain %d of %s is cut after %s (%d flops): it reaches no scan input"
                                 % (number, self.module.name, where, length))
            if len(stages) > 1:
                raise CheckError("chain %d of %s forks after %s into %d scan inputs"
                                 % (number, self.module.name, where, len(stages)))
            kind, target, parity = stages[0]
            if kind == "port":
                if target != number:
                    raise CheckError("chain %d of %s ends at scan_out[%d]" % (number, self.module.name, target))
                return {"length": length, "parity": parity, "clocks": sorted(clocks),
                        "first": path[0] if path else "", "last": path[-1] if path else "",
                        "through": sorted(through)}
            if kind == "flop":
                if target in on_chain:
                    raise CheckError("chain %d of %s meets flop %s a second time"
                                     % (number, self.module.name, self.module.instances[target][1]))
                on_chain.add(target)
                cell, name, _ = self.module.instances[target]
                length += 1
                parity ^= 1
                clocks.add(self.connections.clock_root(self.connections.net(target, "CLK")))
                path.append(name)
                net = self.connections.net(target, "QN")
                if net is None:
                    raise CheckError("chain %d of %s: flop %s has no QN net" % (number, self.module.name, name))
            else:
                index, inner = target
                cell, name, _ = self.module.instances[index]
                block = self.blocks[cell]
                segment = block.chains[inner]
                length += segment["length"]
                parity ^= segment["parity"]
                for clock in segment["clocks"]:
                    pin_net = self.connections.pin_net(index, clock)
                    clocks.add(self.connections.clock_root(pin_net) if pin_net else "?")
                through.add(cell)
                path.append("%s/scan_in[%d]" % (name, inner))
                net = self.connections.pin_net(index, "scan_out[%d]" % inner)
                if net is None:
                    raise CheckError("chain %d of %s: %s has no scan_out[%d] net" % (number, self.module.name, name, inner))


def scan_cone(level, clock_ports):
    """The level's cells in the fan-in of the scan path: SI, SE and clock pins,
    the scan outputs and the blocks' scan pins. Functional data cones are
    left out, since a flop takes SI while SE is high."""
    module, connections = level.module, level.connections
    keep = set()
    frontier = [connections.find(bit) for bit in module.bits("scan_out")]
    for index, (cell, _, _) in enumerate(module.instances):
        if SCAN_FLOP.match(cell):
            frontier += [connections.net(index, pin) for pin in ("SI", "SE", "CLK")]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for index, _ in connections.drivers.get(net, []):
            if index in keep:
                continue
            keep.add(index)
            cell, _, pins = module.instances[index]
            if SCAN_FLOP.match(cell):
                inputs = ["SI", "SE", "CLK"]
            elif CLOCK_GATE.match(cell):
                inputs = ["CLK", "SE"]
            elif cell in level.blocks:
                inputs = [pin for pin in pins if pin in ("scan_in", "scan_en") or pin in clock_ports]
            else:
                inputs = [pin for pin in pins if not connections.is_output(cell, pin)]
            for pin in inputs:
                frontier += [connections.find(bit) for bit in pins.get(pin, [])]
    return keep


def write_cone(level, clock_ports, path):
    """A netlist of the scan cone alone, with every net renamed."""
    module, connections = level.module, level.connections
    keep = scan_cone(level, clock_ports)
    names = {}
    for port in module.ports:
        for bit in module.bits(port):
            names.setdefault(connections.find(bit), bit)

    def net_name(bit):
        if bit.startswith("1'b"):
            return bit
        net = connections.find(bit)
        if net.startswith("1'b"):
            return net
        if net not in names:
            names[net] = "scan_net_%d" % len(names)
        return names[net]

    lines = ["module %s (%s);" % (module.name, ", ".join(module.ports))]
    for port in module.ports:
        bounds = module.ranges.get(port)
        width = " [%d:%d]" % bounds if bounds else ""
        lines.append("  %s%s %s;" % (module.directions[port], width, port))
    body = []
    for index in sorted(keep):
        cell, name, pins = module.instances[index]
        wanted = pins
        if cell in level.blocks:
            wanted = {pin: bits for pin, bits in pins.items()
                      if pin in ("scan_in", "scan_out", "scan_en") or pin in clock_ports}
        elif SCAN_FLOP.match(cell):
            wanted = {pin: bits for pin, bits in pins.items() if pin != "D"}
        elif CLOCK_GATE.match(cell):
            wanted = {pin: bits for pin, bits in pins.items() if pin != "ENA"}
        connections_text = []
        for pin, bits in wanted.items():
            if not bits:
                continue
            expression = [net_name(bit) for bit in bits]
            text = expression[0] if len(expression) == 1 else "{%s}" % ", ".join(expression)
            connections_text.append(".%s(%s)" % (pin, text))
        body.append("  %s \\%s  (%s);" % (cell, name, ", ".join(connections_text)))
    for port in module.ports:
        for bit in module.bits(port):
            net = connections.find(bit)
            if names.get(net) != bit:
                if module.directions[port] == "output":
                    body.append("  assign %s = %s;" % (bit, net_name(bit)))
                else:
                    body.append("  assign %s = %s;" % (net_name(bit), bit))
    port_bits = {bit for port in module.ports for bit in module.bits(port)}
    wires = sorted(name for name in names.values() if name not in port_bits)
    lines += ["  wire %s;" % wire for wire in wires] + body + ["endmodule", ""]
    pathlib.Path(path).write_text("\n".join(lines))
    return len(keep), len(module.instances)


def balance(chains):
    """Groups of chains on one clock and through the same kind of block."""
    groups = defaultdict(list)
    for number, chain in chains.items():
        if len(chain["clocks"]) != 1 or "?" in chain["clocks"]:
            raise CheckError("chain %d has flops on clocks %s" % (number, ", ".join(chain["clocks"]) or "none"))
        groups[(chain["clocks"][0], chain["kind"])].append(number)
    problems = []
    for (clock, kind), numbers in sorted(groups.items()):
        lengths = [chains[number]["length"] for number in numbers]
        allowed = max(4, math.ceil(0.01 * max(lengths)))
        spread = max(lengths) - min(lengths)
        verdict = "ok" if spread <= allowed else "FAIL"
        print("balance %-10s %-8s chains %-12s lengths %d to %d, spread %d (at most %d) %s"
              % (clock, kind, span(numbers), min(lengths), max(lengths), spread, allowed, verdict))
        if spread > allowed:
            problems.append("chains on %s (%s) differ by %d flops" % (clock, kind, spread))
    return problems


def span(numbers):
    numbers = sorted(numbers)
    return "%d-%d" % (numbers[0], numbers[-1]) if len(numbers) > 1 else str(numbers[0])


# simulation harness

HARNESS = """`timescale 1ns/1ps
module scan_shift_tb;
    localparam int CHAINS = {chains};
    localparam int CYCLES = {cycles};
    localparam int LENGTH [CHAINS] = '{{{lengths}}};
    localparam bit PARITY [CHAINS] = '{{{parities}}};

    logic clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;
    bit history [CHAINS][CYCLES];
    int first_known [CHAINS];
    int errors [CHAINS];
    bit [31:0] lfsr [CHAINS];
    integer results;

    {top} dut (
{connections}
    );

    initial begin
        results = $fopen("{results}", "w");
        for (int c = 0; c < CHAINS; c++) begin
            lfsr[c] = 32'h1 + 32'h9e3779b9 * c;
            first_known[c] = -1;
            errors[c] = 0;
        end

        // shift: drive on the falling edge, look after the rising edge
        for (int e = 0; e < CYCLES; e++) begin
            for (int c = 0; c < CHAINS; c++) begin
                lfsr[c] = {{lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]}};
                history[c][e] = lfsr[c][0];
                scan_in[c] = lfsr[c][0];
            end
            #{half} clk = 1'b1;
            #{half} clk = 1'b0;
            for (int c = 0; c < CHAINS; c++) begin
                if (first_known[c] < 0 && !$isunknown(scan_out[c])) first_known[c] = e + 1;
                if (e + 1 >= LENGTH[c]) begin
                    if (scan_out[c] !== (history[c][e + 1 - LENGTH[c]] ^ PARITY[c])) errors[c]++;
                end else if (!$isunknown(scan_out[c])) begin
                    errors[c]++;
                end
            end
        end

        for (int c = 0; c < CHAINS; c++)
            $fdisplay(results, "chain %0d length %0d first %0d errors %0d", c, LENGTH[c], first_known[c], errors[c]);
        $fdisplay(results, "cycles %0d", CYCLES);
        $fclose(results);
        $finish;
    end
endmodule
"""


def harness(module, chains, design, cycles, results, half):
    clocks = {clock["port"] for clock in design.get("clocks", [])}
    resets = [design["reset"]] + design.get("more_resets", []) if "reset" in design else []
    inactive = {reset["port"]: "1'b1" if reset["active"] == "low" else "1'b0" for reset in resets}
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction == "output":
            value = ""
        elif port in clocks:
            value = "clk"
        elif port in inactive:
            value = inactive[port]
        elif port in ("scan_en", "test_mode"):
            value = "1'b1"
        else:
            value = "'0"
        connections.append("        .%s(%s)" % (port, value))
    numbers = sorted(chains)
    return HARNESS.format(
        chains=len(numbers), cycles=cycles, top=module.name, results=results, half=half,
        lengths=", ".join(str(chains[n]["length"]) for n in numbers),
        parities=", ".join(str(chains[n]["parity"]) for n in numbers),
        connections=",\n".join(connections))


def read_results(path, chains):
    if not path.is_file():
        raise CheckError("the simulation wrote no results (%s)" % path)
    seen = {}
    cycles = None
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"chain (\d+) length (\d+) first (-?\d+) errors (\d+)", line)
        if match:
            seen[int(match.group(1))] = tuple(int(g) for g in match.groups()[1:])
        elif re.fullmatch(r"cycles \d+", line):
            cycles = int(line.split()[1])
        else:
            raise CheckError("unparsed line in %s: %r" % (path, line))
    if cycles is None or sorted(seen) != list(range(len(chains))):
        raise CheckError("results in %s are incomplete" % path)
    return seen


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True, help="stitched netlist of the level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--design", required=True, help="design description (JSON) with clocks and resets")
    parser.add_argument("--block", action="append", default=[], help="stitched netlist of a hardened block inside")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a cell or macro")
    parser.add_argument("--simulator", help="simulator command, to which the files are added")
    parser.add_argument("--out", required=True, help="folder for the harness, log and results")
    parser.add_argument("--period", type=float, default=10.0, help="shift clock period in ns")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    parser.add_argument("--trace-only", action="store_true", help="find the chains, simulate nothing")
    parser.add_argument("--cone", action="store_true", help="simulate only the cells of the scan path")
    args = parser.parse_args()

    try:
        out = pathlib.Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        design = json.loads(pathlib.Path(args.design).read_text())

        # hardened blocks first, so that the level can pass through them
        blocks = {}
        for path in args.block:
            for name, module in read_netlist(path).items():
                block = Level(module, {})
                block.trace()
                blocks[name] = block
                for number, chain in sorted(block.chains.items()):
                    print("block %s chain %d: %d flops" % (name, number, chain["length"]))

        modules = read_netlist(args.netlist)
        if args.top not in modules:
            raise CheckError("no module %s in %s" % (args.top, args.netlist))
        level = Level(modules[args.top], blocks)
        chains = level.trace()

        problems = []
        for number, chain in sorted(chains.items()):
            chain["kind"] = ",".join(chain["through"]) or "own"
            print("chain %2d: %4d flops on %s%s" % (
                number, chain["length"], ",".join(chain["clocks"]),
                " through " + ", ".join(chain["through"]) if chain["through"] else ""))
            if chain["length"] > MAX_LENGTH:
                problems.append("chain %d has %d flops, more than %d" % (number, chain["length"], MAX_LENGTH))
            if chain["length"] == 0:
                problems.append("chain %d holds no flop" % number)
        problems += balance(chains)
        (out / "chains.json").write_text(json.dumps(chains, indent=1))

        if not args.trace_only:
            if not args.simulator:
                raise CheckError("no simulator command given")
            longest = max(chain["length"] for chain in chains.values())
            cycles = 2 * longest + 8
            results = (out / "results.txt").resolve()
            results.unlink(missing_ok=True)
            bench = out / "scan_shift_tb.sv"
            bench.write_text(harness(modules[args.top], chains, design, cycles, results, args.period / 2))
            for path in args.model + args.block + [args.netlist]:
                if not pathlib.Path(path).is_file():
                    raise CheckError("missing file %s" % path)
            netlists = args.block + [args.netlist]
            if args.cone:
                clock_ports = {clock["port"] for clock in design.get("clocks", [])}
                netlists = []
                for name, block in blocks.items():
                    block_clocks = {clock for chain in block.chains.values() for clock in chain["clocks"]}
                    netlists.append(str(out / ("cone_%s.v" % name)))
                    kept, total = write_cone(block, block_clocks, netlists[-1])
                    print("scan cone of %s: %d of %d cells" % (name, kept, total))
                netlists.append(str(out / ("cone_%s.v" % args.top)))
                kept, total = write_cone(level, clock_ports | set(
                    clock for block in blocks.values() for chain in block.chains.values() for clock in chain["clocks"]),
                    netlists[-1])
                print("scan cone of %s: %d of %d cells" % (args.top, kept, total))
            command = shlex.split(args.simulator) + args.model + netlists + [str(bench)]
            log = out / "simulation.log"
            print("simulating %d cycles, log in %s" % (cycles, log))
            with log.open("w") as handle:
                try:
                    run = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
                except subprocess.TimeoutExpired:
                    raise CheckError("the simulation ran past %d s" % args.timeout)
            if run.returncode != 0:
                raise CheckError("the simulator ended with exit %d, see %s" % (run.returncode, log))
            for number, (length, first, errors) in sorted(read_results(results, chains).items()):
                arrival = "after %d cycles" % first if first >= 0 else "never"
                print("shift chain %2d: first known bit %s, %d mismatches" % (number, arrival, errors))
                if first != length or errors:
                    problems.append("chain %d: pattern out %s, expected after %d cycles, %d mismatches"
                                    % (number, arrival, length, errors))

        for problem in problems:
            print("FAIL: " + problem)
        if problems:
            sys.exit(1)
        print("scan shift check passed: %d chains of %s" % (len(chains), args.top))
    except CheckError as error:
        print("FAIL: %s" % error)
        sys.exit(1)


if __name__ == "__main__":
    main()
