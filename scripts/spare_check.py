#!/usr/bin/env python3
"""Spare cell check"""

import argparse
import collections
import math
import os
import re
import sys
import traceback

DEFAULT_PLATFORM = "/opt/orfs/flow/platforms/asap7"
DEFAULT_LEFS = ("lef/asap7sc7p5t_28_L_1x_220121a.lef", "lef/asap7sc7p5t_28_SL_1x_220121a.lef")
SUFFIX = "_ASAP7_75t_L"
LOGIC_MASTERS = {
    "inv": "INVx1", "nand2": "NAND2x1", "nor2": "NOR2x1", "and2": "AND2x2", "or2": "OR2x2",
    "ao22": "AO22x1", "aoi21": "AOI21x1", "oai21": "OAI21x1", "xor2": "XOR2x1", "buf": "BUFx2",
    "delay": "BUFx2",
}
TIE_MASTER = "TIELOx1"
TIE_PIN = "L"
FLOP_MASTER = "SDFHx1"
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACRO = re.compile(r"^fakeram_")
REGISTER = re.compile(r"^(SDFH|DFF)")
REPEATER = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
LATCH = re.compile(r"^(DLL|DHL)")
ROTATED = ("E", "W", "FE", "FW")
EXAMPLES = 5


class ParseError(Exception):
    pass


# Cell library

def read_lef(path, macros):
    """Add each MACRO's size and signal pin directions to macros."""
    if not os.path.isfile(path):
        raise ParseError(f"missing LEF {path}")
    macro = None
    pin = None
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            tokens = line.split("#", 1)[0].replace(";", " ").split()
            if not tokens:
                continue
            keyword = tokens[0]
            if keyword == "MACRO":
                macro = {"size": None, "pins": {}}
                macros[tokens[1]] = macro
            elif macro is None:
                continue
            elif keyword == "SIZE":
                macro["size"] = (float(tokens[1]), float(tokens[3]))
            elif keyword == "PIN":
                pin = tokens[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif keyword == "DIRECTION" and pin is not None:
                macro["pins"][pin]["direction"] = tokens[1]
            elif keyword == "USE" and pin is not None:
                macro["pins"][pin]["use"] = tokens[1]
            elif keyword == "END" and len(tokens) > 1 and tokens[1] == pin:
                pin = None


def signal_pins(macro, direction):
    return [name for name, pin in macro["pins"].items()
            if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]


# Layout

class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.net_of = {}
        self._read()

    def _read(self):
        if not os.path.isfile(self.path):
            raise ParseError(f"missing DEF {self.path}")
        seen = set()
        section = None
        statement = []
        wiring = False
        with open(self.path, encoding="utf-8", errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                stripped = line.strip()
                if section is None:
                    words = stripped.split()
                    if not words:
                        continue
                    if words[0] == "UNITS" and len(words) >= 4 and words[1:3] == ["DISTANCE", "MICRONS"]:
                        self.units = int(words[3])
                    elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES",
                                      "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS",
                                      "SCANCHAINS", "FILLS", "STYLES", "SLOTS", "PINPROPERTIES"):
                        section = words[0]
                        seen.add(section)
                    continue
                if stripped.startswith("END ") and not wiring:
                    if statement:
                        raise ParseError(f"{self.path}:{number}: {section} ends inside a statement")
                    section = None
                    continue
                if section not in ("COMPONENTS", "PINS", "NETS"):
                    continue

                # Keep a net's connections and skip its wiring
                if section == "NETS":
                    if wiring:
                        wiring = not stripped.endswith(";")
                        continue
                    statement.append(stripped)
                    ended = stripped.endswith(";")
                    if not ended and "+" not in stripped:
                        continue
                    self._net(" ".join(statement), number)
                    statement = []
                    wiring = not ended
                    continue

                statement.append(stripped)
                if not stripped.endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                if section == "COMPONENTS":
                    self._component(text, number)
                else:
                    self._port(text, number)
        if statement or wiring or section is not None:
            raise ParseError(f"{self.path}: ends inside {section}")
        if self.units is None:
            raise ParseError(f"{self.path}: no UNITS DISTANCE MICRONS")
        missing = [name for name in ("COMPONENTS", "PINS", "NETS") if name not in seen]
        if missing:
            raise ParseError(f"{self.path}: missing section(s) {', '.join(missing)}")

        # Refuse connections to cells or pins that the DEF does not hold
        for net, connections in self.nets.items():
            for instance, pin in connections:
                if instance is None and pin not in self.ports:
                    raise ParseError(f"{self.path}: net {net} connects to no pin {pin}")
                if instance is not None and instance not in self.components:
                    raise ParseError(f"{self.path}: net {net} connects to no component {instance}")

    def _component(self, text, number):
        match = re.match(r"-\s+(\S+)\s+(\S+)", text)
        if not match:
            raise ParseError(f"{self.path}:{number}: unparsed component '{text[:100]}'")
        name, master = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
        location = None
        if place:
            location = (int(place.group(2)), int(place.group(3)), place.group(4))
        elif "UNPLACED" not in text:
            raise ParseError(f"{self.path}:{number}: unparsed placement of {name}")
        self.components[name] = (master, location)

    def _port(self, text, number):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
        if not match:
            raise ParseError(f"{self.path}:{number}: unparsed pin '{text[:100]}'")
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
        self.ports[match.group(1)] = (match.group(2), direction.group(1) if direction else "INOUT")

    def _net(self, text, number):
        tokens = text.split()
        if len(tokens) < 2 or tokens[0] != "-":
            raise ParseError(f"{self.path}:{number}: unparsed net '{' '.join(tokens[:6])}'")
        name = tokens[1]
        connections = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            if index + 3 >= len(tokens) or tokens[index + 3] != ")":
                raise ParseError(f"{self.path}:{number}: unparsed connection of net {name}")
            instance, pin = tokens[index + 1], tokens[index + 2]
            connections.append((None if instance == "PIN" else instance, pin))
            index += 4
        if index < len(tokens) and not (tokens[index].startswith("+") or tokens[index].startswith(";")):
            raise ParseError(f"{self.path}:{number}: unparsed net {name} at '{tokens[index]}'")
        self.nets[name] = connections
        for instance, pin in connections:
            if instance is not None:
                self.net_of[(instance, pin)] = name


# Nearest point search on a grid of buckets

class Buckets:
    def __init__(self, points, size):
        self.size = size
        self.points = points
        self.grid = collections.defaultdict(list)
        for index, (x, y) in enumerate(points):
            self.grid[(int(x // size), int(y // size))].append(index)
        if self.grid:
            columns = [key[0] for key in self.grid]
            rows = [key[1] for key in self.grid]
            self.bounds = (min(columns), min(rows), max(columns), max(rows))

    def nearest(self, x, y):
        """Manhattan distance and index of the nearest point, or (inf, None)."""
        if not self.grid:
            return math.inf, None
        column, row = int(x // self.size), int(y // self.size)
        low_column, low_row, high_column, high_row = self.bounds
        reach = max(abs(column - low_column), abs(column - high_column), abs(row - low_row), abs(row - high_row))
        best, best_index = math.inf, None
        for ring in range(reach + 1):
            for bucket_column in range(column - ring, column + ring + 1):
                edge = bucket_column in (column - ring, column + ring)
                step = 1 if edge else 2 * ring
                for bucket_row in range(row - ring, row + ring + 1, step):
                    for index in self.grid.get((bucket_column, bucket_row), ()):
                        point_x, point_y = self.points[index]
                        distance = abs(point_x - x) + abs(point_y - y)
                        if distance < best:
                            best, best_index = distance, index
            # Every point outside the rings seen so far is more than ring buckets away on one axis
            if best <= ring * self.size:
                break
        return best, best_index


# Spare cells

class Spare:
    def __init__(self, name, master, group, role):
        self.name = name
        self.master = master
        self.group = group
        self.role = role
        self.used = False


def parse_spares(layout, clocks):
    roles = dict(LOGIC_MASTERS)
    roles["tie"] = TIE_MASTER
    for clock in clocks:
        roles[f"flop_{clock}"] = FLOP_MASTER
    pattern = re.compile(r"^spare_([A-Za-z0-9]+)_(" + "|".join(sorted(roles, key=len, reverse=True)) + r")$")
    spares = []
    misses = []
    for name, (master, _) in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = pattern.match(name)
        if not match:
            misses.append(f"{name} ({master}) does not follow spare_<group>_<role>")
            continue
        group, role = match.groups()

        # Flops stay free through the repairs, which may size them up
        if role.startswith("flop_") and re.fullmatch(r"SDFHx\d+" + SUFFIX, master):
            pass
        elif master != roles[role] + SUFFIX:
            misses.append(f"{name} is {master}, its role takes {roles[role]}{SUFFIX}")
        spares.append(Spare(name, master, group, role))
    return spares, misses


class Connectivity:
    def __init__(self, layout, macros):
        self.layout = layout
        self.macros = macros
        self.drivers = {}
        self.trace_cache = {}

    def direction(self, instance, pin):
        if instance is None:
            return self.layout.ports.get(pin, (None, None))[1]
        master = self.layout.components[instance][0]
        entry = self.macros.get(master, {"pins": {}})["pins"].get(pin)
        return entry["direction"] if entry else None

    def driver_count(self, net):
        self.driver(net)
        return len(self.drivers[net])

    def driver(self, net):
        """The one driving (instance, pin) of a net, with the instance None for a port."""
        if net not in self.drivers:
            found = []
            for instance, pin in self.layout.nets.get(net, ()):
                if instance is None and self.direction(None, pin) == "INPUT":
                    found.append((None, pin))
                elif instance is not None and self.direction(instance, pin) == "OUTPUT":
                    found.append((instance, pin))
            self.drivers[net] = found
        found = self.drivers[net]
        return found[0] if len(found) == 1 else None

    def sinks(self, net, source):
        return [(instance, pin) for instance, pin in self.layout.nets.get(net, ()) if (instance, pin) != source]

    def source(self, net, through, clock_gates=False):
        """Driver that a net traces back to through the cells that match through, or None, and
        whether an odd number of inverters lies between."""
        key = (net, through.pattern, clock_gates)
        if key in self.trace_cache:
            return self.trace_cache[key]
        found = None
        inverted = False
        visited = set()
        while net is not None and net not in visited:
            visited.add(net)
            driver = self.driver(net)
            if driver is None:
                break
            instance, pin = driver
            found = driver
            if instance is None:
                break
            master = self.layout.components[instance][0]
            if clock_gates and CLOCK_GATE.match(master):
                net = self.layout.net_of.get((instance, "CLK"))
            elif through.match(master):
                inputs = signal_pins(self.macros[master], "INPUT")
                net = self.layout.net_of.get((instance, inputs[0])) if len(inputs) == 1 else None
                inverted ^= bool(INVERTER.match(master))
            else:
                break
            found = None
        self.trace_cache[key] = (found, inverted)
        return found, inverted

    def trace(self, net, through, clock_gates=False):
        """Port that a net traces back to through the cells that match through, or None."""
        found, _ = self.source(net, through, clock_gates)
        return found[1] if found is not None and found[0] is None else None


def centre(layout, macros, name):
    master, location = layout.components[name]
    if location is None:
        raise ParseError(f"{name} is not placed")
    width, height = macros[master]["size"]
    if location[2] in ROTATED:
        width, height = height, width
    return (location[0] / layout.units + width / 2, location[1] / layout.units + height / 2)


def classify_input(connectivity, net, tie_net, tie_nets):
    """tied, open, floating, another group's tie net, or functional."""
    if net is None:
        return "open"
    if net == tie_net:
        return "tied"
    if net in tie_nets:
        return f"on {tie_nets[net]}'s tie net"
    drivers = connectivity.driver_count(net)
    if drivers == 0:
        return "floating"
    if drivers > 1:
        return f"on net {net} with {drivers} drivers"
    return "functional"


def chain_sink(layout, instance, pin):
    if instance is None:
        return pin.startswith("scan_out")
    master = layout.components[instance][0]
    if REGISTER.match(master):
        return pin == "SI"
    return bool(BUFFER.match(master) or LATCH.match(master))


def chain_source(layout, driver):
    if driver is None:
        return False
    instance, pin = driver
    if instance is None:
        return pin.startswith("scan_in")
    master = layout.components[instance][0]
    return bool(REGISTER.match(master) or LATCH.match(master) or instance.startswith("scan_gate_"))


# Checks

class Report:
    def __init__(self):
        self.results = []
        self.lines = []

    def add(self, title, misses, figures, details=()):
        status = "FAIL MISS" if misses else "PASS"
        self.results.append(not misses)
        self.say(f"  {title:<15} {status:<9}  {figures}")
        for miss in misses[:EXAMPLES]:
            self.say(f"      {miss}")
        if len(misses) > EXAMPLES:
            self.say(f"      ... {len(misses) - EXAMPLES} more")
        for line in details:
            self.say(f"      {line}")

    def say(self, line):
        self.lines.append(line)
        print(line, flush=True)


def run(arguments, layout, macros, report):
    clocks = [clock for clock in arguments.clocks.split(",") if clock]
    connectivity = Connectivity(layout, macros)
    for name, (master, _) in layout.components.items():
        if master not in macros and not MACRO.match(master):
            raise ParseError(f"master {master} of {name} is in no LEF read")

    # Sort the placed cells
    functional = []
    registers = []
    for name, (master, _) in layout.components.items():
        if name.startswith("spare_") or PHYSICAL_ONLY.match(master) or MACRO.match(master):
            continue
        functional.append(name)
        if REGISTER.match(master):
            registers.append(name)
    spares, name_misses = parse_spares(layout, clocks)
    print(f"spare_check: {len(functional)} functional cells, {len(registers)} registers, "
          f"{len(spares)} spares", flush=True)

    # Names and masters
    report.add("names", name_misses, f"{len(spares)} spares named spare_<group>_<role> with their masters")

    # Tie nets of the groups
    groups = collections.defaultdict(list)
    for spare in spares:
        groups[spare.group].append(spare)
    tie_net = {}
    tie_nets = {}
    for group, members in groups.items():
        for spare in members:
            if spare.role == "tie":
                net = layout.net_of.get((spare.name, TIE_PIN))
                tie_net[group] = net
                if net is not None:
                    tie_nets[net] = group

    # Decide which spares are used
    # A spare counts as used once an input (D for a flop) is driven by logic other than a tie cell.
    # A spare with every input tied and its output connected stays free, so the open-output rule reports it.
    for spare in spares:
        tied = tie_net.get(spare.group)
        if spare.role == "tie":
            members = {member.name for member in groups[spare.group]}
            outside = [sink for sink in layout.nets.get(tied, ()) if sink[0] not in members]
            spare.used = bool(outside)
            continue
        pins = ["D"] if spare.role.startswith("flop_") else signal_pins(macros[spare.master], "INPUT")
        kinds = [classify_input(connectivity, layout.net_of.get((spare.name, pin)), tied, tie_nets) for pin in pins]
        spare.used = "functional" in kinds
    used = [spare for spare in spares if spare.used]
    free = [spare for spare in spares if not spare.used]

    # Count by kind and group
    role_order = ["tie"] + list(LOGIC_MASTERS) + [f"flop_{clock}" for clock in clocks]
    by_role = collections.defaultdict(lambda: [0, 0])
    for spare in spares:
        by_role[spare.role][1 if spare.used else 0] += 1
    count_misses = []
    group_rows = []
    for group in sorted(groups):
        roles = collections.Counter(spare.role for spare in groups[group])
        lacking = [role for role in ["tie"] + list(LOGIC_MASTERS) if roles[role] == 0]
        doubled = [role for role, count in roles.items() if count > 1]
        if lacking:
            count_misses.append(f"group {group} has no {', '.join(lacking)}")
        if doubled:
            count_misses.append(f"group {group} has more than one {', '.join(doubled)}")
        flops = [role[5:] for role in roles if role.startswith("flop_")]
        group_used = sum(1 for spare in groups[group] if spare.used)
        group_rows.append(f"{group:<10} {len(groups[group]):>5} {group_used:>5}  {' '.join(sorted(flops)) or '-'}")
    if not spares:
        count_misses.append("no spare cells in the layout")
    share = 100.0 * len(spares) / len(functional) if functional else 0.0
    low, high = arguments.share
    if not low <= share <= high:
        count_misses.append(f"spares are {share:.2f}% of the functional cells, outside {low}% to {high}%")
    details = [f"{'role':<10} {'free':>5} {'used':>5}"]
    details += [f"{role:<10} {by_role[role][0]:>5} {by_role[role][1]:>5}" for role in role_order]
    report.add("count by kind", count_misses,
               f"{len(functional)} functional cells, {len(spares)} spares apart ({len(free)} free, "
               f"{len(used)} used) in {len(groups)} groups, {share:.2f}% of the functional cells", details)

    # Reach of each logic role from every functional cell
    points = [centre(layout, macros, name) for name in functional]
    reach_misses = []
    beyond = []
    details = []
    worst_overall = 0.0
    for role in LOGIC_MASTERS:
        candidates = [spare for spare in free if spare.role == role]
        buckets = Buckets([centre(layout, macros, spare.name) for spare in candidates], arguments.reach_um)
        if not candidates:
            reach_misses.append(f"{role}: no free spare")
            continue
        worst, worst_cell, worst_spare = -1.0, None, None
        far = 0
        for cell, (x, y) in enumerate(points):
            distance, index = buckets.nearest(x, y)
            far += distance > arguments.reach_um
            if distance > worst:
                worst, worst_cell, worst_spare = distance, cell, index
        if worst_cell is None:
            continue
        worst_overall = max(worst_overall, worst)
        x, y = points[worst_cell]
        line = (f"{role:<6} {worst:6.2f} um from {functional[worst_cell]} ({x:.2f}, {y:.2f}) "
                f"to {candidates[worst_spare].name}, {far} cells beyond the limit")
        details.append(line)
        if worst > arguments.reach_um:
            beyond.append(role)
    if beyond:
        reach_misses.append(f"beyond {arguments.reach_um} um: {', '.join(beyond)}")
    if not functional:
        reach_misses.append("no functional cells")
    figures = f"farthest free logic spare {worst_overall:.2f} um from a functional cell" if details else "no figures"
    report.add("reach", reach_misses, f"{figures}, limit {arguments.reach_um} um", details)

    # Reach of each clock's spare flops from its registers
    register_clock = {}
    for name in registers:
        register_clock[name] = connectivity.trace(layout.net_of.get((name, "CLK")), REPEATER, clock_gates=True)
    traced = collections.Counter(register_clock.values())
    flop_misses = []
    details = ["registers by clock: " + ", ".join(f"{clock or 'untraced'} {count}"
                                                  for clock, count in sorted(traced.items(), key=str))]
    worst_overall = 0.0
    for clock in clocks:
        clocked = [name for name in registers if register_clock[name] == clock]
        candidates = [spare for spare in free if spare.role == f"flop_{clock}"]
        if not clocked:
            flop_misses.append(f"{clock}: no register traces back to port {clock}")
            continue
        if not candidates:
            flop_misses.append(f"{clock}: no free spare flop")
            continue
        buckets = Buckets([centre(layout, macros, spare.name) for spare in candidates], arguments.reach_um)
        worst, worst_cell, worst_spare = -1.0, None, None
        far = 0
        for name in clocked:
            distance, index = buckets.nearest(*centre(layout, macros, name))
            far += distance > arguments.reach_um
            if distance > worst:
                worst, worst_cell, worst_spare = distance, name, index
        worst_overall = max(worst_overall, worst)
        line = (f"{clock:<6} {worst:6.2f} um from {worst_cell} to {candidates[worst_spare].name}, "
                f"{far} of {len(clocked)} registers beyond the limit, {len(candidates)} free spare flops")
        details.append(line)
        if worst > arguments.reach_um:
            flop_misses.append(f"{clock} beyond {arguments.reach_um} um")
    figures = "no figures"
    if len(details) > 1:
        figures = f"farthest free spare flop {worst_overall:.2f} um from a register of its clock"
    report.add("flop reach", flop_misses, f"{figures}, limit {arguments.reach_um} um", details)

    # Tie-offs of the free spares and the tie nets' drivers
    tie_misses = []
    for group, net in sorted(tie_net.items()):
        if net is None:
            tie_misses.append(f"group {group}: tie output {TIE_PIN} is open")
            continue
        drivers = [(instance, pin) for instance, pin in layout.nets[net]
                   if connectivity.direction(instance, pin) in ("OUTPUT", "INOUT")
                   or (instance is None and connectivity.direction(None, pin) == "INPUT")]
        if drivers != [(f"spare_{group}_tie", TIE_PIN)]:
            names = ", ".join(f"{instance or 'PIN'}/{pin}" for instance, pin in drivers)
            tie_misses.append(f"group {group}: tie net {net} driven by {names}")
    scan_enable_ports = {port for port in layout.ports if port.startswith("scan_en")}
    checked = 0
    for spare in free:
        if spare.role == "tie":
            continue
        checked += 1
        tied = tie_net.get(spare.group)
        if spare.role.startswith("flop_"):
            clock = spare.role[5:]
            kind = classify_input(connectivity, layout.net_of.get((spare.name, "D")), tied, tie_nets)
            if kind != "tied":
                tie_misses.append(f"{spare.name} D is {kind}")
            enable, inverted = connectivity.source(layout.net_of.get((spare.name, "SE")), REPEATER)
            if enable is None or enable[0] is not None or enable[1] not in scan_enable_ports:
                tie_misses.append(f"{spare.name} SE does not trace back to the scan enable port")
            elif inverted:
                tie_misses.append(f"{spare.name} SE takes the scan enable port inverted")
            scan_net = layout.net_of.get((spare.name, "SI"))
            if scan_net is None or scan_net in tie_nets or \
                    not chain_source(layout, connectivity.source(scan_net, REPEATER)[0]):
                tie_misses.append(f"{spare.name} SI is not driven from a scan chain")
            root = connectivity.trace(layout.net_of.get((spare.name, "CLK")), REPEATER, clock_gates=True)
            if root != clock:
                tie_misses.append(f"{spare.name} CLK traces back to {root or 'no port'}, not {clock}")
            continue
        for pin in signal_pins(macros[spare.master], "INPUT"):
            kind = classify_input(connectivity, layout.net_of.get((spare.name, pin)), tied, tie_nets)
            if kind != "tied":
                tie_misses.append(f"{spare.name} {pin} is {kind}")
    report.add("tie-offs", tie_misses,
               f"{checked} free spares with their inputs, {len(tie_net)} tie nets")

    # Open outputs of the free spares
    output_misses = []
    checked = 0
    for spare in free:
        if spare.role == "tie":
            continue
        checked += 1
        if spare.role.startswith("flop_"):
            net = layout.net_of.get((spare.name, "QN"))
            sinks = connectivity.sinks(net, (spare.name, "QN")) if net else []
            if not sinks:
                output_misses.append(f"{spare.name} QN drives no scan chain element")
            for instance, pin in sinks:
                if not chain_sink(layout, instance, pin):
                    output_misses.append(f"{spare.name} QN drives {instance or 'PIN'}/{pin}, not a scan chain element")
            continue
        for pin in signal_pins(macros[spare.master], "OUTPUT"):
            net = layout.net_of.get((spare.name, pin))
            sinks = connectivity.sinks(net, (spare.name, pin)) if net else []
            if sinks:
                output_misses.append(f"{spare.name} {pin} drives {len(sinks)} pin(s) on net {net}")
    report.add("open outputs", output_misses, f"{checked} free spares with their outputs")

    # Used spares against the change
    if arguments.expect_used is not None:
        misses = []
        if len(used) != arguments.expect_used:
            misses.append(f"the change uses {len(used) - arguments.expect_used:+d} spares against the count given")
        details = [f"{spare.name} ({spare.role})" for spare in sorted(used, key=lambda spare: spare.name)]
        report.add("used", misses, f"{len(used)} spares used, {arguments.expect_used} expected", details)
    elif used:
        report.say("  used spares: " + ", ".join(f"{spare.name} ({spare.role})" for spare in used))

    return group_rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", action="append", help="cell LEF, repeatable (default: the kit's L and SL cells)")
    parser.add_argument("--share", nargs=2, type=float, default=[1.5, 3.0], metavar=("MIN", "MAX"),
                        help="spares as a percentage of functional cells")
    parser.add_argument("--reach-um", type=float, default=25.0)
    parser.add_argument("--clocks", default="clk,hclk")
    parser.add_argument("--expect-used", type=int)
    parser.add_argument("--report")
    arguments = parser.parse_args()

    report = Report()
    try:
        lefs = arguments.lef or [os.path.join(os.environ.get("PLATFORM_DIR", DEFAULT_PLATFORM), path)
                                 for path in DEFAULT_LEFS]
        macros = {}
        for path in lefs:
            print(f"spare_check: reading {path}", flush=True)
            read_lef(path, macros)
        print(f"spare_check: reading {arguments.def_file}", flush=True)
        layout = Layout(arguments.def_file)
        print(f"spare_check: {len(layout.components)} components, {len(layout.nets)} nets, "
              f"{len(layout.ports)} pins", flush=True)
        group_rows = run(arguments, layout, macros, report)
    except (ParseError, OSError, ValueError, IndexError) as error:
        print(f"spare_check: cannot check: {error}")
        print("spare_check: FAIL (could not check)")
        return 2
    except Exception as error:
        traceback.print_exc()
        print(f"spare_check: cannot check: stopped on {type(error).__name__}: {error}")
        print("spare_check: FAIL (could not check)")
        return 2

    failed = report.results.count(False)
    verdict = f"FAIL ({failed} of {len(report.results)} checks missed)" if failed else "PASS"
    report.say(f"spare_check: {verdict}")
    if arguments.report:
        try:
            with open(arguments.report, "w") as handle:
                handle.write(f"Spare cells of {arguments.def_file}\n\n")
                handle.write("\n".join(report.lines) + "\n\n")
                handle.write(f"{'group':<10} {'cells':>5} {'used':>5}  flops\n")
                handle.write("\n".join(group_rows) + "\n")
        except OSError as error:
            print(f"spare_check: cannot write the report: {error}")
            return 2
        print(f"spare_check: figures in {arguments.report}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
