#!/usr/bin/env python3
"""Bad copies of the hand-off GDS for the integration check

pins     the page buffer cell carries its abstract's pins and labels again, drawn from the kit's
         LEF with the technology's layer map, as the stream wrote it before release 1.1
moved    one page buffer sits 0.27 um east of its place in the layout
missing  one page buffer is left out
"""

import os
import sys

try:
    import pya as db
except ImportError:
    import klayout.db as db

MACRO = "fakeram_256x128"
TECHNOLOGY = "KLayout/asap7.lyt"
LEF_FILES = ("lef/asap7_tech_1x_201209.lef", "lef/fakeram_256x128.lef")


def abstract(platform_dir):
    """The page buffer as the reader draws it from the kit's LEF"""
    technology = db.Technology()
    technology.load(os.path.join(platform_dir, TECHNOLOGY))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.join(platform_dir, LEF_FILES[0])]
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(os.path.join(platform_dir, LEF_FILES[1]), options)
    cell = layout.cell(MACRO)
    if cell is None:
        raise SystemExit(f"integration_gds_case: the LEF gave no {MACRO}")
    return layout, cell


def main():
    good, bad, mode = sys.argv[1:4]
    platform_dir = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    layout = db.Layout()
    layout.read(good)
    cell = layout.cell(MACRO)
    top = layout.top_cells()[0]
    placed = [instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()]
    if mode == "pins":
        source, drawn = abstract(platform_dir)
        copied = 0
        for index in source.layer_indexes():
            info = source.get_info(index)
            if (info.layer, info.datatype) == (235, 0):
                continue
            target = layout.layer(info.layer, info.datatype)
            for shape in drawn.shapes(index).each():
                cell.shapes(target).insert(shape)
                copied += 1
        print(f"integration_gds_case: {copied} abstract shapes put back into {MACRO}")
    elif mode == "moved":
        placed[0].transform(db.Trans(db.Vector(int(round(0.27 / layout.dbu)), 0)))
        print(f"integration_gds_case: one {MACRO} moved 0.27 um east")
    elif mode == "missing":
        placed[-1].delete()
        print(f"integration_gds_case: one {MACRO} left out")
    else:
        raise SystemExit(f"integration_gds_case: unknown case {mode}")
    layout.write(bad)
    return 0


if __name__ == "__main__":
    sys.exit(main())
