#!/usr/bin/env python3
"""Page buffer pin markers of the rule deck"""

import argparse
import re
import sys

PIN_BAND_UM = (0.0, 0.048)
TOLERANCE_UM = 0.002


def fail_to_run(message):
    print(f"macro_pin_markers: FAIL, could not run: {message}")
    sys.exit(2)


def read_macros(def_path, master):
    # Read the origin and orientation of each macro of the given master
    units = None
    macros = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+" + re.escape(master) + r"\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    try:
        with open(def_path) as handle:
            for line in handle:
                if units is None:
                    found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                    if found:
                        units = int(found.group(1))
                found = pattern.match(line)
                if found:
                    macros.append((found.group(1), int(found.group(2)), int(found.group(3)), found.group(4)))
    except OSError as error:
        fail_to_run(str(error))
    if units is None:
        fail_to_run(f"{def_path} has no UNITS line")
    if not macros:
        fail_to_run(f"{def_path} places no {master}")
    return [(name, x / units, y / units, orient) for name, x, y, orient in macros]


def in_pin_band(x_low, x_high, macros):
    # Tell a marker that lies in the pin band along a macro's west edge
    for _, x, _, orient in macros:
        if orient != "N":
            continue
        low = x + PIN_BAND_UM[0] - TOLERANCE_UM
        high = x + PIN_BAND_UM[1] + TOLERANCE_UM
        if low <= x_low and x_high <= high:
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("violations", help="violations.txt of the rule deck run")
    parser.add_argument("def_file", help="DEF the deck ran on")
    parser.add_argument("--rule", default="M4.S.2")
    parser.add_argument("--master", default="fakeram_256x128")
    arguments = parser.parse_args()

    macros = read_macros(arguments.def_file, arguments.master)
    print(f"macro_pin_markers: {len(macros)} {arguments.master} in {arguments.def_file}")

    inside = 0
    outside = []
    try:
        with open(arguments.violations) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                if len(fields) != 5:
                    fail_to_run(f"{arguments.violations}:{number}: unparsed line")
                if fields[0] != arguments.rule:
                    continue
                x_low, _, x_high, _ = (float(value) for value in fields[1:])
                if in_pin_band(x_low, x_high, macros):
                    inside += 1
                else:
                    outside.append(line.strip())
    except OSError as error:
        fail_to_run(str(error))
    except ValueError as error:
        fail_to_run(f"{arguments.violations}: {error}")

    print(f"macro_pin_markers: {inside} {arguments.rule} markers inside the pin band of a macro")
    for line in outside:
        print(f"  outside the pin bands: {line}  MISS ")
    if outside:
        print(f"macro_pin_markers: FAIL, {len(outside)} {arguments.rule} markers outside the pin bands")
        sys.exit(1)
    print(f"macro_pin_markers: PASS, 0 {arguments.rule} markers outside the pin bands")


if __name__ == "__main__":
    main()
