#!/usr/bin/env python3
"""Floorplan and scan targets check"""

import argparse
import glob
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from rule_check import (FILL, REPEATER, Def, ParseError, default_lefs, die_box,  # noqa: E402
                        net_index, notch_boxes, overlaps, pin_direction, read_lefs)

UTILIZATION = 48.0
UTILIZATION_TOLERANCE = 3.0
ASPECT = 1.6
NOTCH_WIDTH = 0.40
NOTCH_HEIGHT = 0.45
SHAPE_TOLERANCE = 0.02
OUTLINE_GRID_UM = 0.32
MACRO = "fakeram_256x128"
MACRO_COUNT = 8
UPRIGHT = ("N", "FN")
CHAINS = 8
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_STRAP_LAYERS = ["M8", "M9"]
RAIL_LAYERS = ["M1", "M2"]
MACRO_GRID_LAYERS = ["M5"]
CLOCK_TRUNK_LAYERS = ["M5", "M6"]
CLOCK_LAYERS = ["M2", "M3", "M4", "M5", "M6"]
WEST = re.compile(r"^(s_axis_\w+|h\w+|irq|clk|rst_n|scan_en|scan_in|scan_out|test_mode)(\[\d+\])?$")
SOUTH = re.compile(r"^m_axis_\w+(\[\d+\])?$")
PIN_LAYER = {"west": "M4", "south": "M5"}
EXAMPLES = 5


class Check:
    def __init__(self):
        self.results = []

    def add(self, title, misses, note):
        self.results.append((title, misses, note))
        print(f"  {title:<34} {'ok' if not misses else 'MISS':<5} {note}", flush=True)
        for miss in misses[:EXAMPLES]:
            print(f"      {miss}")
        if len(misses) > EXAMPLES:
            print(f"      ... {len(misses) - EXAMPLES} more")


def polygon_area(points):
    area = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        area += x1 * y2 - x2 * y1
    return abs(area) / 2


def check_outline(design, check):
    x1, y1, x2, y2 = die_box(design)
    width, height = (x2 - x1) / design.units, (y2 - y1) / design.units
    notch = notch_boxes(design)
    misses = []
    if len(design.die) != 6 or len(notch) != 1:
        misses.append(f"outline has {len(design.die)} corners and {len(notch)} notch boxes, not an L")
    else:
        box = notch[0]
        if box[2] != x2 or box[3] != y2:
            misses.append("the notch is not at the north-east corner")
        notch_width = (box[2] - box[0]) / design.units / width
        notch_height = (box[3] - box[1]) / design.units / height
        if abs(notch_width - NOTCH_WIDTH) > SHAPE_TOLERANCE or abs(notch_height - NOTCH_HEIGHT) > SHAPE_TOLERANCE:
            misses.append(f"notch is {notch_width:.3f} of the width by {notch_height:.3f} of the height")
    if abs(width / height - ASPECT) > ASPECT * SHAPE_TOLERANCE:
        misses.append(f"bounding box is {width / height:.3f}:1")
    grid = design.um(OUTLINE_GRID_UM)
    for x, y in design.die:
        if (x - x1) % grid or (y - y1) % grid:
            misses.append(f"corner ({x / design.units}, {y / design.units}) is off the {OUTLINE_GRID_UM} um grid")
    check.add("outline", misses, f"{width:.2f} x {height:.2f} um")


def check_utilization(design, check):
    area = 0
    for component in design.components.values():
        if component["x"] is None or FILL.match(component["master"]):
            continue
        width, height = design.lef.macros[component["master"]]["size"]
        area += width * height
    outline = polygon_area(design.die) / design.units ** 2
    utilization = 100 * area / outline
    misses = []
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        misses.append(f"{utilization:.1f}% is outside {UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f}%")
    check.add("utilization over the L", misses,
              f"{utilization:.1f}% ({area:.0f} um2 of cells, taps and macros over {outline:.0f} um2)")


def check_notch(design, check):
    notch = notch_boxes(design)
    misses = []
    for name in design.components:
        box = design.component_box(name)
        if box is not None and any(overlaps(box, part) for part in notch):
            misses.append(f"cell {name}")
    for site, x1, y1, x2, y2 in design.rows:
        if any(overlaps((x1, y1, x2, y2), part) for part in notch):
            misses.append(f"row at {x1 / design.units:.3f} {y1 / design.units:.3f}")
    for name, pin in design.pins.items():
        for layer, rect in pin["shapes"]:
            if any(rect[0] <= part[2] and part[0] <= rect[2] and rect[1] <= part[3] and part[1] <= rect[3]
                   for part in notch):
                misses.append(f"pin {name}")
    check.add("notch keep-out", misses, f"{len(notch)} notch box(es)")


def check_pins(design, check):
    x1, y1, x2, y2 = die_box(design)
    misses = []
    sides = {"west": 0, "south": 0}
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if WEST.match(name):
            wanted = "west"
        elif SOUTH.match(name):
            wanted = "south"
        else:
            misses.append(f"{name} belongs to no side")
            continue
        if not pin["shapes"]:
            misses.append(f"{name} is not placed")
            continue
        layer, rect = pin["shapes"][0]
        side = "west" if rect[0] <= x1 else "south" if rect[1] <= y1 else "elsewhere"
        if side != wanted:
            misses.append(f"{name} on the {side} edge, wanted {wanted}")
        elif layer != PIN_LAYER[side]:
            misses.append(f"{name} on {layer}, wanted {PIN_LAYER[side]}")
        else:
            sides[side] += 1
    check.add("pin sides", misses, f"{sides['west']} west, {sides['south']} south")


def check_macros(design, check):
    misses = []
    count = 0
    for name, component in design.components.items():
        macro = design.lef.macros[component["master"]]
        if not (macro["class"] or "").startswith("BLOCK"):
            continue
        if component["master"] != MACRO:
            misses.append(f"{name} is a {component['master']}")
            continue
        count += 1
        if component["status"] not in ("FIXED", "PLACED"):
            misses.append(f"{name} is not placed")
        elif component["orient"] not in UPRIGHT:
            misses.append(f"{name} stands {component['orient']}")
    if count != MACRO_COUNT:
        misses.append(f"{count} macros, wanted {MACRO_COUNT}")
    check.add("macros", misses, f"{count} x {MACRO}, upright (N or FN)")


def clock_root(design, index, instance):
    """Clock port that a register's clock pin traces back to."""
    net = index.get((instance, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        conns = design.nets[net]["conns"]
        ports = [pin for inst, pin in conns if inst == "PIN" and design.pins[pin]["direction"] == "INPUT"]
        if ports:
            return ports[0]
        drivers = [(inst, pin) for inst, pin in conns
                   if inst != "PIN" and pin_direction(design, inst, pin) == "OUTPUT"]
        if not drivers:
            return None
        driver, _ = drivers[0]
        master = design.components[driver]["master"]
        if master.startswith("ICG"):
            net = index.get((driver, "CLK"))
        elif REPEATER.match(master):
            inputs = [pin for pin, info in design.lef.macros[master]["pins"].items()
                      if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND")]
            net = index.get((driver, inputs[0])) if inputs else None
        else:
            return None
    return None


def scan_loads(design, index, net, scan_out):
    """Scan inputs and the scan output port that a net reaches, through buffers and inverters."""
    reached = False
    steps = []
    pending = [net]
    seen = set()
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        for instance, pin in design.nets[name]["conns"]:
            if instance == "PIN":
                reached = reached or pin == scan_out
                continue
            master = design.components[instance]["master"]
            if pin == "SI" and master.startswith("SDFH") or pin == "D" and master.startswith("DLL"):
                steps.append((instance, pin))
            elif (REPEATER.match(master) or instance.startswith("scan_gate") and pin == "A") \
                    and pin_direction(design, instance, pin) == "INPUT":
                for output, info in design.lef.macros[master]["pins"].items():
                    if info["direction"] == "OUTPUT" and (instance, output) in index:
                        pending.append(index[(instance, output)])
    return reached, steps


def trace_chains(design):
    """Follow each chain from scan_in through SI pins and lockup latches to scan_out."""
    index = net_index(design)
    chains = []
    problems = []
    for chain in range(CHAINS):
        start = f"scan_in[{chain}]"
        if ("PIN", start) not in index:
            problems.append(f"{start} drives nothing")
            chains.append([])
            continue
        net = index[("PIN", start)]
        elements = []
        visited = set()
        while True:
            if net in visited:
                problems.append(f"chain {chain} loops at net {net}")
                break
            visited.add(net)
            reached, steps = scan_loads(design, index, net, f"scan_out[{chain}]")
            if reached and not steps:
                break
            if len(steps) != 1 or reached:
                problems.append(f"chain {chain} has {len(steps) + reached} scan loads behind net {net}")
                break
            instance, pin = steps[0]
            master = design.components[instance]["master"]
            if master.startswith("DLL"):
                elements.append(("lockup", instance))
                net = index.get((instance, "Q"))
            else:
                elements.append(("flop", instance))
                net = index.get((instance, "QN"))
            if net is None:
                problems.append(f"chain {chain} ends at {instance} without reaching scan_out[{chain}]")
                break
        chains.append(elements)
    return chains, problems, index


def read_report(path):
    chains = {}
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 8 and words[0] == "chain":
                chains[int(words[1])] = (int(words[5]), int(words[7]))
    return chains


def check_chains(design, report, check):
    chains, misses, index = trace_chains(design)
    flops_total = sum(1 for component in design.components.values() if component["master"].startswith("SDFH"))
    lengths = []
    latches = 0
    for number, elements in enumerate(chains):
        flops = [name for kind, name in elements if kind == "flop"]
        lengths.append(len(flops))
        if flops and "stage1" in flops[-1]:
            misses.append(f"chain {number} ends on the synchronizer stage {flops[-1]}")

        # A lockup latch wherever the chain changes clock, and nowhere else
        previous_root = None
        pending_latch = False
        for kind, name in elements:
            if kind == "lockup":
                pending_latch = True
                latches += 1
                continue
            root = clock_root(design, index, name)
            if root is None:
                misses.append(f"{name} has no clock from a port")
            elif previous_root is not None and root != previous_root and not pending_latch:
                misses.append(f"chain {number} passes from {previous_root} to {root} at {name} without a lockup latch")
            elif previous_root is not None and root == previous_root and pending_latch:
                misses.append(f"chain {number} has a lockup latch before {name} within {root}")
            previous_root = root
            pending_latch = False
    stitched = sum(lengths)
    if len([length for length in lengths if length]) != CHAINS:
        misses.append(f"{len([length for length in lengths if length])} chains, wanted {CHAINS}")
    if lengths and max(lengths) - min(lengths) > 1:
        misses.append(f"lengths {min(lengths)} to {max(lengths)} differ by more than one flop")
    if stitched != flops_total:
        misses.append(f"{stitched} of {flops_total} scan flops are on a chain")
    for number, (flops, _) in sorted(report.items()):
        if number >= len(chains) or flops != lengths[number]:
            misses.append(f"report gives chain {number} {flops} flops, the netlist "
                          f"{lengths[number] if number < len(lengths) else 'none'}")
    if sorted(report) != list(range(CHAINS)):
        misses.append(f"report lists chains {sorted(report)}")
    check.add("scan chains", misses, f"lengths {' '.join(str(length) for length in lengths)}, {latches} lockup latches")


def read_knobs(settings_file, knobs=None, seen=()):
    """Knobs that a layout's settings file sets with dict set flow_settings, in the files that it
    sources too (paths from the repository's top, as the stages run), the later setting winning"""
    knobs = {} if knobs is None else knobs
    if settings_file:
        if not os.path.isfile(settings_file):
            raise ParseError(f"no settings file {settings_file}")
        if settings_file in seen:
            raise ParseError(f"settings file {settings_file} sources itself")
        for line in open(settings_file, encoding="utf-8"):
            match = re.match(r"^\s*dict\s+set\s+flow_settings\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                knobs[match.group(1)] = match.group(2).strip('"{}')
            match = re.match(r"^\s*source\s+(\S+)\s*$", line)
            if match and match.group(1).endswith("settings.tcl"):
                read_knobs(match.group(1), knobs, seen + (settings_file,))
    return knobs


def read_settings(flow_dir, settings_file=None):
    """Routing and supply layer settings from the flow's scripts, with simple variables and knobs resolved."""
    scripts = sorted(glob.glob(os.path.join(flow_dir, "*.tcl")))
    if not scripts:
        raise ParseError(f"no flow scripts in {flow_dir}")
    knobs = read_knobs(settings_file)
    variables = {}
    commands = []
    for path in scripts:
        text = open(path, encoding="utf-8").read().replace("\\\n", " ")
        for line in text.splitlines():
            line = line.strip()
            if line.startswith("#"):
                continue
            match = re.match(r"^set\s+(\w+)\s+(\S+)$", line)
            if match:
                variables[match.group(1)] = match.group(2).strip('"{}')
            if re.match(r"^(set_routing_layers|add_pdn_stripe|define_pdn_grid|flow_hold_net_layers)\b", line):
                commands.append((os.path.basename(path), line))
    resolved = []
    for path, line in commands:
        line = re.sub(r"\[flow_setting\s+(\w+)\s+([^\]\s]+)\]", lambda match: knobs.get(match.group(1), match.group(2)), line)
        line = re.sub(r"\$\{?(\w+)\}?", lambda match: variables.get(match.group(1), match.group(0)), line)
        resolved.append((path, line))
    return resolved


def layer_range(text):
    low, high = text.split("-")
    return [f"M{number}" for number in range(int(low.lstrip("M")), int(high.lstrip("M")) + 1)]


def check_layers(design, flow_dir, check, settings_file=None):
    misses = []
    notes = []
    signal = None
    clocks = []
    trunks = []
    straps = []
    macro_grids = set()
    for path, line in read_settings(flow_dir, settings_file):
        words = line.split()
        if words[0] == "set_routing_layers":
            for option, value in zip(words, words[1:]):
                if option == "-signal":
                    signal = (path, value)
                elif option == "-clock":
                    clocks.append((path, value))
        elif words[0] == "flow_hold_net_layers":
            trunks.append((path, words[-1]))
        elif words[0] == "define_pdn_grid":
            if "-macro" in words and "-name" in words:
                macro_grids.add(words[words.index("-name") + 1])
        else:
            layer = words[words.index("-layer") + 1] if "-layer" in words else None
            grid = words[words.index("-grid") + 1] if "-grid" in words else None
            straps.append((path, layer, "-followpins" in words, grid in macro_grids))
    if signal is None:
        misses.append("no set_routing_layers -signal in the flow")
    else:
        layers = layer_range(signal[1])
        if not set(layers) <= set(SIGNAL_LAYERS) or layers[-1] != SIGNAL_LAYERS[-1]:
            misses.append(f"signals on {signal[1]} ({signal[0]})")
        notes.append(f"signals {signal[1]}")
    # The trunks are held to their layers net by net, and the clock range serves the leaves
    if not trunks:
        misses.append("no clock trunk held to its layers in the flow")
    for path, value in trunks:
        if layer_range(value) != CLOCK_TRUNK_LAYERS:
            misses.append(f"clock trunks on {value} ({path})")
    if trunks and not misses:
        notes.append("clock trunks " + "/".join(sorted({value for _, value in trunks})))
    if not clocks:
        misses.append("no set_routing_layers -clock in the flow")
    for path, value in clocks:
        if not set(layer_range(value)) <= set(CLOCK_LAYERS):
            misses.append(f"clock nets on {value} ({path})")
    if clocks:
        notes.append("clock nets " + "/".join(sorted({value for _, value in clocks})))
    if not straps:
        misses.append("no add_pdn_stripe in the flow")
    for path, layer, followpins, macro_grid in straps:
        if followpins:
            allowed = RAIL_LAYERS
        elif macro_grid:
            allowed = MACRO_GRID_LAYERS + SUPPLY_STRAP_LAYERS
        else:
            allowed = SUPPLY_STRAP_LAYERS
        if layer not in allowed:
            misses.append(f"{'rail' if followpins else 'strap'} on {layer} ({path})")
    core_straps = sorted({layer for _, layer, followpins, macro_grid in straps if layer and not followpins and not macro_grid})
    macro_straps = sorted({layer for _, layer, followpins, macro_grid in straps if layer and macro_grid})
    notes.append("straps " + "/".join(core_straps) + (", SRAM grid " + "/".join(macro_straps) if macro_straps else ""))

    # Wires in the layout itself
    for name, net in design.nets.items():
        for layer, rect in net["wires"]:
            if layer not in SIGNAL_LAYERS:
                misses.append(f"signal net {name} on {layer}")
                break
    macros = [design.component_box(name) for name, component in design.components.items()
              if (design.lef.macros[component["master"]]["class"] or "").startswith("BLOCK")]
    for name, net in design.special.items():
        for layer, rect in net["wires"]:
            if layer in SUPPLY_STRAP_LAYERS + RAIL_LAYERS or max(rect[2] - rect[0], rect[3] - rect[1]) <= design.um(2.0):
                continue
            if layer in MACRO_GRID_LAYERS and any(box and box[0] <= rect[0] and box[1] <= rect[1]
                                                  and rect[2] <= box[2] and rect[3] <= box[3] for box in macros):
                continue
            misses.append(f"supply net {name} has a strap on {layer} at {rect}")
            break
    check.add("routing layers", misses, ", ".join(notes))


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design and the flow settings to the floorplan and scan targets.")
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--scan-report", default=os.path.join(os.environ.get("REPORTS", "build/ocana_cmp/reports"), "scan_chains.txt"))
    parser.add_argument("--flow", default="flow", help="folder of the flow scripts")
    parser.add_argument("--settings", default=os.environ.get("FLOW_SETTINGS") or None, help="settings file of the layout")
    parser.add_argument("--lef", action="append", help="technology LEF first, then cell and macro LEFs")
    arguments = parser.parse_args()

    print(f"floorplan_check: reading {arguments.def_file}", flush=True)
    check = Check()
    try:
        lef = read_lefs(arguments.lef or default_lefs())
        design = Def(arguments.def_file, lef)
        report = read_report(arguments.scan_report)
        check_outline(design, check)
        check_utilization(design, check)
        check_notch(design, check)
        check_pins(design, check)
        check_macros(design, check)
        check_chains(design, report, check)
        check_layers(design, arguments.flow, check, arguments.settings)
    except (ParseError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"floorplan_check: FAIL, cannot check: {error}")
        return 2
    failed = sum(1 for _, misses, _ in check.results if misses)
    print("floorplan_check: " + (f"FAIL ({failed} of {len(check.results)} checks missed)" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
