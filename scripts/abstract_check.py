#!/usr/bin/env python3
"""Hand-off abstract check"""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_check import (ASPECT, NOTCH_HEIGHT, NOTCH_WIDTH, OUTLINE_GRID_UM, PIN_LAYER,  # noqa: E402
                             SHAPE_TOLERANCE, SOUTH, WEST, Check)
from rule_check import RESERVED_EVERY, RESERVED_LAYERS, ParseError, default_lefs, read_lefs  # noqa: E402

MACRO = "ocana_cmp"
UNITS = 1000
RESERVED_FIRST_UM = 0.016
PIN_FREE_LAYERS = ("M1", "M2", "M3", "M4", "M5")
SUPPLY_LAYER = "M9"
STRAP_LAYERS = ("M8", "M9")
OUTLINE_LAYER = "OVERLAP"


def tokens_of(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error}")
    text = re.sub(r"#[^\n]*", "", text)
    return text.replace(";", " ; ").split()


class Abstract:
    """The one macro of a hand-off LEF, with its pins and obstructions in nanometres."""

    def __init__(self, path, name):
        self.path = path
        self.name = name
        self.size = None
        self.origin = (0, 0)
        self.macro_class = None
        self.pins = {}
        self.obstructions = []
        self.outline = None
        self.tokens = tokens_of(path)
        self.at = 0
        self._read()

    def _next(self):
        if self.at >= len(self.tokens):
            raise ParseError(f"{self.path} ends inside a statement")
        token = self.tokens[self.at]
        self.at += 1
        return token

    def _statement(self, first):
        words = [first]
        while words[-1] != ";":
            words.append(self._next())
        return words[:-1]

    def _skip_block(self, name):
        while True:
            token = self._next()
            if token == "END" and self.at < len(self.tokens) and self.tokens[self.at] == name:
                self.at += 1
                return

    @staticmethod
    def _nm(word):
        try:
            return round(float(word) * UNITS)
        except ValueError:
            raise ParseError(f"'{word}' is not a number")

    def _read(self):
        found = False
        while self.at < len(self.tokens):
            token = self._next()
            if token == "MACRO":
                name = self._next()
                if name == self.name:
                    self._macro()
                    found = True
                else:
                    self._skip_block(name)
            elif token in ("UNITS", "PROPERTYDEFINITIONS"):
                self._skip_block(token)
            elif token == "SITE":
                self._skip_block(self._next())
            elif token == "END":
                if self._next() == "LIBRARY":
                    break
            else:
                self._statement(token)
        if not found:
            raise ParseError(f"no MACRO {self.name} in {self.path}")
        if self.size is None:
            raise ParseError(f"MACRO {self.name} has no SIZE")
        if self.outline is None:
            raise ParseError(f"MACRO {self.name} gives no {OUTLINE_LAYER} outline")

    def _macro(self):
        while True:
            token = self._next()
            if token == "END":
                if self._next() != self.name:
                    raise ParseError(f"MACRO {self.name} is not closed")
                return
            if token == "PIN":
                name = self._next()
                self.pins[name] = self._pin(name)
            elif token == "OBS":
                for layer, rule_width, rect in self._geometry():
                    if layer == OUTLINE_LAYER:
                        continue
                    self.obstructions.append((layer, rule_width, rect))
            else:
                words = self._statement(token)
                if token == "SIZE":
                    if len(words) != 4 or words[2] != "BY":
                        raise ParseError(f"SIZE reads '{' '.join(words)}'")
                    self.size = (self._nm(words[1]), self._nm(words[3]))
                elif token == "ORIGIN":
                    self.origin = (self._nm(words[1]), self._nm(words[2]))
                elif token == "CLASS":
                    self.macro_class = " ".join(words[1:])

    def _pin(self, name):
        pin = {"use": "SIGNAL", "direction": None, "shapes": []}
        while True:
            token = self._next()
            if token == "END":
                if self._next() != name:
                    raise ParseError(f"PIN {name} is not closed")
                return pin
            if token == "PORT":
                pin["shapes"].extend((layer, rect) for layer, _, rect in self._geometry())
                continue
            words = self._statement(token)
            if token == "USE":
                pin["use"] = words[1]
            elif token == "DIRECTION":
                pin["direction"] = words[1]

    def _geometry(self):
        """Read LAYER, RECT and POLYGON statements up to END, as (layer, rule width, rect)."""
        shapes = []
        layer = None
        rule_width = None
        while True:
            token = self._next()
            if token == "END":
                return shapes
            words = self._statement(token)
            if token == "LAYER":
                layer = words[1]
                rule_width = None
                if "DESIGNRULEWIDTH" in words:
                    rule_width = self._nm(words[words.index("DESIGNRULEWIDTH") + 1])
            elif token in ("RECT", "POLYGON"):
                if layer is None:
                    raise ParseError(f"{token} before any LAYER")
                values = [self._nm(word) for word in words[1:] if word != "MASK"]
                if "MASK" in words:
                    values = values[1:]
                if token == "RECT":
                    if len(values) != 4:
                        raise ParseError(f"RECT reads '{' '.join(words)}'")
                    x1, y1, x2, y2 = values
                    shapes.append((layer, rule_width, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                else:
                    if len(values) % 2 or len(values) < 8:
                        raise ParseError(f"POLYGON reads '{' '.join(words)}'")
                    points = list(zip(values[0::2], values[1::2]))
                    if layer == OUTLINE_LAYER:
                        self.outline = points
                    shapes.extend((layer, rule_width, rect) for rect in polygon_rects(points))
            elif token in ("CLASS", "WIDTH"):
                continue
            else:
                raise ParseError(f"cannot read the geometry statement '{' '.join(words)}'")


def polygon_rects(points):
    """Cut a rectilinear polygon into rectangles, in slabs across y."""
    edges = list(zip(points, points[1:] + points[:1]))
    for (x1, y1), (x2, y2) in edges:
        if x1 != x2 and y1 != y2:
            raise ParseError(f"polygon edge ({x1}, {y1}) to ({x2}, {y2}) is not rectilinear")
    ys = sorted({y for _, y in points})
    rects = []
    for low, high in zip(ys, ys[1:]):
        xs = sorted(x1 for (x1, y1), (x2, y2) in edges if x1 == x2 and min(y1, y2) <= low < max(y1, y2))
        rects.extend((left, low, right, high) for left, right in zip(xs[0::2], xs[1::2]))
    return rects


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def clip(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def uncovered(targets, covers):
    """Pieces of the target rectangles that no cover reaches."""
    pieces = []
    for target in targets:
        local = [clip(cover, target) for cover in covers if overlap(cover, target)]
        xs = sorted({target[0], target[2]} | {rect[0] for rect in local} | {rect[2] for rect in local})
        ys = sorted({target[1], target[3]} | {rect[1] for rect in local} | {rect[3] for rect in local})
        # Sweep along the axis with fewer distinct edges
        across_x = len(xs) <= len(ys)
        if not across_x:
            local = [(y1, x1, y2, x2) for x1, y1, x2, y2 in local]
            xs = ys
        low, high = (target[1], target[3]) if across_x else (target[0], target[2])
        for left, right in zip(xs, xs[1:]):
            spans = sorted((rect[1], rect[3]) for rect in local if rect[0] <= left and rect[2] >= right)
            at = low
            for start, end in spans + [(high, high)]:
                if start > at:
                    piece = (left, at, right, start)
                    pieces.append(piece if across_x else (piece[1], piece[0], piece[3], piece[2]))
                at = max(at, end)
    return pieces


def um(value):
    return f"{value / UNITS:.3f}"


def box_text(rect):
    return f"({um(rect[0])} {um(rect[1])}) to ({um(rect[2])} {um(rect[3])})"


def check_outline(abstract, check):
    width, height = abstract.size
    points = abstract.outline
    misses = []
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    if abstract.origin != (0, 0):
        misses.append(f"ORIGIN is ({um(abstract.origin[0])}, {um(abstract.origin[1])}), not (0, 0)")
    if abstract.macro_class != "BLOCK":
        misses.append(f"CLASS is {abstract.macro_class}, not BLOCK")
    if (min(xs), min(ys), max(xs), max(ys)) != (0, 0, width, height):
        misses.append(f"{OUTLINE_LAYER} outline spans {box_text((min(xs), min(ys), max(xs), max(ys)))}, SIZE is "
                      f"{um(width)} x {um(height)}")
    notch = uncovered([(0, 0, width, height)], polygon_rects(points))
    note = f"{um(width)} x {um(height)} um"
    if len(points) != 6 or len(notch) != 1:
        misses.append(f"outline has {len(points)} corners and {len(notch)} notch boxes, not an L")
    else:
        box = notch[0]
        note += f", notch {um(box[2] - box[0])} x {um(box[3] - box[1])} um"
        if box[2] != width or box[3] != height:
            misses.append("the notch is not at the north-east corner")
        notch_width = (box[2] - box[0]) / width
        notch_height = (box[3] - box[1]) / height
        if abs(notch_width - NOTCH_WIDTH) > SHAPE_TOLERANCE or abs(notch_height - NOTCH_HEIGHT) > SHAPE_TOLERANCE:
            misses.append(f"notch is {notch_width:.3f} of the width by {notch_height:.3f} of the height")
    if abs(width / height - ASPECT) > ASPECT * SHAPE_TOLERANCE:
        misses.append(f"bounding box is {width / height:.3f}:1")
    grid = round(OUTLINE_GRID_UM * UNITS)
    for x, y in points:
        if x % grid or y % grid:
            misses.append(f"corner ({um(x)}, {um(y)}) is off the {OUTLINE_GRID_UM} um grid")
    check.add("outline", misses, note)


def check_notch(abstract, body, check):
    width, height = abstract.size
    notch = uncovered([(0, 0, width, height)], body)
    misses = []
    shapes = [("obstruction", layer, rect) for layer, _, rect in abstract.obstructions]
    shapes += [(f"pin {name}", layer, rect) for name, pin in abstract.pins.items() for layer, rect in pin["shapes"]]
    for owner, layer, rect in shapes:
        if rect[0] < 0 or rect[1] < 0 or rect[2] > width or rect[3] > height:
            misses.append(f"{owner} on {layer} at {box_text(rect)} is outside the bounding box")
        elif any(overlap(rect, part) for part in notch):
            misses.append(f"{owner} on {layer} at {box_text(rect)} reaches into the notch")
    check.add("notch free", misses, f"{len(shapes)} shapes")


def check_pins(abstract, check):
    misses = []
    sides = {"west": 0, "south": 0}
    for name, pin in sorted(abstract.pins.items()):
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
            misses.append(f"{name} has no shape")
            continue
        for layer, rect in pin["shapes"]:
            on_edge = rect[0] == 0 if wanted == "west" else rect[1] == 0
            if not on_edge:
                misses.append(f"{name} at {box_text(rect)} is off the {wanted} edge")
                break
            if layer != PIN_LAYER[wanted]:
                misses.append(f"{name} on {layer}, wanted {PIN_LAYER[wanted]}")
                break
        else:
            sides[wanted] += 1
    check.add("pin sides", misses, f"{sides['west']} west on {PIN_LAYER['west']}, "
                                   f"{sides['south']} south on {PIN_LAYER['south']}")


def check_supplies(abstract, check):
    misses = []
    found = {"POWER": [], "GROUND": []}
    for name, pin in sorted(abstract.pins.items()):
        if pin["use"] not in found:
            continue
        found[pin["use"]].append(name)
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if layers != [SUPPLY_LAYER]:
            misses.append(f"{name} on {', '.join(layers) or 'no layer'}, wanted {SUPPLY_LAYER}")
    for use, names in found.items():
        if not names:
            misses.append(f"no {use} pin")
    check.add("supply pins", misses, f"power {', '.join(found['POWER'])}, ground {', '.join(found['GROUND'])}")


def obstructions_on(abstract, layer):
    return [rect for name, _, rect in abstract.obstructions if name == layer]


def pin_shapes_on(abstract, layer, uses):
    return [rect for pin in abstract.pins.values() if pin["use"] in uses
            for name, rect in pin["shapes"] if name == layer]


def check_covered(abstract, body, layers, uses, title, check):
    misses = []
    for layer in layers:
        covers = obstructions_on(abstract, layer) + pin_shapes_on(abstract, layer, uses)
        for piece in uncovered(body, covers):
            misses.append(f"{layer} open at {box_text(piece)}")
    check.add(title, misses, f"{', '.join(layers)} over the L")


def reserved_bands(abstract, tech):
    """Keep-out band of each reserved track, as rectangles over the bounding box."""
    width, height = abstract.size
    bands = {}
    for layer in RESERVED_LAYERS:
        info = tech.layers.get(layer)
        if info is None or None in (info["direction"], info["pitch"], info["width"], info["spacing"]):
            raise ParseError(f"the technology LEF lacks the direction, pitch, width or spacing of {layer}")
        horizontal = info["direction"] == "HORIZONTAL"
        step = round(info["pitch"] * UNITS) * RESERVED_EVERY
        keep_out = round(info["width"] * UNITS) // 2 + round(info["spacing"] * UNITS)
        extent = height if horizontal else width
        rects = []
        centre = round(RESERVED_FIRST_UM * UNITS)
        while centre - keep_out < extent:
            low, high = max(0, centre - keep_out), min(extent, centre + keep_out)
            rects.append((0, low, width, high) if horizontal else (low, 0, high, height))
            centre += step
        bands[layer] = (horizontal, rects, round(info["width"] * UNITS))
    return bands


def check_reserved(abstract, body, bands, check):
    misses = []
    notes = []
    for layer, (horizontal, rects, min_width) in bands.items():
        reserved = [band for band in rects if any(overlap(band, part) for part in body)]
        inside = [clip(band, part) for band in reserved for part in body if overlap(band, part)]
        for name, rule_width, rect in abstract.obstructions:
            if name != layer:
                continue
            for band in inside:
                if overlap(rect, band):
                    misses.append(f"{layer} obstruction {box_text(rect)} covers the reserved track band {box_text(band)}")
            # A wide obstruction asks for the wide-metal spacing, which a bus wire on the next
            # reserved track cannot keep, unless it states the minimum width as its rule width.
            across = rect[3] - rect[1] if horizontal else rect[2] - rect[0]
            if across > min_width and (rule_width is None or rule_width > min_width):
                misses.append(f"{layer} obstruction {box_text(rect)} is {um(across)} um wide with "
                              f"{'no' if rule_width is None else um(rule_width)} design rule width")
        notes.append(f"{layer} {len(reserved)} tracks")
    check.add("reserved tracks open", misses, ", ".join(notes))


def check_reserved_covered(abstract, body, bands, check):
    misses = []
    for layer, (_, rects, _) in bands.items():
        for piece in uncovered(body, obstructions_on(abstract, layer) + rects):
            misses.append(f"{layer} open off the reserved tracks at {box_text(piece)}")
    check.add("M6/M7 obstructed elsewhere", misses, "every other track over the L")


def pin_table(abstract):
    """The pins as a reStructuredText table, one row for each port or bus, in order along the edges."""
    ports = {}
    for name, pin in abstract.pins.items():
        if not pin["shapes"]:
            continue
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        ports.setdefault(base, []).append((bit, pin))
    rows = []
    for base, bits in ports.items():
        bits.sort(key=lambda entry: -1 if entry[0] is None else entry[0])
        pin = bits[0][1]
        direction = (pin["direction"] or "").lower()
        layers = sorted({layer for _, member in bits for layer, _ in member["shapes"]})
        if pin["use"] in ("POWER", "GROUND"):
            centres = sorted({(rect[0] + rect[2]) // 2 for layer, rect in pin["shapes"] if rect[3] - rect[1] > rect[2] - rect[0]})
            width = max(rect[2] - rect[0] for _, rect in pin["shapes"])
            position = f"{len(centres)} straps {um(width)} wide, x = {um(centres[0])} to {um(centres[-1])}"
            rows.append((2, centres[0], base, direction, "straps", ", ".join(layers), position))
            continue
        rect = pin["shapes"][0][1]
        edge = "west" if rect[0] == 0 else "south" if rect[1] == 0 else "other"
        axis = 1 if edge == "west" else 0
        centres = [(member["shapes"][0][1][axis] + member["shapes"][0][1][axis + 2]) / 2 for _, member in bits]
        label = "y" if axis else "x"
        if bits[0][0] is None:
            name = base
            position = f"{label} = {um(centres[0])}"
        else:
            name = f"{base}[{bits[-1][0]}:{bits[0][0]}]"
            position = f"{label} = {um(centres[0])} (bit {bits[0][0]}) to {um(centres[-1])} (bit {bits[-1][0]})"
        rows.append((0 if edge == "west" else 1, min(centres), name, direction, edge, ", ".join(layers), position))
    rows.sort()
    header = ("Port", "Direction", "Edge", "Layer", "Position (um from the block's origin)")
    cells = [header] + [(f"``{name}``", direction, edge, layer, position)
                        for _, _, name, direction, edge, layer, position in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off LEF abstract against the outline, pin and "
                                                 "reserved track rules.")
    parser.add_argument("lef", help="hand-off LEF abstract")
    parser.add_argument("--tech", help="technology LEF, for the M6 and M7 pitch, width and spacing")
    parser.add_argument("--macro", default=MACRO)
    parser.add_argument("--pin-table", help="also write the pins as a reStructuredText table to this file")
    arguments = parser.parse_args()

    print(f"abstract_check: reading {arguments.lef}", flush=True)
    check = Check()
    try:
        tech = read_lefs([arguments.tech or default_lefs()[0]])
        abstract = Abstract(arguments.lef, arguments.macro)
        body = polygon_rects(abstract.outline)
        bands = reserved_bands(abstract, tech)
        check_outline(abstract, check)
        check_notch(abstract, body, check)
        check_pins(abstract, check)
        check_supplies(abstract, check)
        check_covered(abstract, body, PIN_FREE_LAYERS, ("SIGNAL", "CLOCK"), "M1-M5 obstructed", check)
        check_reserved(abstract, body, bands, check)
        check_reserved_covered(abstract, body, bands, check)
        check_covered(abstract, body, STRAP_LAYERS, ("POWER", "GROUND"), "M8/M9 obstructed", check)
        if arguments.pin_table:
            with open(arguments.pin_table, "w", encoding="utf-8") as handle:
                handle.write(pin_table(abstract))
            print(f"abstract_check: pin table written to {arguments.pin_table}")
    except (ParseError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"abstract_check: FAIL, cannot check: {error}")
        return 2
    failed = sum(1 for _, misses, _ in check.results if misses)
    print("abstract_check: " + (f"FAIL ({failed} of {len(check.results)} checks missed)" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
