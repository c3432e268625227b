#!/usr/bin/env python3
"""Routed DEF to GDS"""

import argparse
import glob
import os
import re
import sys

try:
    import pya as db
except ImportError:
    import klayout.db as db

DEFAULT_PLATFORM = "/opt/orfs/flow/platforms/asap7"
LEF_FILES = (
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
)
TECHNOLOGY = "KLayout/asap7.lyt"
CELL_LAYOUTS = "gds/asap7sc7p5t_28_*_220121a.gds"
# The kit ships no layout of its SRAM abstracts, so they stay black boxes
BLACK_BOXES = re.compile(r"^fakeram")
# The technology's DIEAREA layer, on which the reader draws each cell's outline
OUTLINE = (235, 0)
VIA_LAYERS = ("V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8")


# Take the paths from KLayout's -rd variables, or from the command line
def arguments():
    given = globals()
    if "def" in given and "gds" in given:
        return given["def"], given["gds"], given.get("platform_dir") or DEFAULT_PLATFORM
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cell layouts merged in.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--platform-dir", default=os.environ.get("PLATFORM_DIR", DEFAULT_PLATFORM))
    parsed = parser.parse_args()
    return parsed.def_file, parsed.gds_file, parsed.platform_dir


def reader_options(platform_dir):
    """The kit's layer map, with every LEF named by its full path."""
    technology = db.Technology()
    technology.load(os.path.join(platform_dir, TECHNOLOGY))
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology file gives its LEF relative to the DEF's folder, which
    # loses every signal via when the DEF lies elsewhere.
    lefs = [os.path.abspath(os.path.join(platform_dir, path)) for path in LEF_FILES]
    missing = [path for path in lefs if not os.path.isfile(path)]
    if missing:
        raise SystemExit(f"def2gds: FAIL, missing LEF {', '.join(missing)}")
    config.lef_files = lefs
    config.read_lef_with_def = False
    # Cells come from their GDS, not from their LEF abstracts, and placement
    # blockages stay out of the mask layers
    config.macro_resolution_mode = 1
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config
    return options


def shape_count(layout, top, name):
    """Shapes on a named layer, through the whole hierarchy."""
    count = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).name != name:
            continue
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            count += 1
            iterator.next()
    return count


def layer_counts(layout, cell):
    """Shapes of one cell on each of its layers, as text."""
    counts = []
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            counts.append(f"{info.layer}/{info.datatype} {count}")
    return ", ".join(counts) or "no shapes"


def clear_black_box(layout, cell):
    """Remove every shape of a black box but its outline, and say what was there before and after."""
    before = layer_counts(layout, cell)
    if not cell.is_leaf():
        raise SystemExit(f"def2gds: FAIL, black box {cell.name} holds instances")
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) != OUTLINE:
            cell.shapes(index).clear()
    outline = [
        shape
        for index in layout.layer_indexes()
        if (layout.get_info(index).layer, layout.get_info(index).datatype) == OUTLINE
        for shape in cell.shapes(index).each()
    ]
    if len(outline) != 1 or not outline[0].is_box():
        raise SystemExit(f"def2gds: FAIL, black box {cell.name} has {len(outline)} outline shapes, not one box")
    return before, layer_counts(layout, cell)


def main():
    def_file, gds_file, platform_dir = arguments()
    print(f"def2gds: reading {def_file}", flush=True)
    layout = db.Layout()
    layout.read(def_file, reader_options(platform_dir))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"def2gds: FAIL, {len(tops)} top cells after reading the DEF")
    top = tops[0]
    used = {layout.cell(index).name for index in top.called_cells()}

    # Merge the cell layouts over the empty cells that the DEF left
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    libraries = sorted(glob.glob(os.path.join(platform_dir, CELL_LAYOUTS)))
    if not libraries:
        raise SystemExit(f"def2gds: FAIL, no cell layouts under {platform_dir}")
    for library in libraries:
        print(f"def2gds: merging {library}", flush=True)
        layout.read(library, merge)

    # Drop library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Clear the black boxes down to their outlines
    # The reader draws every macro from its LEF abstract (macro_resolution_mode 1 above), which the
    # standard cells need until their layouts overwrite them. The page buffers have no layout, so
    # their cells would keep the abstract's pin and label shapes, and a rule deck reads those pin
    # shapes as drawn metal. Their cells are cleared here instead of reading them in another
    # mode, since the one reading serves both kinds of cell. The chip merges the macro's own layout
    # under the same cell name.
    black_boxes = sorted(name for name in used if BLACK_BOXES.match(name))
    for name in black_boxes:
        cell = layout.cell(name)
        before, after = clear_black_box(layout, cell)
        print(f"def2gds: black box {name}: before {before}; after {after}", flush=True)

    # Every used cell needs a layout, but for the black boxes
    empty = []
    for name in sorted(used):
        cell = layout.cell(name)
        if cell.is_empty() and name not in black_boxes:
            empty.append(name)
    if empty:
        raise SystemExit(f"def2gds: FAIL, no layout for {', '.join(empty)}")

    # The routing's vias must have come through
    vias = {name: shape_count(layout, top, name) for name in VIA_LAYERS}
    print("def2gds: via shapes " + ", ".join(f"{name} {count}" for name, count in vias.items()), flush=True)
    if not all(vias[name] for name in ("V1", "V2", "V3", "V4")):
        raise SystemExit("def2gds: FAIL, signal vias are missing")

    layout.write(gds_file)
    print(f"def2gds: wrote {gds_file}, top {top.name}, {len(used)} cells used", flush=True)
    return 0


if __name__ == "__main__" or "def" in globals():
    sys.exit(main())
