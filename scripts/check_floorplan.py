#!/usr/bin/env python3
"""Holds a placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict

# Targets of the statement of work and of the floorplan in the specification.
LANE_UTILIZATION = {"a": 58.0, "b": 64.0}
UTILIZATION_TOLERANCE = 1.5
OUTLINE_RATIO = 1.6
OUTLINE_TOLERANCE = 0.02
MAX_CHANNEL = 12.0
MAX_CHAIN = 2500
HEIGHT_STEP = 8.64
SOUTHERN_SHARE = 0.1
LANE_MACROS = {"fakeram_256x128": 4, "fakeram7_64x256": 2, "fakeregfile_128x64": 2}
LANE_LAYERS = {"signal": "M6", "power": "M6"}
TOP_LAYERS = {"signal": "M7", "power": "M9"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TOP_SIDES = {
    "west": ("in_",),
    "east": ("out_", "chal_"),
    "north": ("clk", "rst_n", "rst_ring_n", "scan_", "test_mode"),
    "south": ("ring_",),
}
REPEATERS = re.compile(r"^(BUF|INV|HB|CKINV)")


def statements(text):
    """Splits a section of DEF or LEF into statements ended by a semicolon."""
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def section(text, name):
    match = re.search(r"^%s\b.*?$(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = macro.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(v) / self.dbu for v in die.groups()]
        self.rows = []
        for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = (int(v) for v in row.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count * step) / self.dbu))
        self.components = {}
        for statement in statements(section(text, "COMPONENTS")):
            match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            location = None
            if place:
                location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu, place.group(4))
            self.components[name] = (master, location)
        self.pins = {}
        self.supply_pins = {}
        for statement in statements(section(text, "PINS")):
            match = re.match(r"- (\S+) \+ NET (\S+)", statement)
            if not match:
                continue
            layer = re.search(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
            direction = re.search(r"\+ DIRECTION (\S+)", statement)
            use = re.search(r"\+ USE (\S+)", statement)
            if use and use.group(1) in ("POWER", "GROUND"):
                self.supply_pins[match.group(1)] = layer.group(1) if layer else None
                continue
            self.pins[match.group(1)] = {
                "net": match.group(2),
                "layer": layer.group(1) if layer else None,
                "location": (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu) if place else None,
                "direction": direction.group(1) if direction else None,
            }
        self.nets = {}
        for statement in statements(section(text, "NETS")):
            match = re.match(r"- (\S+)(.*)", statement, re.S)
            if match:
                self.nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        self.blockages = []
        for statement in statements(section(text, "BLOCKAGES")):
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if rect and "PLACEMENT" in statement and "COMPONENT" not in statement:
                self.blockages.append([int(v) / self.dbu for v in rect.groups()])

    @property
    def width(self):
        return self.die[2] - self.die[0]

    @property
    def height(self):
        return self.die[3] - self.die[1]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, what):
        print("%s  %s" % ("pass" if ok else "FAIL", what))
        if not ok:
            self.failures += 1


def outline_of(master, location, sizes):
    x, y, orientation = location
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def core_box(layout):
    return (min(r[0] for r in layout.rows), min(r[1] for r in layout.rows),
            max(r[2] for r in layout.rows), max(r[1] for r in layout.rows) + 0.27)


def utilization(layout, sizes):
    cells = 0.0
    macros = 0.0
    for master, location in layout.components.values():
        if master not in sizes or master.startswith(("FILLER", "DECAP")):
            continue
        area = sizes[master][0] * sizes[master][1]
        if sizes[master][1] > 0.3:
            macros += area
        else:
            cells += area
    x1, y1, x2, y2 = core_box(layout)
    return 100.0 * (cells + macros) / ((x2 - x1) * (y2 - y1)), cells, macros


def scan_chains(layout):
    """Follows every chain from its scan_in port, through repeaters, to its scan_out port."""
    loads = defaultdict(list)
    drivers = {}
    for net, connections in layout.nets.items():
        for component, pin in connections:
            if component == "PIN":
                continue
            loads[net].append((component, pin))
    out_of = {}
    for net, connections in layout.nets.items():
        for component, pin in connections:
            if component != "PIN":
                out_of[(component, pin)] = net
    port_nets = {pin["net"]: name for name, pin in layout.pins.items()}

    def next_stage(net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            port = port_nets.get(current)
            if port and port.startswith("scan_out["):
                found.append(("PORT", port))
            for component, pin in loads[current]:
                master = layout.components.get(component, ("", None))[0]
                if master.startswith("SDFH") and pin == "SI":
                    found.append((component, "SI"))
                elif REPEATERS.match(master) and pin == "A":
                    output = out_of.get((component, "Y"))
                    if output:
                        pending.append(output)
        return found

    chains = {}
    for name, pin in layout.pins.items():
        match = re.match(r"scan_in\[(\d+)\]$", name)
        if not match:
            continue
        number = int(match.group(1))
        flops = []
        net = pin["net"]
        end = None
        while True:
            stages = next_stage(net)
            if len(stages) != 1:
                break
            component, kind = stages[0]
            if component == "PORT":
                end = kind
                break
            flops.append(component)
            net = out_of.get((component, "QN"))
            if net is None or len(flops) > 100000:
                break
        chains[number] = (flops, end)
    return chains


def check_scan(layout, report, level):
    chains = scan_chains(layout)
    expected = list(range(6)) if level == "lue_lane" else list(range(48, 56))
    flops = {name for name, (master, _) in layout.components.items() if master.startswith("SDFH")}
    plain = [name for name, (master, _) in layout.components.items() if master.startswith("DFFHQN")]
    report.check(not plain, "every flop is a scan flop (%d plain DFFHQN left)" % len(plain))
    on_chain = set()
    lengths = {}
    for number in expected:
        members, end = chains.get(number, ([], None))
        lengths[number] = len(members)
        on_chain.update(members)
        report.check(end == "scan_out[%d]" % number,
                     "chain %d runs from scan_in[%d] to %s with %d flops" % (number, number, end, len(members)))
        report.check(len(members) <= MAX_CHAIN, "chain %d has at most %d flops" % (number, MAX_CHAIN))
        if members:
            report.check(".meta" not in members[-1],
                         "chain %d does not end on a synchronizer's first stage (%s)" % (number, members[-1]))
    report.check(on_chain == flops, "all %d scan flops are on a chain (%d are)" % (len(flops), len(on_chain & flops)))
    core = [lengths[n] for n in expected if not (level == "lue_top" and n == 55)]
    report.check(max(core) - min(core) <= 1, "core clock chains balanced (%d to %d flops)" % (min(core), max(core)))


def check_scan_enable(layout, report):
    """Every SE pin hangs on the scan enable port through a tree of repeaters, in true polarity."""
    out_of = {}
    loads = defaultdict(list)
    for net, connections in layout.nets.items():
        for component, pin in connections:
            if component == "PIN":
                continue
            loads[net].append((component, pin))
            out_of[(component, pin)] = net
    root = layout.pins["scan_en"]["net"]
    reached = 0
    inverted = 0
    pending = [(root, 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for component, pin in loads[net]:
            master = layout.components.get(component, ("", None))[0]
            if pin == "SE" and master.startswith("SDFH"):
                reached += 1
                inverted += parity
            elif REPEATERS.match(master) and pin == "A":
                output = out_of.get((component, "Y"))
                if output:
                    pending.append((output, parity ^ (1 if master.startswith(("INV", "CKINV")) else 0)))
    flops = sum(1 for master, _ in layout.components.values() if master.startswith("SDFH"))
    report.check(reached == flops and inverted == 0,
                 "scan enable reaches %d of %d SE pins, %d inverted" % (reached, flops, inverted))
    report.check(len(loads[root]) <= 16, "scan enable port drives a buffer tree (%d loads on the port)" % len(loads[root]))


def pin_side(layout, location):
    x, y = location
    if abs(x - layout.die[0]) < 0.5:
        return "west"
    if abs(x - layout.die[2]) < 0.5:
        return "east"
    if abs(y - layout.die[1]) < 0.5:
        return "south"
    if abs(y - layout.die[3]) < 0.5:
        return "north"
    return "inside"


def check_lane(layout, report, args, sizes):
    value, cells, macros = utilization(layout, sizes)
    target = LANE_UTILIZATION[args.revision]
    report.check(abs(value - target) <= UTILIZATION_TOLERANCE,
                 "utilization %.1f%% within %.1f of %.0f%% (cells %.0f um2, macros %.0f um2)"
                 % (value, UTILIZATION_TOLERANCE, target, cells, macros))
    sides = defaultdict(int)
    for name, pin in layout.pins.items():
        sides[pin_side(layout, pin["location"])] += 1
    report.check(set(sides) == {"south"}, "every lane pin on the edge toward the spine (%s)" % dict(sides))
    check_pin_layers(layout, report, LANE_LAYERS)

    found = defaultdict(int)
    core = core_box(layout)
    for name, (master, location) in layout.components.items():
        if master in LANE_MACROS:
            found[master] += 1
            check_macro_faces_logic(layout, report, name, master, location, sizes, core)
    report.check(dict(found) == LANE_MACROS, "lane macros %s" % dict(found))
    check_keep_outs(layout, report, sizes, 1.0)


def check_macro_faces_logic(layout, report, name, master, location, sizes, core):
    """The pin edge (left in R0) must face open core, with no macro in front of it."""
    x1, y1, x2, y2 = outline_of(master, location, sizes)
    orientation = location[2]
    if orientation in ("N", "FS"):
        edge, front = x1, (x1 - 5.0, y1, x1, y2)
    elif orientation in ("FN", "S"):
        edge, front = x2, (x2, y1, x2 + 5.0, y2)
    else:
        report.check(False, "%s turned %s, its M4 pins leave the track direction" % (name, orientation))
        return
    inside = core[0] <= front[0] and front[2] <= core[2]
    blocked = []
    for other, (other_master, other_location) in layout.components.items():
        if other == name or other_master not in sizes or other_location is None or sizes[other_master][1] <= 0.3:
            continue
        ox1, oy1, ox2, oy2 = outline_of(other_master, other_location, sizes)
        if ox1 < front[2] and front[0] < ox2 and oy1 < front[3] and front[1] < oy2:
            blocked.append(other)
    report.check(inside and not blocked, "%s (%s) has its pin edge at x %.2f toward the logic%s"
                 % (name, orientation, edge, "" if not blocked else ", blocked by " + ", ".join(blocked)))


def check_keep_outs(layout, report, sizes, halo):
    """No standard cell within the halo of a macro."""
    boxes = []
    for master, location in layout.components.values():
        if master in sizes and location and sizes[master][1] > 0.3:
            boxes.append(outline_of(master, location, sizes))
    intruders = 0
    for master, location in layout.components.values():
        if master not in sizes or location is None or sizes[master][1] > 0.3 or master.startswith("TAPCELL"):
            continue
        x, y, _ = location
        cx = x + sizes[master][0] / 2
        cy = y + sizes[master][1] / 2
        for x1, y1, x2, y2 in boxes:
            if x1 - halo < cx < x2 + halo and y1 - halo < cy < y2 + halo:
                intruders += 1
                break
    report.check(intruders == 0, "no standard cell within %.1f um of a macro (%d found)" % (halo, intruders))


def check_pin_layers(layout, report, layers):
    limit = LAYER_ORDER.index(layers["signal"])
    high = sorted({pin["layer"] for pin in layout.pins.values() if LAYER_ORDER.index(pin["layer"]) > limit})
    report.check(not high, "signal pins on %s or below (above: %s)" % (layers["signal"], high))
    supply = sorted(set(layout.supply_pins.values()))
    report.check(supply == [layers["power"]], "supply pins on %s (%s)" % (layers["power"], supply))


def check_top(layout, report, args, sizes):
    height_a = args.height_a or layout.height
    ratio = layout.width / height_a
    if args.revision == "a":
        report.check(abs(ratio - OUTLINE_RATIO) / OUTLINE_RATIO <= OUTLINE_TOLERANCE,
                     "outline %.2f x %.2f um is %.3f:1 (target %.1f:1)" % (layout.width, layout.height, ratio, OUTLINE_RATIO))
    else:
        # B gives up at least the southern tenth, in whole steps of 8.64 um
        # so that the side pins keep their tracks, and no step more
        share = 1.0 - layout.height / height_a
        drop = height_a - layout.height
        steps = drop / HEIGHT_STEP
        report.check(share >= SOUTHERN_SHARE and abs(steps - round(steps)) < 1e-3
                     and drop - HEIGHT_STEP < SOUTHERN_SHARE * height_a,
                     "outline %.2f x %.2f um gives up %.2f um (%.1f%%) of A's height, %.3f steps of %.2f um"
                     % (layout.width, layout.height, drop, 100 * share, steps, HEIGHT_STEP))
    value, cells, macros = utilization(layout, sizes)
    print("note  utilization %.1f%% (cells %.0f um2, lanes %.0f um2)" % (value, cells, macros))

    southern = layout.die[1] + SOUTHERN_SHARE * height_a
    for name, pin in sorted(layout.pins.items()):
        side = pin_side(layout, pin["location"])
        wanted = [s for s, prefixes in TOP_SIDES.items() if name.startswith(prefixes) or name in prefixes]
        if side not in wanted:
            report.check(False, "pin %s on the %s edge, wanted %s" % (name, side, wanted))
    report.check(True, "pins checked against their sides: %d" % len(layout.pins))
    low = [n for n, p in layout.pins.items() if pin_side(layout, p["location"]) in ("west", "east")
           and p["location"][1] < southern]
    report.check(not low, "no west or east pin in the southern tenth (below %.2f um): %d found" % (southern, len(low)))
    check_pin_layers(layout, report, TOP_LAYERS)

    lanes = sorted((name, location) for name, (master, location) in layout.components.items() if master == "lue_lane")
    report.check(len(lanes) == 8, "eight lanes placed (%d)" % len(lanes))
    rows = defaultdict(list)
    for name, location in lanes:
        number = int(re.search(r"(\d+)$", name).group(1))
        want = "N" if number % 2 == 0 else "FS"
        report.check(location[2] == want, "%s orientation %s (wanted %s)" % (name, location[2], want))
        rows[number % 2].append((location[0], number, outline_of("lue_lane", location, sizes)))
    for parity, members in rows.items():
        members.sort()
        numbers = [number for _, number, _ in members]
        report.check(numbers == sorted(numbers), "row %s west to east: %s" % ("north" if parity == 0 else "south", numbers))
        for (_, left, a), (_, right, b) in zip(members, members[1:]):
            gap = b[0] - a[2]
            report.check(0 < gap <= MAX_CHANNEL, "channel between u_lane_%d and u_lane_%d is %.2f um" % (left, right, gap))
    north = [o for _, _, o in rows[0]]
    south = [o for _, _, o in rows[1]]
    if north and south:
        spine = min(o[1] for o in north) - max(o[3] for o in south)
        print("note  spine %.2f um" % spine)
        channel_pins = [p["location"][0] for n, p in layout.pins.items() if pin_side(layout, p["location"]) == "north"]
        lane_1 = sorted(north)[1]
        lane_2 = sorted(north)[2]
        report.check(all(lane_1[2] <= x <= lane_2[0] for x in channel_pins),
                     "north pins inside the north row's central channel")
        ring_pins = [p["location"][0] for n, p in layout.pins.items() if pin_side(layout, p["location"]) == "south"]
        lane_1 = sorted(south)[1]
        lane_2 = sorted(south)[2]
        report.check(all(lane_1[2] <= x <= lane_2[0] for x in ring_pins),
                     "ring pins inside the south row's central channel")


def lane_rows(layout, sizes):
    rows = defaultdict(list)
    for name, (master, location) in layout.components.items():
        if master == "lue_lane" and location:
            number = int(re.search(r"(\d+)$", name).group(1))
            rows[number % 2].append((location[0], number, outline_of(master, location, sizes)))
    return rows


def check_channel_cells(layout, report, rows):
    """Channels between lanes hold only repeaters, taps and wiring."""
    channels = []
    for members in rows.values():
        members = sorted(members)
        for (_, _, a), (_, _, b) in zip(members, members[1:]):
            channels.append((a[2], a[1], b[0], a[3]))
    logic = []
    for name, (master, location) in layout.components.items():
        if location is None or master == "lue_lane" or REPEATERS.match(master) or master.startswith("TAPCELL"):
            continue
        x, y, _ = location
        if any(x1 <= x < x2 and y1 <= y < y2 for x1, y1, x2, y2 in channels):
            logic.append(name)
    report.check(not logic, "channels hold only repeaters and taps (%d other cells%s)"
                 % (len(logic), ", such as " + logic[0] if logic else ""))


def check_against_a(layout, report, path):
    """Revision B keeps the west, east and north pins at A's offsets from the
    north-west corner, and the ring pins in A's order on its own south edge."""
    base = Layout(path)
    moved = []
    for name, pin in base.pins.items():
        side = pin_side(base, pin["location"])
        if name not in layout.pins:
            moved.append(name)
            continue
        x, y = layout.pins[name]["location"]
        if side == "south":
            if abs(y - layout.die[1]) > 0.5 or abs(x - pin["location"][0]) > 0.001:
                moved.append(name)
        elif abs(x - pin["location"][0]) > 0.001 or \
                abs((layout.die[3] - y) - (base.die[3] - pin["location"][1])) > 0.001:
            moved.append(name)
    report.check(not moved, "pins at revision A's offsets (%d moved%s)"
                 % (len(moved), ", such as " + moved[0] if moved else ""))


def check_settings(report, args, level):
    layers = LANE_LAYERS if level == "lue_lane" else TOP_LAYERS
    report.check(args.max_layer == layers["signal"], "routing layers M2 to %s (wanted %s)" % (args.max_layer, layers["signal"]))
    report.check(args.power_pins == layers["power"], "power pins on %s (wanted %s)" % (args.power_pins, layers["power"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["lue_lane", "lue_top"], required=True)
    parser.add_argument("--revision", choices=["a", "b"], required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout")
    parser.add_argument("--floorplan", help="layout at floorplan, for the utilization")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and lane LEF files")
    parser.add_argument("--max-layer", required=True, help="MAX_ROUTING_LAYER of the flow")
    parser.add_argument("--power-pins", required=True, help="layer of the grid's pins")
    parser.add_argument("--height-a", type=float, help="outline height of revision A, for B")
    parser.add_argument("--floorplan-a", help="revision A's floorplan, which B's pins must follow")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    layout = Layout(args.def_file)
    report = Report()
    check_settings(report, args, args.level)
    floorplan = Layout(args.floorplan) if args.floorplan else layout
    if args.level == "lue_lane":
        check_lane(floorplan, report, args, sizes)
        check_keep_outs(layout, report, sizes, 1.0)
    else:
        check_top(floorplan, report, args, sizes)
        if args.floorplan_a:
            check_against_a(floorplan, report, args.floorplan_a)
        check_channel_cells(layout, report, lane_rows(layout, sizes))
    check_scan(layout, report, args.level)
    check_scan_enable(layout, report)
    print("%s: %d failed" % ("FAILED" if report.failures else "PASSED", report.failures))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
