#!/usr/bin/env python3
"""Page buffers in the hand-off GDS

The hand-off GDS carries each page buffer as an empty cell under the macro's name, placed as in the
layout, and the chip merges the SRAM's own layout under that name at assembly. This check fails when
that cell carries any shape but its outline (metal, pins, labels or vias would then clash with the
merged layout and be read as the block's own), holds instances, or when a page buffer of the
layout is missing from the GDS, moved, turned, or added.

Exit status: 0 pass, 1 a miss, 2 the check could not run.
"""

import argparse
import re
import sys

try:
    import pya as db
except ImportError:
    import klayout.db as db

# The technology's DIEAREA layer, on which the stream draws each cell's outline
OUTLINE = (235, 0)
# DEF orientation of each rotation code of a GDS placement: R0, R90, R180, R270, then mirrored
# about the x axis, at 45 degrees, about the y axis and at 135 degrees
ORIENTATIONS = ("N", "W", "S", "E", "FS", "FE", "FN", "FW")


class CannotCheck(Exception):
    pass


def def_placements(path, macro):
    """Page buffers of the layout: {(x_um, y_um, orientation): [instance names]}"""
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise CannotCheck(f"cannot read {path}: {error}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise CannotCheck(f"{path} has no UNITS or no COMPONENTS section")
    scale = int(units.group(1))
    placements = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or words[2] != macro:
            continue
        placed = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if not placed:
            raise CannotCheck(f"{words[1]} has no placement in {path}")
        key = (int(placed.group(1)) / scale, int(placed.group(2)) / scale, placed.group(3))
        placements.setdefault(key, []).append(words[1])
    return placements


def gds_placements(layout, top, cell):
    """Page buffers of the GDS: {(x_um, y_um, orientation): count}, from the outline's lower left"""
    box = cell.bbox()
    if box.empty():
        raise CannotCheck(f"cell {cell.name} has no outline, so its placement cannot be read")
    placements = {}
    for instance in top.each_inst():
        if instance.cell_index != cell.cell_index():
            continue
        if instance.is_regular_array() and instance.size() > 1:
            raise CannotCheck(f"{cell.name} is placed as an array")
        trans = instance.cplx_trans
        if abs(trans.mag - 1) > 1e-9 or trans.is_complex():
            raise CannotCheck(f"{cell.name} is placed with a magnification or an odd angle")
        placed = box.transformed(instance.trans)
        key = (
            round(placed.left * layout.dbu, 4),
            round(placed.bottom * layout.dbu, 4),
            ORIENTATIONS[instance.trans.rot],
        )
        placements[key] = placements.get(key, 0) + 1
    return placements


def cell_contents(layout, cell):
    """Shapes of the cell on each layer but the outline, and its instances"""
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = cell.shapes(index).size()
        if count and (info.layer, info.datatype) != OUTLINE:
            shapes[f"{info.layer}/{info.datatype}"] = count
    return shapes, cell.child_instances()


def check(gds, def_file, macro, top_name):
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        raise CannotCheck(f"cannot read {gds}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CannotCheck(f"{gds} has no cell {top_name}")
    cell = layout.cell(macro)
    expected = def_placements(def_file, macro)
    if not expected:
        raise CannotCheck(f"{def_file} places no {macro}")
    if cell is None:
        raise CannotCheck(f"{gds} has no cell {macro}")

    results = []
    shapes, children = cell_contents(layout, cell)
    detail = ", ".join(f"{layer} {count}" for layer, count in sorted(shapes.items()))
    if shapes or children:
        results.append(("page buffer cell empty", False,
                        f"{macro} carries {detail or 'no shapes'} and {children} instances beside its outline"))
    else:
        results.append(("page buffer cell empty", True, f"{macro} holds its outline alone"))

    found = gds_placements(layout, top, cell)
    misses = []
    for key, names in sorted(expected.items()):
        have = found.get(key, 0)
        if have < len(names):
            misses.append(f"{', '.join(names)} at ({key[0]:.3f}, {key[1]:.3f}) {key[2]} missing")
    for key, count in sorted(found.items()):
        want = len(expected.get(key, []))
        if count > want:
            misses.append(f"{count - want} {macro} at ({key[0]:.3f}, {key[1]:.3f}) {key[2]} not in the layout")
    placed = sum(found.values())
    wanted = sum(len(names) for names in expected.values())
    if misses:
        results.append(("page buffers placed as in the layout", False, "; ".join(misses)))
    else:
        results.append(("page buffers placed as in the layout", True, f"{placed} of {wanted}"))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("--macro", default="fakeram_256x128")
    parser.add_argument("--top", default="ocana_cmp")
    arguments = parser.parse_args()
    try:
        results = check(arguments.gds, arguments.def_file, arguments.macro, arguments.top)
    except CannotCheck as error:
        print(f"integration_gds: FAIL (cannot check: {error})")
        return 2
    except Exception as error:  # a crash is no pass and no miss
        print(f"integration_gds: FAIL (cannot check: {type(error).__name__}: {error})")
        return 2
    for name, passed, detail in results:
        print(f"  {name:38s} {'ok  ' if passed else 'MISS'} {detail}")
    failed = [name for name, passed, _ in results if not passed]
    if failed:
        print(f"integration_gds: FAIL {len(failed)} of {len(results)} checks missed ({'; '.join(failed)}) in {arguments.gds}")
        return 1
    print(f"integration_gds: PASS {len(results)} checks in {arguments.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
