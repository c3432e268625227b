#!/usr/bin/env python3
"""Power by group and by unit"""

import argparse
import collections
import fnmatch
import gzip
import json
import os
import re
import sys
import tomllib

HOLD_BUFFER = re.compile(r"hold[0-9]+")
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ENERGY_UNITS = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}
GROUPS = (
    "page buffers (stated)",
    "page buffer clock pins",
    "page buffers (other Liberty)",
    "page buffer clock gates",
    "clock tree buffers",
    "clock gates",
    "register clock pins",
    "registers (other)",
    "hold buffers",
    "spare flops",
    "spare logic",
    "other logic",
)
CROSS_CHECKS = (
    ("macro_power_mw", ("page buffer clock pins", "page buffers (other Liberty)")),
    ("clock_power_mw", ("page buffer clock gates", "clock tree buffers", "clock gates")),
    ("sequential_power_mw", ("register clock pins", "registers (other)", "spare flops")),
    ("combinational_power_mw", ("hold buffers", "spare logic", "other logic")),
)
TOP_CLOCK = "(top level) clock tree"
TOP_PORTS = "(top level) ports"
TOP_OTHER = "(top level) other"


class InputError(Exception):
    pass


def say(message):
    print(f"power_breakdown: {message}", flush=True)


def open_text(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    if path.endswith(".gz"):
        return gzip.open(path, "rt", encoding="utf-8", errors="replace")
    return open(path, encoding="utf-8", errors="replace")


# Liberty

LIBERTY_TOKEN = re.compile(
    r'\s*(?:(?P<group>[A-Za-z_][\w.]*)\s*\((?P<args>[^)]*)\)\s*(?P<end>[{;])?'
    r'|(?P<name>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"[^"]*"|[^;\n}]*?)[ \t]*(?:;|\n|(?=\}))'
    r'|(?P<close>\}))',
    re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_groups(text, where):
    root = Group("root", "")
    stack = [root]
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise InputError(f"{where}: unparsed Liberty text '{text[position:position + 60].strip()}'")
        position = match.end()
        if match.group("close"):
            if len(stack) == 1:
                raise InputError(f"{where}: unbalanced '}}' in Liberty")
            stack.pop()
        elif match.group("group"):
            kind, args = match.group("group"), match.group("args").strip()
            if match.group("end") == "{":
                group = Group(kind, args)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                stack[-1].attributes[kind] = args
        else:
            stack[-1].attributes[match.group("name")] = match.group("value").strip().strip('"')
    if len(stack) != 1:
        raise InputError(f"{where}: Liberty group left open")
    return root


def numbers(text):
    return [float(word) for word in re.split(r"[\s,\"\\]+", text) if word]


class Table:
    def __init__(self, group, scale, time_ps):
        self.time_ps = time_ps
        self.index = numbers(group.attributes.get("index_1", ""))
        self.values = [value * scale for value in numbers(group.attributes.get("values", ""))]
        if "index_2" in group.attributes:
            raise InputError("two-dimensional power table on a clock pin")
        if not self.values or (self.index and len(self.index) != len(self.values)):
            raise InputError("power table without values")

    def at(self, slew):
        slew /= self.time_ps
        if not self.index or len(self.values) == 1:
            return self.values[0]
        points = list(zip(self.index, self.values))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if slew <= x1 or (x1, y1) == points[-1]:
                return y0 + (y1 - y0) * (slew - x0) / (x1 - x0)
        return self.values[-1]


class Cell:
    def __init__(self, name, group, scale, time_ps):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clock_pins = set()
        self.clock_power = {}
        self.is_gate = "clock_gating_integrated_cell" in group.attributes
        self.is_register = bool(group.find("ff") or group.find("latch")) and not self.is_gate
        pins = []
        for bus in group.find("bus"):
            width = bus_width(bus)
            for bit in range(width):
                pins.append((f"{bus.args}[{bit}]", bus))
            pins.append((bus.args, bus))
        pins += [(pin.args, pin) for pin in group.find("pin")]
        for name_text, pin in pins:
            for pin_name in [word.strip().strip('"') for word in name_text.split(",")]:
                direction = pin.attributes.get("direction", "")
                self.pins[pin_name] = direction
                if "function" in pin.attributes:
                    self.functions[pin_name] = pin.attributes["function"]
                clock = pin.attributes.get("clock") == "true" or pin.attributes.get("clock_gate_clock_pin") == "true"
                if clock and direction == "input":
                    self.clock_pins.add(pin_name)
                    self.clock_power[pin_name] = [
                        (power.attributes.get("when"),
                         [Table(table, scale, time_ps) for table in power.groups
                          if table.kind in ("rise_power", "fall_power")])
                        for power in pin.find("internal_power") if "related_pin" not in power.attributes]
        if self.is_register and not self.clock_pins:
            for storage in group.find("ff") + group.find("latch"):
                expression = storage.attributes.get("clocked_on") or storage.attributes.get("enable") or ""
                self.clock_pins |= {word for word in re.findall(r"\w+", expression) if word in self.pins}

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def repeater(self):
        """True for a buffer or an inverter: one input, one output that is that input or its inverse."""
        inputs, outputs = self.inputs(), self.outputs()
        if len(inputs) != 1 or len(outputs) != 1 or self.is_register or self.is_gate:
            return False
        function = self.functions.get(outputs[0], "").replace(" ", "").strip("()")
        return function in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'", f"(!{inputs[0]})")


def bus_width(bus):
    match = re.search(r"bit_width\s*:\s*(\d+)", bus.attributes.get("bus_type", ""))
    if not match:
        raise InputError(f"bus {bus.args} has no bit_width")
    return int(match.group(1))


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
        unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        voltage = re.search(r'voltage_unit\s*:\s*"?([\d.]+)\s*(m?)V', text)
        if not unit or unit.group(2).lower() not in ENERGY_UNITS or not voltage:
            raise InputError(f"{path}: no capacitive_load_unit or voltage_unit")
        volts = float(voltage.group(1)) * (1e-3 if voltage.group(2) else 1.0)
        time = re.search(r'time_unit\s*:\s*"?([\d.]+)\s*(ps|ns)', text)
        if not time:
            raise InputError(f"{path}: no time_unit")
        time_ps = float(time.group(1)) * (1000.0 if time.group(2) == "ns" else 1.0)
        scale = float(unit.group(1)) * ENERGY_UNITS[unit.group(2).lower()] * volts * volts

        # Pull out the bus types so that each cell's buses get their widths
        bus_types = {match.group(1): match.group(0)
                     for match in re.finditer(r"type\s*\(\s*(\w+)\s*\)\s*\{[^}]*\}", text)}
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            depth, position = 1, match.end()
            while depth and position < len(text):
                brace = re.compile(r"[{}]").search(text, position)
                if not brace:
                    break
                depth += 1 if brace.group() == "{" else -1
                position = brace.end()
            if depth:
                raise InputError(f"{path}: cell {name} is not closed")
            root = parse_groups(text[match.end():position - 1], f"{path} cell {name}")
            for bus in root.groups:
                if bus.kind == "bus" and bus.attributes.get("bus_type") in bus_types:
                    bus.attributes["bus_type"] = bus_types[bus.attributes["bus_type"]]
            cells[name] = Cell(name, root, scale, time_ps)
    return cells


# Activity and the chance that a Liberty 'when' holds

def read_activity(path):
    activity = {}
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("set "):
                continue
            match = ACTIVITY.match(line.strip())
            if not match:
                raise InputError(f"{path}:{number}: unparsed activity line '{line.strip()[:80]}'")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise InputError(f"{path}: no activity lines")
    return activity


def duty_of(expression, duty):
    """Chance that a Liberty boolean expression holds, its pins taken as independent."""
    tokens = re.findall(r"\w+|[!()*&+|^']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = 1.0 - primary()
        elif token == "(":
            value = either()
            if take() != ")":
                raise InputError(f"unbalanced 'when' expression '{expression}'")
        elif token in ("0", "1"):
            value = float(token)
        else:
            value = duty(token)
        while peek() == "'":
            take()
            value = 1.0 - value
        return value

    def both():
        value = primary()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            value *= primary()
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            other = both()
            value = value * (1 - other) + (1 - value) * other
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            other = exclusive()
            value = value + other - value * other
        return value

    result = either()
    if position != len(tokens):
        raise InputError(f"unparsed 'when' expression '{expression}'")
    return result


def clock_terms(cell, instance, activity):
    """Weights (density times the chance of each 'when') of the clock pins' internal_power tables."""
    def duty(name):
        key = f"{instance}.{name}"
        if key not in activity:
            raise InputError(f"no activity for {key}")
        return activity[key][1]

    terms = []
    for pin in cell.clock_pins:
        if f"{instance}.{pin}" not in activity:
            raise InputError(f"no activity for {instance}.{pin}")
        density = activity[f"{instance}.{pin}"][0]
        for when, tables in cell.clock_power.get(pin, []):
            if tables and density:
                terms.append((density * (duty_of(when, duty) if when else 1.0), tables))
    return terms


def energy(terms, slew):
    return sum(weight * sum(table.at(slew) for table in tables) / len(tables) for weight, tables in terms)


# Run folder

def read_figures(run):
    path = os.path.join(run, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError:
        raise InputError(f"{path} is missing")
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}")
    figures = report.get("figures", {})
    if not isinstance(figures.get("power_mw"), (int, float)):
        raise InputError(f"{path} has no power_mw")
    return report.get("name", os.path.basename(os.path.normpath(run))), figures


def read_session(run):
    """Liberty files and the activity file that the power session read."""
    path = os.path.join(run, "power", "power.tcl")
    with open_text(path) as handle:
        text = handle.read()
    libraries = re.search(r"set ::so::libs \[list (.*?)\]\n", text)
    annotate = re.search(r'set ::so::annotate "([^"]+)"', text)
    if not libraries or not annotate:
        raise InputError(f"{path}: no Liberty list or activity file")
    paths = re.findall(r'"([^"]+)"', libraries.group(1))
    return paths, annotate.group(1)


def read_instances(path):
    instances = {}
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not line.endswith("\n"):
                    raise ValueError
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise InputError(f"{path}:{number}: parts do not add up to total_w")
            instances[fields[0]] = (fields[1], internal, switching, leakage)
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


def read_limits(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except OSError:
        raise InputError(f"{path} is missing")
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}")
    stated = limits.get("power", {}).get("macro_mw", {})
    return {cell: float(value) for cell, value in stated.items()}


# Flat Verilog netlist

VERILOG_NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({VERILOG_NAME})\s+({VERILOG_NAME})\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(rf"\.({VERILOG_NAME})\s*\(\s*(\{{[^}}]*\}}|[^()]*?)\s*\)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\s*(\[[^\]]*\])?\s*([^;]*);", text):
        bounds = [int(value) for value in re.findall(r"-?\d+", width)] if width else []
        for name in [word.strip() for word in names.split(",") if word.strip()]:
            if bounds:
                low, high = sorted(bounds)
                for bit in range(low, high + 1):
                    ports[f"{plain(name)}[{bit}]"] = direction
            else:
                ports[plain(name)] = direction
    body = text.split(");", 1)[1] if ");" in text else text
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in KEYWORDS:
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            raise InputError(f"{path}: unparsed statement '{statement[:80]}'")
        cell, name, connections = match.group(1), plain(match.group(2)), match.group(3)
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            if net.startswith("{"):
                bits = [plain(word.strip()) for word in net.strip("{}").split(",")]
                for bit, bit_net in enumerate(reversed(bits)):
                    pins[f"{pin}[{bit}]"] = bit_net
            elif net:
                pins[pin] = plain(net)
        instances[name] = (cell, pins)
    if not instances:
        raise InputError(f"{path}: no instances")
    return ports, instances


class Netlist:
    def __init__(self, ports, instances, cells):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.loads = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        for name, (cell_name, pins) in instances.items():
            cell = cells[cell_name]
            for pin, net in pins.items():
                direction = cell.pins.get(pin)
                if direction is None:
                    raise InputError(f"cell {cell_name} of {name} has no pin {pin}")
                if direction == "input":
                    self.loads[net].append((name, pin))
                elif direction == "output":
                    self.outputs[name].append(net)

    def cell(self, instance):
        return self.cells[self.instances[instance][0]]

    def trace_clocks(self, roots):
        """Repeaters and clock gates reached from the clock ports, and the clock pins at the leaves."""
        repeaters, gates, leaves, other = set(), set(), {}, collections.Counter()
        queue = [(root, None) for root in roots]
        seen = set()
        while queue:
            net, gate = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                cell = self.cell(instance)
                if cell.repeater():
                    repeaters.add(instance)
                    queue += [(output, gate) for output in self.outputs[instance]]
                elif cell.is_gate and pin in cell.clock_pins:
                    gates.add(instance)
                    queue += [(output, instance) for output in self.outputs[instance]]
                elif pin in cell.clock_pins:
                    leaves[instance] = gate
                else:
                    other[f"{cell.name}/{pin}"] += 1
        return repeaters, gates, leaves, other


# Units

def unit_of(instance, expand):
    parts = instance.split(".")
    if len(parts) == 1:
        return None
    if len(parts) >= 3 and any(fnmatch.fnmatchcase(parts[0], pattern) for pattern in expand):
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def attribute_top_level(netlist, names, fixed, expand):
    """Give each top-level instance the unit that most of its loads belong to, following top-level loads."""
    result = dict(fixed)
    for start in names:
        if start in result:
            continue
        stack = [(start, False)]
        on_path = set()
        while stack:
            instance, expanded = stack.pop()
            if instance in result:
                continue
            loads = [load for net in netlist.outputs[instance] for load, _ in netlist.loads.get(net, [])]
            if not expanded:
                on_path.add(instance)
                stack.append((instance, True))
                for load in loads:
                    if unit_of(load, expand) is None and load not in result and load not in on_path:
                        stack.append((load, False))
                continue
            on_path.discard(instance)
            votes = collections.Counter()
            for net in netlist.outputs[instance]:
                if net in netlist.ports and netlist.ports[net] == "output":
                    votes[TOP_PORTS] += 1
            for load in loads:
                unit = unit_of(load, expand) or result.get(load)
                if unit and unit != TOP_OTHER:
                    votes[unit] += 1
            result[instance] = min(votes, key=lambda unit: (-votes[unit], unit)) if votes else TOP_OTHER
    return result


# Breakdown of one run

def breakdown(run, limits_path, clock_ports, expand, slew_override):
    name, figures = read_figures(run)
    say(f"{name}: sign-off power_mw {figures['power_mw']:.3f}")
    libraries, annotate = read_session(run)
    limits_path = limits_path or os.path.join("signoff", f"{name}.limits.toml")
    stated = read_limits(limits_path)
    say(f"{name}: stated macro power from {limits_path}: "
        + (", ".join(f"{cell} {value} mW" for cell, value in stated.items()) or "none"))

    power_path = os.path.join(run, "power", "instances.tsv")
    say(f"{name}: reading {power_path}")
    power = read_instances(power_path)
    say(f"{name}: {len(power)} instances, {sum(sum(row[1:]) for row in power.values()) * 1e3:.3f} mW in the table")

    activity_path = annotate if os.path.isfile(annotate) else os.path.join(run, "activity", "activity.tcl")
    say(f"{name}: reading {activity_path}")
    activity = read_activity(activity_path)
    say(f"{name}: {len(activity)} pin activities")

    netlist_path = os.path.join(run, "layout", "final.v")
    say(f"{name}: reading {netlist_path}")
    ports, instances = read_netlist(netlist_path)
    used = {cell for cell, _ in instances.values()}
    cells = read_liberty(libraries, used)
    missing = sorted(used - set(cells))
    if missing:
        raise InputError(f"no Liberty for {', '.join(missing[:5])}")
    netlist = Netlist(ports, instances, cells)
    say(f"{name}: {len(instances)} netlist instances, {len(cells)} Liberty cells from {len(libraries)} files")

    # Match the power table with the netlist
    unpowered = [instance for instance in instances if instance not in power]
    if unpowered:
        raise InputError(f"{power_path}: {len(unpowered)} netlist instances have no row, such as {unpowered[0]}")
    physical = [instance for instance, row in power.items() if instance not in instances]
    if any(sum(power[instance][1:]) for instance in physical):
        raise InputError(f"{power_path}: rows with power for instances outside the netlist")

    # Trace the clock tree
    roots = [port for port in clock_ports if port in ports]
    if len(roots) != len(clock_ports):
        raise InputError(f"clock ports {sorted(set(clock_ports) - set(roots))} are not in the netlist")
    repeaters, gates, leaves, other = netlist.trace_clocks(roots)
    say(f"{name}: clock tree from {', '.join(roots)}: {len(repeaters)} buffers and inverters, "
        f"{len(gates)} clock gates, {len(leaves)} clock pins")
    for sink, count in other.most_common():
        say(f"{name}: note clock reaches {count} {sink} pins, not followed")
    page_buffers = {instance for instance, (cell, _) in instances.items() if cell in stated}
    unclocked = sorted(page_buffers - set(leaves))
    if unclocked:
        raise InputError(f"page buffer {unclocked[0]} has no traced clock")
    page_gates = {leaves[instance] for instance in page_buffers if leaves[instance]}
    untraced_gates = {instance for instance in instances if netlist.cell(instance).is_gate} - gates
    if untraced_gates:
        say(f"{name}: note {len(untraced_gates)} clock gates not on a traced clock net, counted as clock gates")
    gates |= untraced_gates
    registers = [instance for instance in instances if netlist.cell(instance).is_register]

    # Fit the clock pin slew on registers whose other pins never toggle
    terms = {instance: clock_terms(netlist.cell(instance), instance, activity)
             for instance in registers + sorted(page_buffers)}
    idle = []
    for instance in registers:
        cell = netlist.cell(instance)
        pins = [pin for pin in instances[instance][1] if pin not in cell.clock_pins]
        if all(activity.get(f"{instance}.{pin}", (1.0, 0.0))[0] == 0.0 for pin in pins):
            idle.append(instance)
    if slew_override is not None:
        slew = slew_override
        fit = f"{slew:.1f} ps as given"
    elif idle:
        pooled = {}
        for instance in idle:
            for weight, tables in terms[instance]:
                key = tuple(id(table) for table in tables)
                pooled[key] = (pooled.get(key, (0.0,))[0] + weight, tables)
        observed = sum(power[instance][1] for instance in idle)
        slew = min((step / 2 for step in range(10, 641)),
                   key=lambda value: abs(energy(pooled.values(), value) - observed))
        ratios = [energy(terms[instance], slew) / power[instance][1] for instance in idle if power[instance][1] > 0]
        fit = (f"{slew:.1f} ps (an effective value), fitted on {len(idle)} registers whose other pins never toggle "
               f"(their Liberty clock pin power is {min(ratios):.3f} to {max(ratios):.3f} of their internal power)")
    else:
        slew = 20.0
        fit = "20.0 ps, as no register was idle to fit it on"
    say(f"{name}: register clock pin slew {fit}")

    # Sort every instance into its group
    groups = {group: [0, 0.0, 0.0, 0.0] for group in GROUPS}
    per_instance = {}

    def add(group, instance, internal, switching, leakage):
        entry = groups[group]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        per_instance[instance] = per_instance.get(instance, 0.0) + internal + switching + leakage

    capped = []
    clock_share = {}
    for instance, (cell_name, internal, switching, leakage) in power.items():
        if instance not in instances:
            continue
        cell = netlist.cell(instance)
        if instance in page_buffers:
            clock = min(internal, energy(terms[instance], slew))
            clock_share[instance] = clock
            add("page buffer clock pins", instance, clock, 0.0, 0.0)
            add("page buffers (other Liberty)", instance, internal - clock, switching, leakage)
            groups["page buffers (stated)"][0] += 1
            groups["page buffers (stated)"][1] += stated[cell_name] * 1e-3
            per_instance[instance] += stated[cell_name] * 1e-3
        elif instance in page_gates:
            add("page buffer clock gates", instance, internal, switching, leakage)
        elif instance in gates:
            add("clock gates", instance, internal, switching, leakage)
        elif instance in repeaters:
            add("clock tree buffers", instance, internal, switching, leakage)
        elif instance.startswith("spare_"):
            add("spare flops" if cell.is_register else "spare logic", instance, internal, switching, leakage)
        elif cell.is_register:
            # Cap the clock pin share at the register's internal power, because the fitted slew leaves
            # registers whose data hardly toggles slightly above it.
            clock = energy(terms[instance], slew)
            if clock > internal:
                capped.append(clock / internal - 1 if internal else 0.0)
                clock = internal
            add("register clock pins", instance, clock, 0.0, 0.0)
            add("registers (other)", instance, internal - clock, switching, leakage)
        elif HOLD_BUFFER.fullmatch(instance.split(".")[-1]):
            add("hold buffers", instance, internal, switching, leakage)
        else:
            add("other logic", instance, internal, switching, leakage)
    if capped:
        say(f"{name}: note {len(capped)} registers with less internal power than the Liberty clock pin figure "
            f"(at most {100 * max(capped):.2f}% less), capped")

    # Sort every instance into its unit
    fixed = {instance: TOP_CLOCK for instance in repeaters | gates if unit_of(instance, expand) is None}
    top_level = [instance for instance in instances if unit_of(instance, expand) is None]
    attributed = attribute_top_level(netlist, top_level, fixed, expand)
    units = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for instance, total in per_instance.items():
        unit = unit_of(instance, expand)
        entry = units[unit or attributed[instance]]
        entry[0] += 1
        entry[1 if unit or instance in fixed else 2] += total

    return {
        "name": name,
        "run": run,
        "figures": figures,
        "groups": groups,
        "units": dict(units),
        "fit": fit,
        "page_buffers": len(page_buffers),
        "stated": sum(stated[instances[instance][0]] for instance in page_buffers),
        "page_liberty": sum(per_instance[instance] for instance in page_buffers) * 1e3
        - sum(stated[instances[instance][0]] for instance in page_buffers),
        "clock_edge_pj": {instance: clock_share[instance] / activity[f"{instance}.clk"][0] * 1e12
                          for instance in page_buffers if f"{instance}.clk" in activity},
        "physical": len(physical),
    }


# Report

def milliwatts(value):
    return f"{value * 1e3:9.3f}"


def total_of(result):
    return sum(sum(entry[1:]) for entry in result["groups"].values()) * 1e3


def report_one(result):
    total = total_of(result)
    figures = result["figures"]
    lines = [f"Power of {result['name']} by group and by unit",
             f"Run folder {result['run']}, typical corner, sustained workload activity, figures in mW",
             "",
             f"{'group':36s} {'count':>6s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} "
             f"{'total':>9s} {'share':>7s}"]
    for group in GROUPS:
        count, internal, switching, leakage = result["groups"][group]
        if not count and group == "page buffer clock gates":
            continue
        value = (internal + switching + leakage) * 1e3
        lines.append(f"{group:36s} {count:6d} {milliwatts(internal)} {milliwatts(switching)} {milliwatts(leakage)} "
                     f"{value:9.3f} {100 * value / total:6.2f}%")
    difference = total - figures["power_mw"]
    lines += [f"{'total':36s} {'':6s} {'':9s} {'':9s} {'':9s} {total:9.3f}",
              f"{'sign-off power_mw':36s} {'':6s} {'':9s} {'':9s} {'':9s} {figures['power_mw']:9.3f}",
              f"{'difference':36s} {'':6s} {'':9s} {'':9s} {'':9s} {difference:9.3f} "
              f"{100 * difference / figures['power_mw']:6.2f}%",
              ""]
    edges = sorted({round(value, 4) for value in result["clock_edge_pj"].values()})
    charge = f"{edges[0]:.3f}" if len(edges) == 1 else f"{edges[0]:.3f} to {edges[-1]:.3f}"
    macro = result["stated"] + result["page_liberty"]
    lines += [f"The {result['page_buffers']} page buffers take {macro:.3f} mW: {result['stated']:.3f} mW stated in the "
              f"limits and {result['page_liberty']:.3f} mW from their Liberty model "
              f"(sign-off macro_power_mw {figures.get('macro_power_mw', float('nan')):.3f}).",
              f"Their clock pin is charged {charge} pJ on each clock edge."
              if edges else "No page buffer clock pin has activity.",
              f"Register clock pins come from the Liberty internal_power tables of the clock pin at the pin's own "
              f"activity and state, with a clock slew of {result['fit']}.",
              f"{result['physical']} physical cells without power (fill and tap cells) are left out of the counts.",
              ""]
    lines += [f"{'sign-off figure':24s} {'sign-off':>9s} {'groups':>9s} {'difference':>10s}  groups"]
    for figure, members in CROSS_CHECKS:
        value = sum(sum(result["groups"][group][1:]) for group in members) * 1e3
        if figure == "macro_power_mw":
            value += result["stated"]
        if figure in figures:
            lines.append(f"{figure:24s} {figures[figure]:9.3f} {value:9.3f} {value - figures[figure]:+10.3f}  "
                         + " + ".join(members))
    lines.append("")
    lines.append(f"{'unit':36s} {'count':>6s} {'by name':>9s} {'by loads':>9s} {'total':>9s} {'share':>7s}")
    for unit, (count, named, loaded) in sorted(result["units"].items(), key=unit_order):
        lines.append(f"{unit:36s} {count:6d} {milliwatts(named)} {milliwatts(loaded)} "
                     f"{(named + loaded) * 1e3:9.3f} {100 * (named + loaded) * 1e3 / total:6.2f}%")
    lines += [f"{'total':36s} {'':6s} {'':9s} {'':9s} {total:9.3f}",
              "Top-level instances without a hierarchy name are given to the unit that most of their loads "
              "belong to (column 'by loads')."]
    return lines


def unit_order(item):
    return (item[0].startswith("("), item[0])


def report_compare(before, after):
    lines = [f"Power of {after['name']} against {before['name']}, figures in mW",
             f"Before {before['run']}",
             f"After  {after['run']}",
             "",
             f"{'group':36s} {'before':>9s} {'after':>9s} {'change':>9s}"]
    for group in GROUPS:
        old = sum(before["groups"][group][1:]) * 1e3
        new = sum(after["groups"][group][1:]) * 1e3
        lines.append(f"{group:36s} {old:9.3f} {new:9.3f} {new - old:+9.3f}")
    old, new = total_of(before), total_of(after)
    lines += [f"{'total':36s} {old:9.3f} {new:9.3f} {new - old:+9.3f}",
              f"{'sign-off power_mw':36s} {before['figures']['power_mw']:9.3f} {after['figures']['power_mw']:9.3f} "
              f"{after['figures']['power_mw'] - before['figures']['power_mw']:+9.3f}",
              "",
              f"{'unit':36s} {'before':>9s} {'after':>9s} {'change':>9s}"]
    for unit in sorted(set(before["units"]) | set(after["units"]), key=lambda unit: unit_order((unit, None))):
        old = sum(before["units"].get(unit, [0, 0.0, 0.0])[1:]) * 1e3
        new = sum(after["units"].get(unit, [0, 0.0, 0.0])[1:]) * 1e3
        lines.append(f"{unit:36s} {old:9.3f} {new:9.3f} {new - old:+9.3f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--before", help="run folder of an earlier design to compare with")
    parser.add_argument("--limits", help="limits file of the run (default: signoff/NAME.limits.toml)")
    parser.add_argument("--before-limits", help="limits file of the earlier run")
    parser.add_argument("--report", help="file for the tables")
    parser.add_argument("--clock", action="append", help="clock port to trace from (default: clk and hclk)")
    parser.add_argument("--expand", action="append", help="top-level module split into its own units "
                        "(default: u_lane*)")
    parser.add_argument("--clock-slew-ps", type=float, help="clock slew for the register clock pin tables "
                        "(default: fitted on idle registers)")
    parser.add_argument("--tolerance", type=float, default=0.01, help="allowed share between total and power_mw")
    args = parser.parse_args()
    clocks = args.clock or ["clk", "hclk"]
    expand = args.expand or ["u_lane*"]

    try:
        results = [breakdown(args.run, args.limits, clocks, expand, args.clock_slew_ps)]
        if args.before:
            results.insert(0, breakdown(args.before, args.before_limits, clocks, expand, args.clock_slew_ps))
    except (InputError, OSError, KeyError, ValueError, IndexError, ZeroDivisionError) as error:
        print(f"power_breakdown: cannot check: {error}")
        print(f"power_breakdown: FAIL (could not read the run: {error})")
        return 1

    lines = []
    for result in results:
        lines += report_one(result) + [""]
    if args.before:
        lines += report_compare(*results) + [""]
    print("\n".join(lines), flush=True)
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines))
        say(f"tables written to {args.report}")

    # Hold every run to its sign-off figure
    failed = []
    for result in results:
        total, signed = total_of(result), result["figures"]["power_mw"]
        say(f"{result['name']}: total {total:.3f} mW, sign-off {signed:.3f} mW, difference {total - signed:+.3f} mW")
        if abs(total - signed) > args.tolerance * signed:
            failed.append(f"{result['name']} total {total:.3f} mW against sign-off's {signed:.3f} mW")
        macro = result["figures"].get("macro_power_mw")
        page_total = result["stated"] + result["page_liberty"]
        if macro is not None and abs(page_total - macro) > args.tolerance * macro:
            failed.append(f"{result['name']} page buffers {page_total:.3f} mW against sign-off's macro {macro:.3f} mW")
    if failed:
        print(f"power_breakdown: FAIL {'; '.join(failed)}")
        return 1
    result = results[-1]
    print(f"power_breakdown: PASS total {total_of(result):.3f} mW against sign-off's "
          f"{result['figures']['power_mw']:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
