#!/usr/bin/env python3
"""Hand-off abstract cases for the abstract check"""

import argparse

WIDTH, HEIGHT = 263680, 164800
NOTCH_X, NOTCH_Y = 158080, 90560
TRACK_FIRST = 16
TRACK_PITCH = 64
RESERVED_EVERY = 5
KEEP_OUT = 48
RULE_WIDTH = 32
PLAIN_LAYERS = ("M1", "M2", "M3", "M4", "M5")
STRAP_LAYERS = ("M8", "M9")
WEST_PINS = {"s_axis_tdata[0]": 10000, "haddr[0]": 83472, "clk": 145344}
SOUTH_PINS = {"m_axis_tdata[0]": 100000, "m_axis_tvalid": 130128}
SUPPLIES = {"VDD": ("POWER", 14000), "VSS": ("GROUND", 35600)}
CASES = ("good", "reserved_blocked", "open_track", "no_rule_width", "notch_obstruction", "pin_north",
         "pin_layer", "supply_layer", "no_outline", "truncated")

BODY = [(0, 0, WIDTH, NOTCH_Y), (0, NOTCH_Y, NOTCH_X, HEIGHT)]


def um(value):
    return f"{value / 1000:.3f}"


def rect(box):
    return f"      RECT {um(box[0])} {um(box[1])} {um(box[2])} {um(box[3])} ;"


def obstructed_bands(horizontal):
    """Obstructions between the reserved tracks, over the L."""
    extent = HEIGHT if horizontal else WIDTH
    free = []
    centre = TRACK_FIRST
    while centre - KEEP_OUT < extent:
        free.append((centre - KEEP_OUT, centre + KEEP_OUT))
        centre += TRACK_PITCH * RESERVED_EVERY
    bands = []
    low = 0
    for start, end in free:
        if start > low:
            bands.append((low, start))
        low = max(low, end)
    if low < extent:
        bands.append((low, extent))
    boxes = []
    split = NOTCH_Y if horizontal else NOTCH_X
    for low, high in bands:
        for part_low, part_high in ((low, min(high, split)), (max(low, split), high)):
            if part_low >= part_high:
                continue
            if horizontal:
                boxes.append((0, part_low, WIDTH if part_high <= NOTCH_Y else NOTCH_X, part_high))
            else:
                boxes.append((part_low, 0, part_high, HEIGHT if part_high <= NOTCH_X else NOTCH_Y))
    return boxes


def pin(name, use, direction, layer, box):
    return [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT",
            f"      LAYER {layer} ;", rect(box).replace("      RECT", "        RECT"), "    END", f"  END {name}"]


def build(case):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
             "END UNITS", "", "MACRO ocana_cmp", "  FOREIGN ocana_cmp 0 0 ;", "  CLASS BLOCK ;",
             f"  SIZE {um(WIDTH)} BY {um(HEIGHT)} ;"]

    # Pins on the west and south edges, supply straps on M9
    for name, y in WEST_PINS.items():
        box = (0, y, 84, y + 24)
        if case == "pin_north" and name == "clk":
            box = (20000, HEIGHT - 84, 20024, HEIGHT)
        lines += pin(name, "SIGNAL", "INPUT", "M4", box)
    for name, x in SOUTH_PINS.items():
        layer = "M4" if case == "pin_layer" and name == "m_axis_tvalid" else "M5"
        lines += pin(name, "SIGNAL", "OUTPUT", layer, (x, 0, x + 24, 84))
    for name, (use, x) in SUPPLIES.items():
        layer = "M8" if case == "supply_layer" and name == "VSS" else "M9"
        lines += pin(name, use, "INOUT", layer, (x, 0, x + 1600, HEIGHT))

    # Obstructions over the L, with the reserved M6 and M7 tracks open
    lines.append("  OBS")
    for layer in PLAIN_LAYERS:
        lines.append(f"    LAYER {layer} ;")
        lines += [rect(box) for box in BODY]
        if case == "notch_obstruction" and layer == "M3":
            lines.append(rect((200000, 120000, 210000, 130000)))
    for layer, horizontal in (("M6", True), ("M7", False)):
        rule = "" if case == "no_rule_width" and layer == "M6" else f" DESIGNRULEWIDTH {um(RULE_WIDTH)}"
        lines.append(f"    LAYER {layer}{rule} ;")
        boxes = obstructed_bands(horizontal)
        if case == "open_track" and layer == "M7":
            boxes = boxes[:100] + boxes[101:]
        lines += [rect(box) for box in boxes]
        if case == "reserved_blocked" and layer == "M6":
            centre = TRACK_FIRST + 100 * TRACK_PITCH * RESERVED_EVERY
            lines.append(rect((50000, centre - KEEP_OUT, 60000, centre + KEEP_OUT)))
    for layer in STRAP_LAYERS:
        lines.append(f"    LAYER {layer} ;")
        lines += [rect(box) for box in BODY]
    if case != "no_outline":
        corners = [(0, 0), (0, HEIGHT), (NOTCH_X, HEIGHT), (NOTCH_X, NOTCH_Y), (WIDTH, NOTCH_Y), (WIDTH, 0)]
        lines += ["    LAYER OVERLAP ;", "      POLYGON " + " ".join(f"{um(x)} {um(y)}" for x, y in corners) + " ;"]
    lines += ["  END", "END ocana_cmp", "", "END LIBRARY"]

    if case == "truncated":
        lines = lines[:len(lines) // 2]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write a hand-off LEF abstract with one fault, or none.")
    parser.add_argument("lef", help="LEF file to write")
    parser.add_argument("case", choices=CASES)
    arguments = parser.parse_args()
    with open(arguments.lef, "w", encoding="utf-8") as handle:
        handle.write(build(arguments.case))
    print(f"abstract_case: {arguments.case} written to {arguments.lef}")


if __name__ == "__main__":
    main()
