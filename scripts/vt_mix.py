#!/usr/bin/env python3
"""Threshold voltage mix of the routed design"""

import argparse
import collections
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_count import ParseError, classify, read_instances  # noqa: E402

SLVT_LIMIT_PCT = 28.0
FLAVOR = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="routed DEF or its netlist")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()

    print(f"vt_mix: reading {args.layout}", flush=True)
    try:
        _, cells = classify([master for _, master in read_instances(args.layout)])
    except (ParseError, OSError) as error:
        print(f"vt_mix: cannot check: {error}")
        print("vt_mix: FAIL (could not count)")
        return 2
    total = sum(cells.values())
    if total == 0:
        print("vt_mix: cannot check: no standard cell found")
        print("vt_mix: FAIL (could not count)")
        return 2

    flavors = collections.Counter()
    sequential_slvt = 0
    for master, count in cells.items():
        flavor = FLAVOR[master.rsplit("_", 1)[1]]
        flavors[flavor] += count
        if flavor == "SLVT" and re.match(r"(SDF|DFF|DHL|DLL|ICG)", master):
            sequential_slvt += count
    for flavor in ("LVT", "SLVT", "RVT", "SRAM"):
        if flavors[flavor]:
            print(f"vt_mix:   {flavor:<5} {flavors[flavor]:>7} cells  {100.0 * flavors[flavor] / total:5.1f}%")
    print(f"vt_mix: {sequential_slvt} of the SLVT cells are flops, latches or clock gates")

    share = 100.0 * flavors["SLVT"] / total
    figures = f"SLVT {flavors['SLVT']} of {total} standard cells, {share:.2f}% against at most {args.limit:g}%"
    if share > args.limit:
        print(f"vt_mix: FAIL {figures}")
        return 1
    print(f"vt_mix: PASS {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
