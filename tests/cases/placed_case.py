#!/usr/bin/env python3
"""Placed design cases for the floorplan check"""

import argparse
import os

SITE = 54
ROW = 270
FLOP = ("SDFHx1_ASAP7_75t_L", 1350)
LATCH = ("DLLx1_ASAP7_75t_L", 810)
MACRO = ("fakeram_256x128", 16720, 84000)
UTILIZATION = 0.48
CHAINS = 8
FABRIC_FLOPS = 120
CASES = ("good", "outline", "utilization", "notch_cell", "notch_row", "pin_side", "pin_layer",
         "macro_orient", "macro_count", "chain_balance", "chain_count", "chain_end", "lockup",
         "chain_report", "layer_setting", "trunk_setting", "supply_strap")


def outline(case):
    """L-shaped die, a notch of 0.4 of the width by 0.45 of the height, all on a 0.32 um grid."""
    if case == "outline":
        return [(0, 0), (204160, 0), (204160, 127360), (0, 127360)], 204160, 127360
    if case == "utilization":
        width, height, notch_x, notch_y = 250880, 156800, 150400, 86400
    else:
        width, height, notch_x, notch_y = 225280, 140800, 135040, 77440
    die = [(0, 0), (width, 0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0, height)]
    return die, width, height


def l_area(die):
    area = 0
    for (x1, y1), (x2, y2) in zip(die, die[1:] + die[:1]):
        area += x1 * y2 - x2 * y1
    return abs(area) / 2


def build(case):
    die, width, height = outline(case)
    reference, _, _ = outline("good")
    macros = []
    macro_count = 7 if case == "macro_count" else 8
    for index in range(macro_count):
        lane, buffer = divmod(index, 4)
        name = f"u_lane{lane}.u_{('ibuf0', 'ibuf1', 'obuf0', 'obuf1')[buffer]}.u_macro"
        orient = "S" if case == "macro_orient" and index == 5 else "N"
        macros.append((name, index * 16880, height - MACRO[2], orient))

    # Fill the rest of the target area with scan flops
    macro_area = 8 * MACRO[1] * MACRO[2]
    flop_area = FLOP[1] * ROW
    flop_count = int((UTILIZATION * l_area(reference) - macro_area - LATCH[1] * ROW) / flop_area)
    if case == "macro_count":
        flop_count += MACRO[1] * MACRO[2] // flop_area
    fabric = [f"u_regs.r\\[{index}\\]" for index in range(FABRIC_FLOPS)]
    core = [f"u_core.r\\[{index}\\]" for index in range(flop_count - FABRIC_FLOPS - 1)]
    synchronizer = "u_ctrl_cdc.u_sync.stage1"
    core.insert(len(core) // 2, synchronizer)

    # Order the chains: the fabric flops first, then the core flops
    order = fabric + core
    lengths = [len(order) // CHAINS + (index < len(order) % CHAINS) for index in range(CHAINS)]
    if case == "chain_balance":
        lengths[0] += 1
        lengths[-1] -= 1
    chains = []
    start = 0
    for length in lengths:
        chains.append(order[start:start + length])
        start += length
    if case == "chain_end":
        chain = next(flops for flops in chains if synchronizer in flops)
        chain.remove(synchronizer)
        chain.append(synchronizer)

    # Place the flops and the latch row by row under the macros
    placed = []
    x, y = 0, 0
    for name in order + ["scan_lockup_0_0"]:
        master, cell_width = LATCH if name.startswith("scan_lockup") else FLOP
        if x + cell_width > width:
            x, y = 0, y + ROW
        placed.append((name, master, x, y, "N" if (y // ROW) % 2 == 0 else "FS"))
        x += cell_width + SITE
    rows = y // ROW + 1
    if case == "notch_cell":
        name, master, _, _, orient = placed[-2]
        placed[-2] = (name, master, width - 20000, height - 10000, orient)
    return die, width, height, macros, placed, rows, chains


def write_def(path, case, die, width, height, macros, placed, rows, chains):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN placed_case ;",
             "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA " + " ".join(f"( {x} {y} )" for x, y in die) + " ;"]
    sites = width // SITE
    for row in range(rows):
        lines.append(f"ROW ROW_{row} asap7sc7p5t 0 {row * ROW} {'N' if row % 2 == 0 else 'FS'} DO {sites} BY 1 STEP {SITE} 0 ;")
    if case == "notch_row":
        lines.append(f"ROW ROW_{rows} asap7sc7p5t {width - 40000} {height - 5400} N DO 500 BY 1 STEP {SITE} 0 ;")
    lines.append(f"TRACKS Y 16 DO {height // 64} STEP 64 LAYER M6 ;")
    lines.append(f"TRACKS X 16 DO {width // 64} STEP 64 LAYER M7 ;")

    lines.append(f"COMPONENTS {len(macros) + len(placed)} ;")
    for name, x, y, orient in macros:
        lines.append(f"    - {name} {MACRO[0]} + FIXED ( {x} {y} ) {orient} ;")
    for name, master, x, y, orient in placed:
        lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;")
    lines.append("END COMPONENTS")

    west = ["clk", "hclk", "rst_n", "hresetn", "scan_en", "test_mode", "hsel", "s_axis_tdata[0]"]
    west += [f"scan_in[{chain}]" for chain in range(CHAINS)] + [f"scan_out[{chain}]" for chain in range(CHAINS)]
    south = ["m_axis_tdata[0]", "m_axis_tvalid"]
    pins = []
    for index, name in enumerate(west):
        layer = "M5" if case == "pin_layer" and name == "s_axis_tdata[0]" else "M4"
        pins.append((name, layer, 42, 4000 + index * 2000))
    for index, name in enumerate(south):
        if case == "pin_side" and name == "m_axis_tvalid":
            pins.append((name, "M4", 42, 4000 + len(west) * 2000))
        else:
            pins.append((name, "M5", 40000 + index * 2000, 42))
    lines.append(f"PINS {len(pins)} ;")
    for name, layer, x, y in pins:
        direction = "OUTPUT" if name.startswith(("scan_out", "m_axis")) else "INPUT"
        shape = "( -42 -12 ) ( 42 12 )" if layer == "M4" else "( -12 -42 ) ( 12 42 )"
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + PORT + LAYER {layer} {shape} + PLACED ( {x} {y} ) N ;")
    lines.append("END PINS")

    strap = "M6" if case == "supply_strap" else "M8"
    lines.append("SPECIALNETS 2 ;")
    lines.append("    - VDD ( * VDD ) + USE POWER")
    lines.append(f"      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( {width} 0 )")
    lines.append(f"      NEW {strap} 144 + SHAPE STRIPE ( 0 2000 ) ( {width} 2000 )")
    lines.append(f"      NEW M5 216 + SHAPE STRIPE ( 1000 {height - 80000} ) ( 1000 {height - 4000} ) ;")
    lines.append("    - VSS ( * VSS ) + USE GROUND")
    lines.append(f"      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 {ROW} ) ( {width} {ROW} ) ;")
    lines.append("END SPECIALNETS")

    # Clocks, chain links and ports
    nets = []
    fabric = [name for name, *_ in placed if name.startswith("u_regs")]
    core = [name for name, *_ in placed if not name.startswith(("u_regs", "scan_lockup"))]
    nets.append(("clk", ["( PIN clk )"] + [f"( {name} CLK )" for name in core], "CLOCK"))
    nets.append(("hclk", ["( PIN hclk )"] + [f"( {name} CLK )" for name in fabric] + ["( scan_lockup_0_0 CLK )"], "CLOCK"))
    chain_count = CHAINS - 1 if case == "chain_count" else CHAINS
    for chain, flops in enumerate(chains):
        if chain >= chain_count:
            break
        source = f"( PIN scan_in[{chain}] )"
        for position, name in enumerate(flops):
            previous = flops[position - 1] if position else None
            if previous and previous.startswith("u_regs") and not name.startswith("u_regs") and case != "lockup":
                nets.append((f"scan_{chain}_{position}_d", [source, "( scan_lockup_0_0 D )"], "SIGNAL"))
                source = "( scan_lockup_0_0 Q )"
            nets.append((f"scan_{chain}_{position}", [source, f"( {name} SI )"], "SIGNAL"))
            source = f"( {name} QN )"
        nets.append((f"scan_out[{chain}]", [source, f"( PIN scan_out[{chain}] )"], "SIGNAL"))
    lines.append(f"NETS {len(nets)} ;")
    for name, conns, use in nets:
        lines.append(f"    - {name} {' '.join(conns)} + USE {use} ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")


def write_report(path, case, chains):
    lines = ["# Scan chains of placed_case in shift order, from scan_in to scan_out"]
    for chain, flops in enumerate(chains):
        count = len(flops) + (case == "chain_report" and chain == 2)
        lines.append(f"chain {chain} scan_in[{chain}] scan_out[{chain}] flops {count} lockup {int(chain == 0)} "
                     f"scan_out_inverted {len(flops) % 2}")
        for position, name in enumerate(flops, 1):
            lines.append(f"  {position:<5d} flop    clk   {(position - 1) % 2:<3d} {name}")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")


def write_settings(folder, case):
    signal = "M2-M8" if case == "layer_setting" else "M2-M7"
    trunk = "M4-M6" if case == "trunk_setting" else "M5-M6"
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "settings.tcl"), "w", encoding="utf-8") as handle:
        handle.write(f"""set_routing_layers -signal {signal}
set_routing_layers -clock M2-M5
flow_hold_net_layers [$net getName] {trunk}
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M8 -width 0.144 -pitch 0.54
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 21.6
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.216 -pitch 4.16
""")


def main():
    parser = argparse.ArgumentParser(description="Write a placed design case for the floorplan check.")
    parser.add_argument("folder")
    parser.add_argument("case", choices=CASES)
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)
    die, width, height, macros, placed, rows, chains = build(arguments.case)
    write_def(os.path.join(arguments.folder, "placed.def"), arguments.case, die, width, height, macros, placed, rows, chains)
    write_report(os.path.join(arguments.folder, "scan_chains.txt"), arguments.case, chains)
    write_settings(os.path.join(arguments.folder, "flow"), arguments.case)


if __name__ == "__main__":
    main()
