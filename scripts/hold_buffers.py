#!/usr/bin/env python3
"""Hold buffers by path class"""

import argparse
import collections
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from rule_check import ParseError, default_lefs, read_lefs  # noqa: E402

HOLD_BUFFER = r"hold[0-9]+"
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|HB|INV)")
SCAN_OUT = re.compile(r"^scan_out")
CROSSING_GROUPS = (
    ("u_ctrl_cdc", re.compile(r"^u_ctrl_cdc\.")),
    ("u_stat_cdc", re.compile(r"^u_stat_cdc\.")),
    ("u_core_reset", re.compile(r"^u_core_reset\.")),
    ("*sync*", re.compile(r"sync")),
)
CLASSES = ("scan", "page buffer outputs", "page buffer inputs", "crossings", "ports", "other")
DISTANCE_BINS_UM = (2, 5, 10, 20, 50, 100)
MAX_DEPTH = 40
PORT = "PIN"


def plain(name):
    return name.replace("\\", "")


class Design:
    """Components, ports and net connections of a DEF, routing left out."""

    def __init__(self, path, lef, components_only=False):
        self.path = path
        self.lef = lef
        self.units = None
        self.row_ys = set()
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.read(components_only)

    def read(self, components_only):
        declared = {}
        section = None
        statement = []
        in_routing = False
        try:
            handle = open(self.path, encoding="utf-8", errors="replace")
        except OSError as error:
            raise ParseError(f"cannot read {self.path}: {error}")
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) >= 2:
                        section = words[0]
                        declared[section] = int(words[1])
                        statement = []
                        in_routing = False
                    elif words[0] == "UNITS" and len(words) >= 4:
                        self.units = int(words[3])
                    elif words[0] == "ROW" and len(words) >= 6:
                        self.row_ys.add(int(words[4]))
                    elif words[0] == "END" and words[1:2] == ["DESIGN"]:
                        break
                    continue
                if words[0] == "END" and words[1:2] == [section]:
                    if statement:
                        raise ParseError(f"{self.path}:{number}: statement left open in {section}")
                    section = None
                    if components_only and "COMPONENTS" in declared:
                        break
                    continue
                if section == "NETS":
                    # Keep only the connections, which come before the first '+'
                    if words[0] == "-":
                        if statement:
                            raise ParseError(f"{self.path}:{number}: net {statement[1]} has no ';'")
                        statement = words
                        in_routing = False
                    elif statement:
                        if not in_routing:
                            statement = statement + words
                    else:
                        raise ParseError(f"{self.path}:{number}: text outside a net: {line.strip()[:60]}")
                    if "+" in words:
                        in_routing = True
                    if words[-1] == ";" or words[-1].endswith(";"):
                        self.add_net(statement, number)
                        statement = []
                    continue
                statement.extend(words)
                if statement[-1] == ";" or statement[-1].endswith(";"):
                    if section == "COMPONENTS":
                        self.add_component(statement, number)
                    elif section == "PINS":
                        self.add_port(statement, number)
                    statement = []
        if section is not None:
            raise ParseError(f"{self.path}: ends inside {section}")
        for section, count in declared.items():
            found = {"COMPONENTS": self.components, "PINS": self.ports, "NETS": self.nets}[section]
            if len(found) != count:
                raise ParseError(f"{self.path}: {len(found)} {section.lower()} read against {count} declared")
        wanted = ("COMPONENTS",) if components_only else ("COMPONENTS", "PINS", "NETS")
        missing = [section for section in wanted if section not in declared]
        if missing:
            raise ParseError(f"{self.path}: no {', '.join(missing)} section")
        if self.units is None:
            raise ParseError(f"{self.path}: no UNITS DISTANCE MICRONS statement")

    def add_component(self, words, number):
        if len(words) < 3 or words[0] != "-":
            raise ParseError(f"{self.path}:{number}: unparsed component '{' '.join(words)[:80]}'")
        name, master = words[1], words[2]
        location = None
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in words:
                index = words.index(keyword)
                location = (int(float(words[index + 2])), int(float(words[index + 3])), words[index + 5])
        self.components[name] = (master, location)

    def add_port(self, words, number):
        if len(words) < 2 or words[0] != "-":
            raise ParseError(f"{self.path}:{number}: unparsed pin '{' '.join(words)[:80]}'")
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INOUT"
        self.ports[words[1]] = direction.rstrip(";")

    def add_net(self, words, number):
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            end = words.index(")", index)
            if end != index + 3:
                raise ParseError(f"{self.path}:{number}: unparsed connection in net {name}")
            connections.append((words[index + 1], words[index + 2]))
            index = end + 1
        self.nets[name] = connections


class Netlist:
    """Pin directions and the walks through the netlist."""

    def __init__(self, design):
        self.design = design
        self.lef = design.lef
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.pins = collections.defaultdict(dict)
        self.multiple_drivers = 0
        for net, connections in design.nets.items():
            drivers = []
            for instance, pin in connections:
                direction = self.direction(instance, pin)
                if instance != PORT:
                    self.pins[instance][pin] = net
                if direction == "OUTPUT":
                    drivers.append((instance, pin))
                elif direction == "INPUT":
                    self.loads[net].append((instance, pin))
            if drivers:
                self.driver[net] = drivers[0]
            self.multiple_drivers += len(drivers) > 1
        self.clock_cache = {}

    def master(self, instance):
        return self.design.components[instance][0]

    def lef_pin(self, instance, pin):
        if instance not in self.design.components:
            raise ParseError(f"net connects {plain(instance)}, which is not a component")
        master = self.master(instance)
        macro = self.lef.macros.get(master)
        if macro is None:
            raise ParseError(f"master {master} of {plain(instance)} is in none of the LEF files")
        if pin not in macro["pins"]:
            raise ParseError(f"master {master} has no pin {pin}")
        return macro["pins"][pin]

    def direction(self, instance, pin):
        """Signal direction as seen from the net: a port that is an input drives it."""
        if instance == PORT:
            port = self.design.ports.get(pin)
            if port is None:
                raise ParseError(f"net connects port {pin}, which is not in PINS")
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port, "INOUT")
        return self.lef_pin(instance, pin)["direction"]

    def is_macro(self, instance):
        return instance != PORT and (self.lef.macros[self.master(instance)]["class"] or "").startswith("BLOCK")

    def is_sequential(self, instance):
        return instance != PORT and bool(SEQUENTIAL.match(self.master(instance)))

    def is_clock_pin(self, instance, pin):
        if instance == PORT:
            return False
        return self.lef_pin(instance, pin)["use"] == "CLOCK" or pin.lower() == "clk"

    def inputs(self, instance):
        return [pin for pin in self.pins[instance]
                if self.lef_pin(instance, pin)["direction"] == "INPUT" and not self.is_clock_pin(instance, pin)]

    def outputs(self, instance):
        return [pin for pin in self.pins[instance] if self.lef_pin(instance, pin)["direction"] == "OUTPUT"]

    def is_boundary(self, point):
        instance, _ = point
        return instance == PORT or self.is_sequential(instance) or self.is_macro(instance)

    def nearest_boundaries(self, points, neighbours):
        """Registers, macros or ports nearest to some pins, one cell level at a time."""
        frontier = list(points)
        seen = set(frontier)
        for _ in range(MAX_DEPTH):
            found = [each for each in frontier if self.is_boundary(each)]
            if found:
                return found
            following = []
            for instance, _ in frontier:
                for point in neighbours(instance):
                    if point is not None and point not in seen:
                        seen.add(point)
                        following.append(point)
            if not following:
                break
            frontier = following
        return []

    def startpoints(self, point):
        """Startpoints behind a driving pin, through the fewest logic cells."""
        return self.nearest_boundaries([point], lambda instance: [
            self.driver.get(self.pins[instance][pin]) for pin in self.inputs(instance)])

    def endpoints(self, points):
        """Endpoints after a set of load pins, through the fewest logic cells."""
        return self.nearest_boundaries(points, lambda instance: [
            load for pin in self.outputs(instance) for load in self.loads[self.pins[instance][pin]]])

    def clock(self, instance):
        """Clock port and the nets from it to the clock pin of a register or macro."""
        pins = [pin for pin in self.pins[instance] if self.is_clock_pin(instance, pin)]
        if not pins:
            return None, ()
        return self.clock_path(self.pins[instance][pins[0]])

    def clock_path(self, net):
        # Climb to a cached net or a port first, then fill the cache on the way down
        climbed = []
        root, path = None, ()
        while net is not None and len(climbed) < 64:
            if net in self.clock_cache:
                root, path = self.clock_cache[net]
                break
            climbed.append(net)
            driver = self.driver.get(net)
            net = None
            if driver is None:
                break
            instance, pin = driver
            if instance == PORT:
                root = pin
                break
            if self.is_sequential(instance) and not CLOCK_GATE.match(self.master(instance)):
                break
            if self.is_macro(instance):
                break
            if CLOCK_GATE.match(self.master(instance)):
                inputs = [pin for pin in self.pins[instance] if self.is_clock_pin(instance, pin)]
            else:
                inputs = self.inputs(instance)
            if inputs:
                net = self.pins[instance][inputs[0]]
        for net in reversed(climbed):
            path = path + (net,)
            self.clock_cache[net] = (root, path)
        return root, path

    def center(self, instance):
        master, location = self.design.components[instance]
        if location is None:
            return None
        x, y, orient = location
        width, height = self.lef.macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        units = self.design.units
        return (x / units + width / 2, y / units + height / 2)


def crossing_group(instance):
    for group, pattern in CROSSING_GROUPS:
        if pattern.search(plain(instance)):
            return group
    return None


def distance_bin(distance):
    low = 0
    for high in DISTANCE_BINS_UM:
        if distance < high:
            return f"{low} to {high}"
        low = high
    return f"{low} and over"


def distance_labels():
    labels = []
    low = 0
    for high in DISTANCE_BINS_UM:
        labels.append(f"{low} to {high}")
        low = high
    labels.append(f"{low} and over")
    return labels


def rows_label(rows):
    return {0: "same row", 1: "one row apart", 2: "two rows apart"}.get(rows, "three rows or more")


class Classifier:
    def __init__(self, netlist, hold_pattern):
        self.netlist = netlist
        self.hold = re.compile(f"^{hold_pattern}$")
        self.buffers = sorted(name for name in netlist.design.components if self.hold.match(plain(name)))
        self.buffer_set = set(self.buffers)
        ys = sorted(netlist.design.row_ys)
        steps = [high - low for low, high in zip(ys, ys[1:]) if high > low]
        if not steps:
            raise ParseError(f"{netlist.design.path}: no ROW statements to take the row height from")
        self.row_height = min(steps) / netlist.design.units

    def buffer_pins(self, buffer):
        netlist = self.netlist
        inputs = netlist.inputs(buffer)
        outputs = netlist.outputs(buffer)
        if len(inputs) != 1 or len(outputs) != 1:
            raise ParseError(f"hold buffer {plain(buffer)} ({netlist.master(buffer)}) is not connected as a buffer")
        return netlist.pins[buffer][inputs[0]], netlist.pins[buffer][outputs[0]]

    def chain_driver(self, buffer):
        """First driver behind a hold buffer that is not a hold buffer itself."""
        current = buffer
        for _ in range(len(self.buffers) + 1):
            net, _ = self.buffer_pins(current)
            driver = self.netlist.driver.get(net)
            if driver is None or driver[0] not in self.buffer_set:
                return driver
            current = driver[0]
        raise ParseError(f"hold buffers loop through {plain(buffer)}")

    def chain_sinks(self, buffer):
        """Loads after a hold buffer, through further hold buffers."""
        netlist = self.netlist
        sinks = []
        pending = [buffer]
        while pending:
            current = pending.pop()
            _, net = self.buffer_pins(current)
            for load in netlist.loads[net]:
                if load[0] in self.buffer_set:
                    pending.append(load[0])
                else:
                    sinks.append(load)
        return sinks

    def classify(self, buffer):
        netlist = self.netlist
        driver = self.chain_driver(buffer)
        starts = netlist.startpoints(driver) if driver is not None else []
        ends = netlist.endpoints(self.chain_sinks(buffer))
        start_instances = [instance for instance, _ in starts if instance != PORT]
        end_instances = [instance for instance, _ in ends if instance != PORT]
        start_roots = {netlist.clock(instance)[0] for instance in start_instances if netlist.is_sequential(instance)}
        end_roots = {netlist.clock(instance)[0] for instance in end_instances if netlist.is_sequential(instance)}
        scan_out = any(instance == PORT and SCAN_OUT.match(pin) for instance, pin in ends)

        matched = []
        if scan_out or any(pin == "SI" and netlist.is_sequential(instance) for instance, pin in ends):
            matched.append("scan")
        if any(netlist.is_macro(instance) for instance in start_instances):
            matched.append("page buffer outputs")
        if any(netlist.is_macro(instance) for instance in end_instances):
            matched.append("page buffer inputs")
        named = any(crossing_group(instance) for instance in start_instances + end_instances)
        if named or ("hclk" in start_roots and "clk" in end_roots):
            matched.append("crossings")
        if any(instance == PORT for instance, _ in starts):
            matched.append("ports")
        matched.append("other")
        return {
            "class": matched[0], "matched": matched, "starts": starts, "ends": ends,
            "start_roots": start_roots, "end_roots": end_roots,
        }

    def scan_links(self):
        """Register-to-register chain links with their hold buffers, and the buffers on other SI inputs."""
        netlist = self.netlist
        links = []
        others = collections.Counter()
        for instance in netlist.pins:
            if not netlist.is_sequential(instance) or "SI" not in netlist.pins[instance]:
                continue
            buffers = 0
            repeaters = 0
            driver = netlist.driver.get(netlist.pins[instance]["SI"])
            while driver is not None and driver[0] != PORT and REPEATER.match(netlist.master(driver[0])):
                if driver[0] in self.buffer_set:
                    buffers += 1
                else:
                    repeaters += 1
                inputs = netlist.inputs(driver[0])
                driver = netlist.driver.get(netlist.pins[driver[0]][inputs[0]]) if len(inputs) == 1 else None
            if driver is None:
                others["an undriven net"] += buffers
                continue
            if driver[0] == PORT:
                others[f"port {driver[1]}"] += buffers
                continue
            if not netlist.is_sequential(driver[0]):
                others[f"{plain(driver[0])} ({netlist.master(driver[0])})"] += buffers
                continue
            links.append(self.link(driver[0], instance, buffers, repeaters))
        return links, others

    def link(self, launch, capture, buffers, repeaters):
        netlist = self.netlist
        launch_center = netlist.center(launch)
        capture_center = netlist.center(capture)
        distance = None
        rows = None
        if launch_center and capture_center:
            distance = abs(launch_center[0] - capture_center[0]) + abs(launch_center[1] - capture_center[1])
            rows = round(abs(launch_center[1] - capture_center[1]) / self.row_height)
        launch_root, launch_path = netlist.clock(launch)
        capture_root, capture_path = netlist.clock(capture)
        shared = 0
        while shared < min(len(launch_path), len(capture_path)) and launch_path[shared] == capture_path[shared]:
            shared += 1
        apart = max(len(launch_path), len(capture_path)) - shared
        if launch_root != capture_root:
            apart = None
        return {
            "launch": launch, "capture": capture, "buffers": buffers, "repeaters": repeaters, "distance": distance,
            "rows": rows, "apart": apart, "leaf": capture_path[-1] if capture_path else None,
        }


def table(lines, header, rows, widths):
    lines.append("  ".join(f"{text:<{width}}" if index == 0 else f"{text:>{width}}"
                           for index, (text, width) in enumerate(zip(header, widths))))
    for row in rows:
        lines.append("  ".join(f"{str(text):<{width}}" if index == 0 else f"{str(text):>{width}}"
                               for index, (text, width) in enumerate(zip(row, widths))))


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def report(classifier, results, earlier, layout, before):
    netlist = classifier.netlist
    lines = ["Hold buffers by path class", ""]
    lines.append(f"Layout {layout}: {len(classifier.buffers)} hold buffers")
    if earlier is not None:
        kept = sum(1 for buffer in classifier.buffers if buffer in earlier)
        lines.append(f"Earlier layout {before}: {len(earlier)} hold buffers, {kept} of them kept, "
                     f"{len(classifier.buffers) - kept} added since")
    lines.append("")

    # Total each class
    header = ["class", "buffers", "share", "endpoints"]
    if earlier is not None:
        header[2:2] = ["earlier", "added"]
    rows = []
    for name in CLASSES + ("total",):
        members = [buffer for buffer in classifier.buffers if name == "total" or results[buffer]["class"] == name]
        ends = {end for buffer in members for end in results[buffer]["ends"]}
        row = [name, len(members), share(len(members), len(classifier.buffers)), len(ends)]
        if earlier is not None:
            before_count = sum(1 for buffer in members if buffer in earlier)
            row[2:2] = [before_count, len(members) - before_count]
        rows.append(row)
    table(lines, header, rows, [20] + [9] * (len(header) - 1))
    lines.append("")
    lines.append("A buffer takes the first class that its path matches, in the order of the table. Paths are "
                 "traced through the hold buffers, then through the fewest logic cells to registers, page "
                 "buffers and ports. A path is")
    lines.append("  scan                 when it ends at a register's SI pin or a scan_out port,")
    lines.append("  page buffer outputs  when it starts at a page buffer output,")
    lines.append("  page buffer inputs   when it ends at a page buffer input,")
    lines.append("  crossings            when it starts or ends at a register of " +
                 ", ".join(group for group, _ in CROSSING_GROUPS) + ", or runs from hclk to clk,")
    lines.append("  ports                when it starts at an input port.")
    overlaps = collections.Counter(tuple(results[buffer]["matched"][:-1]) for buffer in classifier.buffers
                                   if len(results[buffer]["matched"]) > 2)
    for matched, count in overlaps.most_common():
        noun = "buffers match" if count > 1 else "buffer matches"
        lines.append(f"  {count} {noun} {' and '.join(matched)}, counted as {matched[0]}")
    lines.append("")

    # Sort the chain links by distance, rows and clock paths
    links, others = classifier.scan_links()
    scan = [buffer for buffer in classifier.buffers if results[buffer]["class"] == "scan"]
    buffered = [link for link in links if link["buffers"]]
    on_links = sum(link["buffers"] for link in buffered)
    lines.append("Scan")
    lines.append(f"  {len(links)} register-to-register chain links, {len(buffered)} with hold buffers "
                 f"({share(len(buffered), len(links))}), {on_links} buffers on them")
    starts = ", ".join(f"{count} after {source}" for source, count in sorted(others.items()) if count)
    lines.append(f"  {len(scan) - on_links} scan buffers elsewhere in the chains" + (f" ({starts})" if starts else ""))
    through = sum(1 for link in links if link["repeaters"])
    lines.append(f"  {through} links pass other buffers or inverters on the way")
    depths = collections.Counter(link["buffers"] for link in buffered)
    lines.append("  buffers per buffered link: " + ", ".join(f"{count} links with {depth}"
                                                           for depth, count in sorted(depths.items())))
    lines.append("")
    rows = []
    for label in distance_labels():
        every = [link for link in links if link["distance"] is not None and distance_bin(link["distance"]) == label]
        fixed = [link for link in every if link["buffers"]]
        rows.append([label, len(every), len(fixed), share(len(fixed), len(every)),
                     sum(link["buffers"] for link in fixed)])
    table(lines, ["distance, um", "links", "buffered", "of links", "buffers"], rows, [20, 9, 9, 9, 9])
    lines.append("")
    rows = []
    for label in ("same row", "one row apart", "two rows apart", "three rows or more"):
        every = [link for link in links if link["rows"] is not None and rows_label(link["rows"]) == label]
        fixed = [link for link in every if link["buffers"]]
        rows.append([label, len(every), len(fixed), share(len(fixed), len(every)),
                     sum(link["buffers"] for link in fixed)])
    table(lines, ["rows apart", "links", "buffered", "of links", "buffers"], rows, [20, 9, 9, 9, 9])
    near = [link for link in buffered if link["rows"] is not None and link["rows"] <= 2]
    lines.append(f"  {len(near)} of {len(buffered)} buffered links join registers within two rows "
                 f"({sum(link['buffers'] for link in near)} buffers)")
    lines.append("")
    rows = []
    for apart in sorted({link["apart"] for link in links if link["apart"] is not None}):
        every = [link for link in links if link["apart"] == apart]
        fixed = [link for link in every if link["buffers"]]
        label = "same leaf net" if apart == 0 else f"{apart} stage{'s' if apart > 1 else ''} apart"
        rows.append([label, len(every), len(fixed), share(len(fixed), len(every)),
                     sum(link["buffers"] for link in fixed)])
    crossing = [link for link in links if link["apart"] is None]
    if crossing:
        rows.append(["between clocks", len(crossing), sum(1 for link in crossing if link["buffers"]),
                     share(sum(1 for link in crossing if link["buffers"]), len(crossing)),
                     sum(link["buffers"] for link in crossing)])
    table(lines, ["clock paths unshared", "links", "buffered", "of links", "buffers"], rows, [20, 9, 9, 9, 9])
    leaves = {link["leaf"] for link in links}
    lines.append(f"  {len(leaves)} clock leaf nets feed the chain registers; "
                 f"{sum(1 for link in links if link['apart'] != 0)} links join registers on different leaf nets")
    lines.append("")

    # Count at each page buffer
    macros = sorted(name for name in netlist.design.components if netlist.is_macro(name))
    lines.append("Page buffers" if macros else "Page buffers: none in the layout")
    rows = []
    for macro in macros:
        row = [plain(macro)]
        for name, side in (("page buffer outputs", "starts"), ("page buffer inputs", "ends")):
            members = [buffer for buffer in classifier.buffers if results[buffer]["class"] == name
                       and any(instance == macro for instance, _ in results[buffer][side])]
            pins = {point for buffer in members for point in results[buffer][side] if point[0] == macro}
            ends = {end for buffer in members for end in results[buffer]["ends"]}
            row += [len(members), len(pins) if side == "ends" else len(ends)]
        rows.append(row)
    if macros:
        table(lines, ["macro", "out bufs", "out ends", "in bufs", "in pins"], rows, [28, 9, 9, 9, 9])
    lines.append("")

    # Group the rest by launch and capture
    for name, key in (("crossings", "crossing"), ("ports", "port"), ("other", "group")):
        members = [buffer for buffer in classifier.buffers if results[buffer]["class"] == name]
        if not members:
            continue
        groups = collections.Counter(describe(results[buffer], key) for buffer in members)
        lines.append(f"{name.capitalize()} by {'launch and capture' if key != 'port' else 'port'}")
        rows = [[group, count] for group, count in groups.most_common(12)]
        if len(groups) > 12:
            rows.append([f"{len(groups) - 12} more", sum(count for _, count in groups.most_common()[12:])])
        table(lines, ["path", "buffers"], rows, [60, 9])
        lines.append("")
    return lines


def module(instance):
    name = plain(instance)
    parts = name.split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0] if len(parts) > 1 else "top"


def describe(result, key):
    starts = result["starts"]
    ends = result["ends"]
    if key == "port":
        ports = sorted({re.sub(r"\[\d+\]$", "", pin) for instance, pin in starts if instance == PORT})
        return ", ".join(ports)
    start_groups = sorted({crossing_group(instance) or module(instance) if instance != PORT else "port"
                           for instance, _ in starts}) or ["undriven"]
    end_groups = sorted({crossing_group(instance) or module(instance) if instance != PORT else "port"
                         for instance, _ in ends}) or ["no endpoint"]
    text = f"{'+'.join(start_groups)} to {'+'.join(end_groups)}"
    launch = "/".join(sorted(root or "unclocked" for root in result["start_roots"])) or "port"
    capture = "/".join(sorted(root or "unclocked" for root in result["end_roots"])) or "port"
    return f"{text} ({launch} to {capture})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="routed DEF")
    parser.add_argument("--before", help="DEF of an earlier stage, to split the buffers by the stage that added them")
    parser.add_argument("--report", help="file for the tables")
    parser.add_argument("--expect-min", type=int, default=0, help="fewest hold buffers that the layout must hold")
    parser.add_argument("--expect-max", type=int, help="most hold buffers that the layout may hold")
    parser.add_argument("--name", default=HOLD_BUFFER, help="regular expression of the hold buffer names")
    parser.add_argument("--lef", action="append", help="technology LEF first, then cell and macro LEFs "
                        "(default: the kit's under $PLATFORM_DIR)")
    args = parser.parse_args()

    print(f"hold_buffers: reading {args.layout}", flush=True)
    try:
        lef = read_lefs(args.lef or default_lefs())
        design = Design(args.layout, lef)
        print(f"hold_buffers: {len(design.components)} components, {len(design.ports)} ports, "
              f"{len(design.nets)} nets", flush=True)
        netlist = Netlist(design)
        classifier = Classifier(netlist, args.name)
        earlier = None
        if args.before:
            print(f"hold_buffers: reading {args.before}", flush=True)
            earlier_design = Design(args.before, lef, components_only=True)
            earlier = {name for name in earlier_design.components if classifier.hold.match(plain(name))}
        print(f"hold_buffers: {len(classifier.buffers)} hold buffers, tracing their paths", flush=True)
        results = {buffer: classifier.classify(buffer) for buffer in classifier.buffers}
        lines = report(classifier, results, earlier, args.layout, args.before)
    except (ParseError, ValueError, IndexError, KeyError) as error:
        print(f"hold_buffers: cannot check: {error}")
        print("hold_buffers: FAIL (could not classify)")
        return 2

    print("\n".join(lines))
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"hold_buffers: tables written to {args.report}")
    if netlist.multiple_drivers:
        print(f"hold_buffers: note {netlist.multiple_drivers} nets with more than one driver, the first taken")
    count = len(classifier.buffers)
    if count < args.expect_min:
        print(f"hold_buffers: FAIL {count} hold buffers, fewer than the {args.expect_min} expected")
        return 1
    summary = ", ".join(f"{sum(1 for r in results.values() if r['class'] == name)} {name}" for name in CLASSES)
    if args.expect_max is not None and count > args.expect_max:
        print(f"hold_buffers: FAIL {count} hold buffers, more than the {args.expect_max} allowed: {summary}")
        return 1
    print(f"hold_buffers: PASS {count} hold buffers classified: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
