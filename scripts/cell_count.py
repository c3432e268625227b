#!/usr/bin/env python3
"""Routed cell count"""

import argparse
import collections
import fnmatch
import os
import re
import sys

PLANNED_CELLS = 50000
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fakeram_\w+$")
NAME = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


class ParseError(Exception):
    pass


def def_instances(path):
    """Names and masters of the COMPONENTS section of a DEF, with the count it declares checked."""
    masters = []
    declared = None
    statement = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if declared is None:
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if re.match(r"\s*END\s+COMPONENTS", line):
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(\s+\+.*)?\s*;$", statement)
            if not match:
                raise ParseError(f"{path}:{number}: unparsed component '{statement.strip()}'")
            masters.append((match.group(1), match.group(2)))
            statement = ""
        else:
            raise ParseError(f"{path}: no complete COMPONENTS section")
    if len(masters) != declared:
        raise ParseError(f"{path}: {len(masters)} components against {declared} declared")
    return masters


def verilog_instances(path):
    """Names and masters of the instances of a flat netlist, every statement accounted for."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    modules = re.findall(r"\bmodule\b", text)
    if len(modules) != 1:
        raise ParseError(f"{path}: {len(modules)} modules, a flat netlist has one")
    masters = []
    body = text[text.index("module"):]
    if not re.search(r"\bendmodule\s*$", body):
        raise ParseError(f"{path}: no endmodule at the end")
    body = re.sub(r"\bendmodule\s*$", "", body)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if re.match(r"(module|input|output|inout|wire|assign|supply0|supply1)\b", statement):
            continue
        match = re.match(r"([A-Za-z_][A-Za-z0-9_]*)\s+" + NAME + r"\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            raise ParseError(f"{path}: unparsed statement '{statement[:120]}'")
        masters.append((match.group(2), match.group(1)))
    return masters


def read_instances(path):
    if not os.path.isfile(path):
        raise ParseError(f"missing {path}")
    if path.endswith(".def"):
        return def_instances(path)
    if path.endswith(".v"):
        return verilog_instances(path)
    raise ParseError(f"{path} is neither a DEF nor a Verilog netlist")


def classify(masters):
    """Count standard cells, physical-only cells and macros by master."""
    counts = collections.Counter()
    cells = collections.Counter()
    for master in masters:
        if MACRO.match(master):
            counts["macros"] += 1
        elif not STANDARD_CELL.match(master):
            raise ParseError(f"master {master} is neither a standard cell nor a known macro")
        elif PHYSICAL_ONLY.match(master):
            counts["physical"] += 1
        else:
            cells[master] += 1
    return counts, cells


def plain_name(name):
    """Instance name with the DEF and Verilog escapes taken out."""
    return name.lstrip("\\").replace("\\", "").strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="routed DEF or its netlist")
    parser.add_argument("--planned", type=int, default=PLANNED_CELLS)
    parser.add_argument("--apart", action="append", default=[], metavar="PATTERN",
                        help="instance names (fnmatch) counted apart and left out of the planned count")
    args = parser.parse_args()

    print(f"cell_count: reading {args.layout}", flush=True)
    try:
        counted = []
        apart = []
        for name, master in read_instances(args.layout):
            matched = any(fnmatch.fnmatchcase(plain_name(name), pattern) for pattern in args.apart)
            (apart if matched else counted).append(master)
        counts, cells = classify(counted)
        apart_counts, apart_cells = classify(apart)
    except (ParseError, OSError) as error:
        print(f"cell_count: cannot check: {error}")
        print("cell_count: FAIL (could not count)")
        return 2
    total = sum(cells.values())
    if total == 0:
        print("cell_count: cannot check: no standard cell found")
        print("cell_count: FAIL (could not count)")
        return 2
    sequential = sum(count for master, count in cells.items() if re.match(r"(SDF|DFF|DHL|DLL|ICG)", master))
    buffers = sum(count for master, count in cells.items() if re.match(r"(BUF|INV)", master))
    print(f"cell_count: {total} standard cells ({sequential} flops, latches and clock gates, {buffers} buffers and "
          f"inverters), {counts['physical']} taps, fillers and decaps left out, {counts['macros']} macros")
    if args.apart:
        print(f"cell_count: {sum(apart_cells.values())} standard cells apart ({', '.join(args.apart)}), "
              f"{apart_counts['physical']} physical-only and {apart_counts['macros']} macros among them, "
              "not held to the plan")
        for master, count in sorted(apart_cells.items()):
            print(f"cell_count:   {count:6d} {master}")

    share = 100.0 * total / args.planned
    figures = f"{total} routed standard cells, {share:.1f}% of the planned {args.planned}"
    if args.apart:
        figures += f" ({sum(apart_cells.values())} more counted apart)"
    if total > args.planned:
        print(f"cell_count: FAIL {figures}, {total - args.planned} over the plan")
        return 1
    print(f"cell_count: PASS {figures}, {args.planned - total} short of the plan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
