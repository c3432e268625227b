#!/usr/bin/env python3
"""Manufacturability rule check"""

import argparse
import bisect
import os
import re
import sys

DEFAULT_PLATFORM = "/opt/orfs/flow/platforms/asap7"
DEFAULT_LEFS = (
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
)
RESERVED_LAYERS = ("M6", "M7")
RESERVED_EVERY = 5
TRUNK_LAYERS = ("M5", "M6")
PIN_ACCESS_MARGIN_UM = 1.0
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV|CKBUF)")
FILL = re.compile(r"^(FILLER|DECAP)")
EXAMPLES = 5


class ParseError(Exception):
    pass


def statements(path):
    """Yield the statements of a LEF or DEF file as token lists, ';' ending each."""
    tokens = []
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                if "#" in line:
                    line = line.split("#", 1)[0]
                words = line.split()
                if words and words[0] == "END" and not tokens:
                    yield words
                    continue
                for token in words:
                    if token == ";":
                        yield tokens
                        tokens = []
                    elif token.endswith(";") and not token.startswith('"'):
                        tokens.append(token[:-1])
                        yield tokens
                        tokens = []
                    else:
                        tokens.append(token)
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error}")
    if tokens:
        yield tokens


def lef_lines(path):
    """Yield the lines of a LEF file as token lists, comments removed."""
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                line = line.split("#", 1)[0].replace(";", " ; ")
                tokens = line.split()
                if tokens:
                    yield tokens
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error}")


class Lef:
    def __init__(self):
        self.layers = {}
        self.vias = {}
        self.macros = {}
        self.sites = {}

    def read(self, path):
        lines = lef_lines(path)
        for tokens in lines:
            keyword = tokens[0]
            if keyword == "LAYER" and len(tokens) > 1:
                self._layer(tokens[1], lines)
            elif keyword == "VIA" and len(tokens) > 1:
                self._via(tokens[1], lines)
            elif keyword == "MACRO" and len(tokens) > 1:
                self._macro(tokens[1], lines)
            elif keyword == "SITE" and len(tokens) > 1:
                self._site(tokens[1], lines)
            elif keyword in ("VIARULE", "NONDEFAULTRULE", "SPACING", "PROPERTYDEFINITIONS"):
                name = tokens[1] if len(tokens) > 1 and keyword != "SPACING" else keyword
                self._skip(name, lines)

    def _skip(self, name, lines):
        for tokens in lines:
            if tokens[0] == "END" and (len(tokens) == 1 or tokens[1] == name):
                return

    def _layer(self, name, lines):
        layer = {"type": None, "direction": None, "width": None, "spacing": None, "pitch": None}
        for tokens in lines:
            keyword = tokens[0]
            if keyword == "END" and len(tokens) > 1 and tokens[1] == name:
                break
            if keyword == "TYPE":
                layer["type"] = tokens[1]
            elif keyword == "DIRECTION":
                layer["direction"] = tokens[1]
            elif keyword == "WIDTH" and layer["width"] is None:
                layer["width"] = float(tokens[1])
            elif keyword == "SPACING" and layer["spacing"] is None and len(tokens) > 1:
                layer["spacing"] = float(tokens[1])
            elif keyword == "PITCH":
                layer["pitch"] = float(tokens[1])
        self.layers[name] = layer

    def _via(self, name, lines):
        shapes = []
        layer = None
        for tokens in lines:
            keyword = tokens[0]
            if keyword == "END" and len(tokens) > 1 and tokens[1] == name:
                break
            if keyword == "LAYER":
                layer = tokens[1]
            elif keyword == "RECT" and layer is not None:
                x1, y1, x2, y2 = (float(value) for value in tokens[1:5])
                shapes.append((layer, (x1, y1, x2, y2)))
        self.vias[name] = shapes

    def _site(self, name, lines):
        for tokens in lines:
            if tokens[0] == "END" and len(tokens) > 1 and tokens[1] == name:
                break
            if tokens[0] == "SIZE":
                self.sites[name] = (float(tokens[1]), float(tokens[3]))

    def _macro(self, name, lines):
        macro = {"class": None, "size": None, "site": None, "pins": {}}
        for tokens in lines:
            keyword = tokens[0]
            if keyword == "END" and len(tokens) > 1 and tokens[1] == name:
                break
            if keyword == "CLASS":
                macro["class"] = " ".join(token for token in tokens[1:] if token != ";")
            elif keyword == "SIZE":
                macro["size"] = (float(tokens[1]), float(tokens[3]))
            elif keyword == "SITE":
                macro["site"] = tokens[1]
            elif keyword == "PIN":
                macro["pins"][tokens[1]] = self._pin(tokens[1], lines)
            elif keyword == "OBS":
                self._skip("OBS", lines)
        self.macros[name] = macro

    def _pin(self, name, lines):
        pin = {"direction": None, "use": "SIGNAL"}
        for tokens in lines:
            keyword = tokens[0]
            if keyword == "END" and len(tokens) > 1 and tokens[1] == name:
                break
            if keyword == "DIRECTION":
                pin["direction"] = tokens[1]
            elif keyword == "USE":
                pin["use"] = tokens[1]
            elif keyword == "PORT":
                self._skip("PORT", lines)
        return pin

    def signal_pins(self, master):
        pins = self.macros[master]["pins"].values()
        return sum(1 for pin in pins if pin["use"] not in ("POWER", "GROUND"))


def parse_point(tokens, index, previous):
    """Read '( x y [ext] )' at index, with '*' for the previous value."""
    if tokens[index] != "(":
        raise ParseError(f"expected a point, got {tokens[index]!r}")
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    x = previous[0] if values[0] == "*" else int(float(values[0]))
    y = previous[1] if values[1] == "*" else int(float(values[1]))
    extension = int(float(values[2])) if len(values) > 2 else None
    return (x, y, extension), end + 1


class Def:
    SECTIONS = ("DIEAREA", "ROWS", "TRACKS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS")

    def __init__(self, path, lef):
        self.path = path
        self.lef = lef
        self.units = None
        self.die = None
        self.rows = []
        self.tracks = []
        self.vias = {}
        self.ndr_widths = {}
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special = {}
        self.blockages = []
        self.seen = set()
        self._read()

    def um(self, value):
        return int(round(value * self.units))

    def _read(self):
        section = None
        for tokens in statements(self.path):
            if not tokens:
                continue
            keyword = tokens[0]
            if section is None:
                if keyword == "UNITS":
                    self.units = int(tokens[3])
                elif keyword == "DIEAREA":
                    self.seen.add(keyword)
                    self.die = self._points(tokens, 1)
                    if len(self.die) == 2:
                        (x1, y1), (x2, y2) = self.die
                        self.die = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
                elif keyword == "ROW":
                    self.seen.add("ROWS")
                    self._row(tokens)
                elif keyword == "TRACKS":
                    self.seen.add("TRACKS")
                    self._track(tokens)
                elif keyword in ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS",
                                 "BLOCKAGES", "NONDEFAULTRULES"):
                    section = keyword
                    self.seen.add(keyword)
                elif keyword in ("PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "SCANCHAINS",
                                 "PINPROPERTIES", "FILLS", "STYLES", "SLOTS", "COMPONENTMASKSHIFT"):
                    section = keyword
                continue
            if keyword == "END":
                section = None
                continue
            if keyword != "-":
                if section in ("PROPERTYDEFINITIONS",):
                    continue
                raise ParseError(f"{section}: statement does not start with '-': {' '.join(tokens[:6])}")
            if section == "VIAS":
                self._via(tokens)
            elif section == "NONDEFAULTRULES":
                self._ndr(tokens)
            elif section == "COMPONENTS":
                self._component(tokens)
            elif section == "PINS":
                self._pin(tokens)
            elif section == "NETS":
                self._net(tokens, self.nets, special=False)
            elif section == "SPECIALNETS":
                self._net(tokens, self.special, special=True)
            elif section == "BLOCKAGES":
                self._blockage(tokens)
        if self.units is None:
            raise ParseError("no UNITS DISTANCE MICRONS")
        missing = [name for name in self.SECTIONS if name not in self.seen]
        if missing:
            raise ParseError("missing section(s): " + ", ".join(missing))

    def _points(self, tokens, index):
        points = []
        previous = (0, 0)
        while index < len(tokens) and tokens[index] == "(":
            point, index = parse_point(tokens, index, previous)
            previous = point[:2]
            points.append(previous)
        return points

    def _row(self, tokens):
        # ROW name site x y orient DO nx BY ny STEP sx sy
        x, y = int(tokens[3]), int(tokens[4])
        count = int(tokens[7]) if len(tokens) > 7 and tokens[6] == "DO" else 1
        step = int(tokens[11]) if len(tokens) > 11 and tokens[10] == "STEP" else 0
        site = tokens[2]
        if site not in self.lef.sites:
            raise ParseError(f"row {tokens[1]}: site {site} is not in the LEF")
        width, height = self.lef.sites[site]
        self.rows.append((site, x, y, x + max(step, self.um(width)) * count, y + self.um(height)))

    def _track(self, tokens):
        axis = tokens[1]
        start = int(tokens[2])
        count = int(tokens[4])
        step = int(tokens[6])
        layers = tokens[tokens.index("LAYER") + 1:]
        for layer in layers:
            self.tracks.append((axis, start, count, step, layer))

    def _via(self, tokens):
        name = tokens[1]
        shapes = []
        index = 2
        params = {}
        while index < len(tokens):
            token = tokens[index]
            if token == "+" and tokens[index + 1] == "RECT":
                layer = tokens[index + 2]
                (a, b) = self._points(tokens, index + 3)
                shapes.append((layer, (min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))))
                index += 3 + 8
                continue
            if token == "+" and tokens[index + 1] == "POLYGON":
                layer = tokens[index + 2]
                points = self._points(tokens, index + 3)
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                index += 3 + 4 * len(points)
                continue
            if token == "+":
                key = tokens[index + 1]
                values = []
                index += 2
                while index < len(tokens) and tokens[index] != "+":
                    values.append(tokens[index])
                    index += 1
                params[key] = values
                continue
            index += 1
        if "VIARULE" in params:
            shapes.extend(self._generated_via(name, params))
        self.vias[name] = shapes

    def _generated_via(self, name, params):
        try:
            cut_x, cut_y = (int(value) for value in params["CUTSIZE"])
            bottom, cut, top = params["LAYERS"]
            space_x, space_y = (int(value) for value in params["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in params["ENCLOSURE"])
        except (KeyError, ValueError) as error:
            raise ParseError(f"via {name}: incomplete generated via ({error})")
        rows, columns = (int(value) for value in params.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(value) for value in params.get("ORIGIN", ["0", "0"]))
        offsets = [int(value) for value in params.get("OFFSET", ["0", "0", "0", "0"])]
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        half_x, half_y = width // 2, height // 2
        shapes = [(cut, (origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y))]
        shapes.append((bottom, (origin_x + offsets[0] - half_x - bottom_x, origin_y + offsets[1] - half_y - bottom_y,
                                origin_x + offsets[0] + half_x + bottom_x, origin_y + offsets[1] + half_y + bottom_y)))
        shapes.append((top, (origin_x + offsets[2] - half_x - top_x, origin_y + offsets[3] - half_y - top_y,
                             origin_x + offsets[2] + half_x + top_x, origin_y + offsets[3] + half_y + top_y)))
        return shapes

    def _ndr(self, tokens):
        name = tokens[1]
        widths = {}
        for index, token in enumerate(tokens):
            if token == "LAYER" and index + 3 < len(tokens) and tokens[index + 2] == "WIDTH":
                widths[tokens[index + 1]] = int(tokens[index + 3])
        self.ndr_widths[name] = widths

    def _component(self, tokens):
        name, master = tokens[1], tokens[2]
        component = {"master": master, "status": None, "x": None, "y": None, "orient": "N"}
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                component["status"] = token
                component["x"] = int(tokens[index + 2])
                component["y"] = int(tokens[index + 3])
                component["orient"] = tokens[index + 5]
        if master not in self.lef.macros:
            raise ParseError(f"component {name}: master {master} is not in the LEF")
        self.components[name] = component

    def component_box(self, name):
        component = self.components[name]
        if component["x"] is None:
            return None
        width, height = self.lef.macros[component["master"]]["size"]
        width, height = self.um(width), self.um(height)
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    def _pin(self, tokens):
        name = tokens[1]
        pin = {"net": None, "direction": None, "use": None, "shapes": [], "placed": None}
        index = 2
        layer_shapes = []
        while index < len(tokens):
            token = tokens[index]
            if token == "+" and index + 1 < len(tokens):
                key = tokens[index + 1]
                if key == "NET":
                    pin["net"] = tokens[index + 2]
                elif key == "DIRECTION":
                    pin["direction"] = tokens[index + 2]
                elif key == "USE":
                    pin["use"] = tokens[index + 2]
                elif key == "LAYER":
                    at = index + 3
                    while tokens[at] != "(":
                        at += 2
                    (a, b) = self._points(tokens, at)
                    layer_shapes.append((tokens[index + 2], (a[0], a[1], b[0], b[1])))
                elif key in ("PLACED", "FIXED", "COVER"):
                    pin["placed"] = (int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6])
            index += 1
        if pin["placed"] is not None:
            x, y, orient = pin["placed"]
            for layer, rect in layer_shapes:
                x1, y1, x2, y2 = rect
                if orient in ("N", "FN"):
                    box = (x1, y1, x2, y2) if orient == "N" else (-x2, y1, -x1, y2)
                elif orient in ("S", "FS"):
                    box = (-x2, -y2, -x1, -y1) if orient == "S" else (x1, -y2, x2, -y1)
                elif orient in ("W", "FW"):
                    box = (-y2, x1, -y1, x2) if orient == "W" else (y1, x1, y2, x2)
                else:
                    box = (y1, -x2, y2, -x1) if orient == "E" else (-y2, -x2, -y1, -x1)
                pin["shapes"].append((layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y)))
        self.pins[name] = pin

    def _blockage(self, tokens):
        if len(tokens) > 2 and tokens[1] == "LAYER":
            layer = tokens[2]
        elif len(tokens) > 1 and tokens[1] == "PLACEMENT":
            layer = None
        else:
            return
        index = 0
        while index < len(tokens):
            if tokens[index] == "RECT":
                (a, b) = self._points(tokens, index + 1)
                self.blockages.append((layer, (min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))))
                index += 9
            else:
                index += 1

    def _net(self, tokens, store, special):
        name = tokens[1]
        net = {"use": "SIGNAL", "conns": [], "wires": [], "vias": [], "ndr": None}
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            end = tokens.index(")", index)
            if end - index >= 3:
                net["conns"].append((tokens[index + 1], tokens[index + 2]))
            index = end + 1
        while index < len(tokens):
            token = tokens[index]
            if token == "+" and index + 1 < len(tokens):
                key = tokens[index + 1]
                if key == "USE":
                    net["use"] = tokens[index + 2]
                    index += 3
                    continue
                if key == "NONDEFAULTRULE":
                    net["ndr"] = tokens[index + 2]
                    index += 3
                    continue
                if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                    index = self._wiring(tokens, index + 2 + (key == "SHIELD"), net, special)
                    continue
                if key in ("RECT", "POLYGON") and special:
                    layer = tokens[index + 2]
                    points = self._points(tokens, index + 3)
                    xs = [point[0] for point in points]
                    ys = [point[1] for point in points]
                    net["wires"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
                    index += 3 + 4 * len(points)
                    continue
            index += 1
        store[name] = net

    def _wiring(self, tokens, index, net, special):
        """Read one routing statement and the NEW segments after it."""
        while index < len(tokens):
            layer = tokens[index]
            index += 1
            width = None
            if special:
                width = int(tokens[index])
                index += 1
            while index < len(tokens) and tokens[index] == "+":
                index += 3 if tokens[index + 1] in ("SHAPE", "STYLE", "MASK") else 2
            if width is None:
                width = self._default_width(layer, net["ndr"])
            previous = None
            last_point = None
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    point, index = parse_point(tokens, index, previous or (0, 0))
                    if previous is not None:
                        net["wires"].append((layer, self._segment(last_point, point, width, special)))
                    previous = point[:2]
                    last_point = point
                elif token == "RECT":
                    end = tokens.index(")", index)
                    x1, y1, x2, y2 = (int(value) for value in tokens[index + 2:end])
                    ox, oy = previous
                    net["wires"].append((layer, (ox + min(x1, x2), oy + min(y1, y2), ox + max(x1, x2), oy + max(y1, y2))))
                    index = end + 1
                elif token == "VIRTUAL":
                    point, index = parse_point(tokens, index + 1, previous or (0, 0))
                    previous = point[:2]
                    last_point = point
                elif token in ("MASK", "STYLE", "TAPERRULE"):
                    index += 2
                elif token == "TAPER":
                    index += 1
                elif token == "NEW":
                    index += 1
                    break
                elif token == "+":
                    return index
                else:
                    if previous is None:
                        raise ParseError(f"net: via {token} before any point")
                    index += 1
                    if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        index += 1
                    if index < len(tokens) and tokens[index] == "DO":
                        columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
                        step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                        for row in range(rows):
                            for column in range(columns):
                                net["vias"].append((token, (previous[0] + column * step_x,
                                                            previous[1] + row * step_y)))
                        index += 7
                    else:
                        net["vias"].append((token, previous))
            else:
                return index
        return index

    def _default_width(self, layer, ndr):
        if ndr and layer in self.ndr_widths.get(ndr, {}):
            return self.ndr_widths[ndr][layer]
        info = self.lef.layers.get(layer)
        if info is None or info["width"] is None:
            raise ParseError(f"layer {layer} has no width in the LEF")
        return self.um(info["width"])

    def _segment(self, start, end, width, special):
        half = width // 2
        extension_start = half if start[2] is None and not special else (start[2] or 0)
        extension_end = half if end[2] is None and not special else (end[2] or 0)
        (x1, y1), (x2, y2) = start[:2], end[:2]
        if y1 == y2:
            low, high = (x1, extension_start), (x2, extension_end)
            if x1 > x2:
                low, high = high, low
            return (low[0] - low[1], y1 - half, high[0] + high[1], y1 + half)
        if x1 == x2:
            low, high = (y1, extension_start), (y2, extension_end)
            if y1 > y2:
                low, high = high, low
            return (x1 - half, low[0] - low[1], x1 + half, high[0] + high[1])
        raise ParseError(f"diagonal wire from {start[:2]} to {end[:2]}")

    def via_shapes(self, name, at):
        if name in self.vias:
            shapes = self.vias[name]
        elif name in self.lef.vias:
            shapes = [(layer, tuple(self.um(value) for value in rect)) for layer, rect in self.lef.vias[name]]
            self.vias[name] = shapes
        else:
            raise ParseError(f"via {name} is defined neither in the DEF nor in the LEF")
        x, y = at
        return [(layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)) for layer, rect in shapes]

    def net_shapes(self, net):
        shapes = list(net["wires"])
        for name, at in net["vias"]:
            shapes.extend(self.via_shapes(name, at))
        return shapes


def read_lefs(paths):
    lef = Lef()
    for path in paths:
        lef.read(path)
    if not lef.layers:
        raise ParseError("no layers in the LEF files (the technology LEF must come first)")
    return lef


def default_lefs():
    platform = os.environ.get("PLATFORM_DIR", DEFAULT_PLATFORM)
    return [os.path.join(platform, path) for path in DEFAULT_LEFS]


def die_box(design):
    xs = [point[0] for point in design.die]
    ys = [point[1] for point in design.die]
    return (min(xs), min(ys), max(xs), max(ys))


def inside_polygon(polygon, x, y):
    """Even-odd test of a point against a rectilinear polygon."""
    inside = False
    count = len(polygon)
    for index in range(count):
        (x1, y1), (x2, y2) = polygon[index], polygon[(index + 1) % count]
        if x1 == x2 and min(y1, y2) <= y < max(y1, y2) and x < x1:
            inside = not inside
    return inside


def notch_boxes(design):
    """Parts of the die's bounding box outside the die outline."""
    xs = sorted({point[0] for point in design.die})
    ys = sorted({point[1] for point in design.die})
    boxes = []
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            if not inside_polygon(design.die, (x1 + x2) / 2, (y1 + y2) / 2):
                boxes.append((x1, y1, x2, y2))
    return boxes


def overlaps(a, b):
    """Boxes share area (touching edges do not count)."""
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class ReservedTracks:
    """Bands around the reserved M6 and M7 tracks that must stay free of metal."""

    def __init__(self, design):
        self.bands = {}
        self.neighbours = {}
        for layer in RESERVED_LAYERS:
            info = design.lef.layers.get(layer)
            if info is None or info["direction"] is None:
                raise ParseError(f"layer {layer} has no direction in the LEF")
            axis = "Y" if info["direction"] == "HORIZONTAL" else "X"
            grids = [track for track in design.tracks if track[4] == layer and track[0] == axis]
            if not grids:
                raise ParseError(f"no TRACKS {axis} for {layer} in the DEF")
            _, start, count, step, _ = min(grids, key=lambda track: track[1])
            half_width = design.um(info["width"]) // 2
            keep_out = half_width + design.um(info["spacing"])
            centres = [start + k * step for k in range(0, count, RESERVED_EVERY)]
            self.bands[layer] = (axis, centres, keep_out)
            beside = sorted({start + k * step for k in range(count) if k % RESERVED_EVERY in (1, RESERVED_EVERY - 1)})
            self.neighbours[layer] = (axis, beside, half_width)

    @staticmethod
    def _hits(table, layer, rect):
        if layer not in table:
            return False
        axis, centres, reach = table[layer]
        low, high = (rect[1], rect[3]) if axis == "Y" else (rect[0], rect[2])
        at = bisect.bisect_right(centres, low - reach)
        return at < len(centres) and centres[at] - reach < high

    def on_reserved(self, layer, rect):
        return self._hits(self.bands, layer, rect)

    def beside_reserved(self, layer, rect):
        return self._hits(self.neighbours, layer, rect)


def padded_masters(lef):
    return {name for name, macro in lef.macros.items()
            if (macro["class"] or "").startswith("CORE") and macro["site"] is not None
            and (name.startswith("SDFH") or lef.signal_pins(name) >= 5)}


def check_padding(design):
    """Padded cells that have a neighbour closer than one site in their row."""
    lef = design.lef
    padded = padded_masters(lef)
    boxes = []
    for name, component in design.components.items():
        if component["x"] is None or FILL.match(component["master"]):
            continue
        boxes.append((design.component_box(name), name))
    boxes.sort()
    by_row = {}
    for box, name in boxes:
        by_row.setdefault(box[1], []).append((box, name))
    tall = [(box, name) for box, name in boxes
            if box[3] - box[1] > design.um(max(height for _, height in lef.sites.values()))]
    violations = []
    checked = 0
    for cells in by_row.values():
        for index, (box, name) in enumerate(cells):
            master = design.components[name]["master"]
            if master not in padded:
                continue
            checked += 1
            site = design.um(lef.sites[lef.macros[master]["site"]][0])
            left = cells[index - 1][0] if index > 0 else None
            right = cells[index + 1][0] if index + 1 < len(cells) else None
            gaps = []
            if left is not None:
                gaps.append(box[0] - left[2])
            if right is not None:
                gaps.append(right[0] - box[2])
            for other, other_name in tall:
                if other_name != name and other[1] < box[3] and box[1] < other[3]:
                    if other[2] <= box[0]:
                        gaps.append(box[0] - other[2])
                    elif other[0] >= box[2]:
                        gaps.append(other[0] - box[2])
            if any(gap < site for gap in gaps):
                violations.append(f"{name} ({master}) at {box[0] / design.units:.3f} {box[1] / design.units:.3f}")
    return checked, violations


def net_index(design):
    """Net of each instance pin and of each port."""
    index = {}
    for name, net in design.nets.items():
        for instance, pin in net["conns"]:
            index[(instance, pin)] = name
    return index


def pin_direction(design, instance, pin):
    master = design.components[instance]["master"]
    return design.lef.macros[master]["pins"].get(pin, {}).get("direction")


def clock_trunks(design, roots):
    """Clock nets, traced from the clock ports, whose loads are all buffers or inverters."""
    index = net_index(design)
    pending = [index[("PIN", root)] for root in roots if ("PIN", root) in index]
    seen = set()
    trunks = []
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        loads = 0
        sinks = 0
        for instance, pin in design.nets[name]["conns"]:
            if instance == "PIN" or pin_direction(design, instance, pin) != "INPUT":
                continue
            loads += 1
            master = design.components[instance]["master"]
            repeater = bool(REPEATER.match(master))
            sinks += not repeater
            if repeater or master.startswith("ICG"):
                for output, info in design.lef.macros[master]["pins"].items():
                    if info["direction"] == "OUTPUT" and (instance, output) in index:
                        pending.append(index[(instance, output)])
        if loads and not sinks:
            trunks.append(name)
    return trunks


def pin_access_boxes(design, net):
    margin = design.um(PIN_ACCESS_MARGIN_UM)
    boxes = []
    for instance, pin in net["conns"]:
        if instance == "PIN":
            shapes = design.pins.get(pin, {}).get("shapes", [])
            boxes.extend(rect for _, rect in shapes)
        else:
            box = design.component_box(instance)
            if box is not None:
                boxes.append(box)
    return [(box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin) for box in boxes]


def within(box, rect):
    return box[0] <= rect[0] and box[1] <= rect[1] and rect[2] <= box[2] and rect[3] <= box[3]


def run_checks(design, clocks):
    reserved = ReservedTracks(design)
    notch = notch_boxes(design)
    if not notch:
        raise ParseError("the die outline has no notch")
    results = []

    # Clock trunks off M5 and M6
    trunks = clock_trunks(design, clocks)
    off_layer = []
    beside = []
    for name in trunks:
        net = design.nets[name]
        access = None
        for layer, rect in net["wires"]:
            if layer == "M6" and reserved.beside_reserved(layer, rect):
                beside.append(f"{name} {layer} {rect}")
            if layer in TRUNK_LAYERS:
                continue
            if access is None:
                access = pin_access_boxes(design, net)
            if not any(within(box, rect) for box in access):
                off_layer.append(f"{name} {layer} {rect}")
        for via, at in net["vias"]:
            layers = {layer for layer, _ in design.via_shapes(via, at)
                      if design.lef.layers.get(layer, {}).get("type") == "ROUTING"}
            if layers & set(TRUNK_LAYERS):
                continue
            if access is None:
                access = pin_access_boxes(design, net)
            if not any(box[0] <= at[0] <= box[2] and box[1] <= at[1] <= box[3] for box in access):
                off_layer.append(f"{name} {via} at {at}")
    results.append(("clock trunk wire off M5/M6 beyond pin access", off_layer, f"{len(trunks)} trunk nets"))

    # Padding of scan flops and wide cells
    checked, missing = check_padding(design)
    results.append(("padded cells missing one site against a neighbour", missing, f"{checked} padded cells"))

    # Metal on reserved tracks, and routing in the notch
    signal = []
    power = []
    in_notch = []
    shapes = 0
    for store, hits in ((design.nets, signal), (design.special, power)):
        for name, net in store.items():
            for layer, rect in design.net_shapes(net):
                shapes += 1
                if layer in RESERVED_LAYERS and reserved.on_reserved(layer, rect):
                    hits.append(f"{name} {layer} {rect}")
                if any(overlaps(box, rect) for box in notch):
                    in_notch.append(f"{name} {layer} {rect}")
    results.append(("signal or clock metal on reserved M6/M7 tracks", signal, f"{shapes} shapes"))
    results.append(("power metal on reserved M6/M7 tracks", power, ""))
    results.append(("routing in the notch", in_notch, f"{len(notch)} notch boxes"))
    results.append(("clock trunk on M6 tracks beside reserved ones", beside, ""))
    return results


def main():
    parser = argparse.ArgumentParser(description="Check a DEF against the manufacturability rules.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--clock", action="append", help="clock port (default: clk and hclk)")
    parser.add_argument("--lef", action="append", help="technology LEF first, then cell and macro LEFs "
                        "(default: the kit's under $PLATFORM_DIR)")
    arguments = parser.parse_args()

    print(f"rule_check: reading {arguments.def_file}", flush=True)
    try:
        lef = read_lefs(arguments.lef or default_lefs())
        design = Def(arguments.def_file, lef)
        print(f"rule_check: {len(design.components)} components, {len(design.nets)} nets, "
              f"{len(design.special)} supply nets", flush=True)
        clocks = arguments.clock or ["clk", "hclk"]
        missing = [clock for clock in clocks if clock not in design.pins]
        if missing:
            raise ParseError("no clock port " + ", ".join(missing))
        results = run_checks(design, clocks)
    except (ParseError, ValueError, IndexError, KeyError) as error:
        print(f"rule_check: FAIL, cannot check: {error}")
        return 2

    failed = 0
    for title, hits, note in results:
        print(f"  {title:<50} {len(hits):>6}  {'MISS' if hits else 'ok':<4}  {note}")
        for example in hits[:EXAMPLES]:
            print(f"      {example}")
        failed += bool(hits)
    print("rule_check: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
