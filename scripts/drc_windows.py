#!/usr/bin/env python3
"""Windows and markers of sign-off's rule deck runs

Sign-off runs the rule deck on a sample of the die's windows, a new sample
for each --seed. This reads the output folders of such runs and prints the
windows that each one ran on, their union, and each marker of the runs'
violation lists, by rule, beside the drc items of each run's report. It
judges nothing: the runs' own verdicts stand.

A window is located on a grid of COLUMNS x ROWS over the die's bounding box,
as the grid cell that holds most of its clip's V1 to V8 shapes; a clip without
them is
located where the bounding boxes of its layers overlap, and one that has no
such overlap is counted as unlocated.
"""

import argparse
import glob
import json
import os
import sys
from collections import Counter, defaultdict

try:
    import pya as db
except ImportError:
    import klayout.db as db

# V1 to V8: small shapes in every window that holds logic, and in the supply grid over the page buffers
VIA_LAYERS = ((21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0))


def window_index(path, width, height, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()[0]
    step_x, step_y = width / columns, height / rows
    votes = Counter()
    for layer, datatype in VIA_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for polygon in db.Region(top.begin_shapes_rec(index)).each():
            centre = polygon.bbox().to_dtype(layout.dbu).center()
            votes[(int(centre.x // step_x), int(centre.y // step_y))] += 1
    if votes:
        # The clip holds the shapes that touch its window and a margin, so most vias lie inside it
        return votes.most_common(1)[0][0]
    # No vias: the window is where the bounding boxes of all its layers overlap
    box = None
    for index in layout.layer_indexes():
        layer_box = db.Region(top.begin_shapes_rec(index)).bbox()
        if not layer_box.empty():
            box = layer_box if box is None else box & layer_box
    if box is None or box.empty():
        return None
    centre = box.to_dtype(layout.dbu).center()
    return int(centre.x // step_x), int(centre.y // step_y)


def markers(folder):
    path = os.path.join(folder, "drc", "violations.txt")
    found = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) != 5:
                raise SystemExit(f"drc_windows: cannot read line '{line.rstrip()}' of {path}")
            found.append((words[0], *map(float, words[1:])))
    return found


def verdict(folder):
    """The drc items of the run's own report, as it judged them"""
    path = os.path.join(folder, "report.json")
    with open(path) as source:
        report = json.load(source)
    try:
        return [(item["name"], item["status"]) for item in report["checks"]["drc"]["items"]]
    except KeyError:
        raise SystemExit(f"drc_windows: {path} has no drc items")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folders", nargs="+", help="sign-off output folders, each with drc/")
    parser.add_argument("--die", nargs=2, type=float, default=(263.68, 164.80), metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, default=(27, 17), metavar=("COLUMNS", "ROWS"))
    arguments = parser.parse_args()
    width, height = arguments.die
    columns, rows = arguments.grid

    union = set()
    every = set()
    for folder in arguments.folders:
        clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not clips:
            raise SystemExit(f"drc_windows: no window clips in {folder}/drc")
        located = set()
        unlocated = 0
        repeated = 0
        for clip in clips:
            index = window_index(clip, width, height, columns, rows)
            if index is None:
                unlocated += 1
            elif index in located:
                repeated += 1
            else:
                located.add(index)
        union |= located
        found = markers(folder)
        by_rule = Counter(rule for rule, *_ in found)
        every.update(found)
        print(f"{folder}: {len(clips)} windows, {len(located)} located, {repeated} located twice, {unlocated} unlocated")
        print("  windows (column,row): " + " ".join(f"{c},{r}" for c, r in sorted(located)))
        print("  markers: " + (", ".join(f"{rule} {count}" for rule, count in sorted(by_rule.items())) or "none"))
        items = verdict(folder)
        print("  sign-off's drc items: " + ", ".join(f"{name} {status}" for name, status in items))
    print(f"union: {len(union)} of {columns * rows} windows located over {len(arguments.folders)} runs")
    distinct = Counter(rule for rule, *_ in every)
    print(f"union markers, each place once ({len(every)}): "
          + (", ".join(f"{rule} {count}" for rule, count in sorted(distinct.items())) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
