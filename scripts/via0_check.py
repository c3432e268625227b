#!/usr/bin/env python3
"""V0 width against M1 across its run"""

import argparse
import os
import re
import sys
import time

try:
    import klayout.db as db
except ImportError:
    print("via0_check: cannot check: no klayout.db in this Python")
    print("via0_check: FAIL (could not run)")
    sys.exit(2)

DEFAULT_PLATFORM = "/opt/orfs/flow/platforms/asap7"
LAYER_PROPERTIES = "KLayout/asap7.lyp"
ROUTING_NAME = re.compile(r"^(M\d+|V[1-9]\d*)$")
SQUARE = 2
LISTED = 40


class CannotCheck(Exception):
    pass


def progress(message):
    print(f"via0_check: {message}", flush=True)


def read_layer_names(platform_dir):
    """Name and purpose of each layer and datatype in the kit's layer properties."""
    path = os.path.join(platform_dir, LAYER_PROPERTIES)
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CannotCheck(f"no layer properties: {error}")
    names = {}
    for layer, datatype, name, purpose in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)\s*</name>", text):
        names[(int(layer), int(datatype))] = (name, purpose.lower())
    return names


def drawing_layer(layout, names, wanted):
    for (layer, datatype), (name, purpose) in names.items():
        if name == wanted and purpose == "drawing":
            index = layout.find_layer(layer, datatype)
            if index is None:
                raise CannotCheck(f"the layout has no {wanted} drawing layer ({layer}/{datatype})")
            return index
    raise CannotCheck(f"the layer properties name no {wanted} drawing layer")


def routing_cells(layout, top, names):
    """Cells that the DEF's routing made, with shapes on metal and cut layers alone."""
    found = []
    for index in top.called_cells():
        cell = layout.cell(index)
        used = [layout.get_info(layer) for layer in layout.layer_indexes() if not cell.bbox(layer).empty()]
        if used and all(ROUTING_NAME.match(names.get((info.layer, info.datatype), ("",))[0]) for info in used):
            found.append(index)
    return found


def layer_region(top, layer, min_depth=0, skip=()):
    iterator = top.begin_shapes_rec(layer)
    iterator.min_depth = min_depth
    if skip:
        iterator.unselect_cells(list(skip))
    return db.Region(iterator)


def buried_v0(v0, m1, unit):
    """V0s that M1 covers past every side, so that no M1 edge lies on them, and V0s that M1 leaves bare."""
    sides = (v0.sized(unit, 0, SQUARE) - v0) + (v0.sized(0, unit, SQUARE) - v0)
    open_sides = sides - m1
    found = (v0 - v0.interacting(open_sides)) + v0.interacting(v0 - m1)
    found.merge()
    return found


def owners(top, layer, box, routed):
    """Name of the cell instance over a box, and of the routed nets whose M1 touches it."""
    cells = sorted(str(inst.property(1)) for inst in top.each_overlapping_inst(box)
                   if inst.cell_index not in routed and inst.property(1) is not None)
    nets = set()
    iterator = top.begin_shapes_rec_touching(layer, box)
    while not iterator.at_end():
        name = iterator.shape().property(1)
        if name is not None:
            nets.add(str(name))
        iterator.next()
    return (cells[:1] or ["-"]) + sorted(nets)


def check(args):
    # Read the layout and the kit's layer names
    names = read_layer_names(args.platform_dir)
    if not os.path.isfile(args.gds):
        raise CannotCheck(f"no layout {args.gds}")
    progress(f"reading {args.gds}")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        raise CannotCheck(f"unreadable layout: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotCheck(f"{len(tops)} top cells")
    top = tops[0]
    v0_layer = drawing_layer(layout, names, "V0")
    m1_layer = drawing_layer(layout, names, "M1")

    # Split M1 into the cells' own and the routing's
    routed = routing_cells(layout, top, names)
    cells = [index for index in top.called_cells() if index not in set(routed)]
    v0 = layer_region(top, v0_layer)
    m1_cells = layer_region(top, m1_layer, min_depth=1, skip=routed)
    m1_routed = layer_region(top, m1_layer, skip=cells)
    progress(f"{top.name}: {v0.count()} V0 shapes, {m1_cells.count()} M1 shapes in cells and "
             f"{m1_routed.count()} in the routing")
    if v0.is_empty() or m1_cells.is_empty() or m1_routed.is_empty():
        raise CannotCheck("no V0, cell M1 or routed M1 in the layout")

    # Judge the V0s whose band the routing's own M1 touches. The bands are one
    # database unit deep, so that only an M1 edge that lies exactly on a side
    # of the V0 leaves its band open.
    unit = 1
    added = m1_routed - m1_cells
    judged = v0.interacting(added.sized(unit, unit, SQUARE))
    judged.merge()
    m1_stock = m1_cells.interacting(judged)
    m1_stock.merge()
    m1 = m1_stock + m1_routed.interacting(judged)
    m1.merge()
    progress(f"{added.count()} routed M1 shapes off the cells' M1, {judged.count()} V0s beside them")

    # Find the buried V0s, and set aside those that the cells bury alone. M1 is
    # as wide as a V0 across its run where an M1 edge lies on a side of the V0,
    # so a V0 fails where M1 passes all four sides.
    failing = buried_v0(judged, m1, unit)
    stock = buried_v0(failing, m1_stock, unit)
    design = failing - stock

    # Count the milder case too, where M1 reaches past a V0 in both directions
    # but some side still keeps an M1 edge on it
    reach_x = judged.interacting((judged.sized(unit, 0, SQUARE) - judged) & m1)
    reach_y = judged.interacting((judged.sized(0, unit, SQUARE) - judged) & m1)
    widened = (reach_x & reach_y) - failing
    progress(f"{widened.count()} V0s with M1 past them in both directions and an edge still on a side (allowed)")
    progress(f"{stock.count()} buried V0s that the cells' own M1 buries (stock, not counted)")

    # List the failing V0s with their cell and the nets that reach them
    lines = []
    for box in sorted(polygon.bbox() for polygon in design.each()):
        corners = " ".join(f"{value * layout.dbu:.4f}" for value in (box.left, box.bottom, box.right, box.top))
        lines.append(f"{corners} {' '.join(owners(top, m1_layer, box.enlarged(unit, unit), set(routed)))}")
    for line in lines[:LISTED]:
        progress(f"  V0 {line}")
    if len(lines) > LISTED:
        progress(f"  and {len(lines) - LISTED} more")
    if args.positions:
        with open(args.positions, "w") as handle:
            handle.write("".join(line + "\n" for line in lines))
        progress(f"wrote {len(lines)} positions to {args.positions}")
    return len(lines), judged.count()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="final GDS with the cell layouts merged in")
    parser.add_argument("--platform-dir", default=os.environ.get("PLATFORM_DIR") or DEFAULT_PLATFORM)
    parser.add_argument("--positions", help="file for the failing V0 boxes in um, each with its cell and nets")
    args = parser.parse_args()

    started = time.time()
    try:
        count, judged = check(args)
    except Exception as error:
        print(f"via0_check: cannot check: {error}")
        print("via0_check: FAIL (could not run)")
        return 2
    seconds = time.time() - started
    if count:
        print(f"via0_check: FAIL {count} of {judged} V0s beside routed M1 have M1 past every side ({seconds:.0f} s)")
        return 1
    print(f"via0_check: PASS none of {judged} V0s beside routed M1 has M1 past every side ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
