#!/usr/bin/env python3
"""Spare cell cases for the spare check"""

import argparse
import collections

UNITS = 1000
ROW = 270
GAP = 108
LOGIC = (("inv", "INVx1", 162, ["A"]), ("nand2", "NAND2x1", 324, ["A", "B"]),
         ("nor2", "NOR2x1", 324, ["A", "B"]), ("and2", "AND2x2", 324, ["A", "B"]),
         ("or2", "OR2x2", 324, ["A", "B"]), ("ao22", "AO22x1", 486, ["A1", "A2", "B1", "B2"]),
         ("aoi21", "AOI21x1", 432, ["A1", "A2", "B"]), ("oai21", "OAI21x1", 432, ["A1", "A2", "B"]),
         ("xor2", "XOR2x1", 648, ["A", "B"]), ("buf", "BUFx2", 270, ["A"]), ("delay", "BUFx2", 270, ["A"]))
# Group name, lower left corner of its run in um, and its flops
GROUPS = (("r0c0", 20.0, 19.98, ["clk"]), ("r1c2", 70.0, 39.96, ["clk"]), ("regs", 74.0, 45.9, ["hclk"]))
FILLER_CELLS = 800
CASES = ("good", "missing_role", "out_of_reach", "untied_input", "output_connected", "used", "no_nets")


class Design:
    def __init__(self):
        self.components = []
        self.nets = collections.defaultdict(list)

    def cell(self, name, master, x, y):
        self.components.append((name, f"{master}_ASAP7_75t_L", int(round(x * UNITS)), int(round(y * UNITS))))

    def connect(self, net, instance, pin):
        self.nets[net].append((instance, pin))

    def remove(self, instance):
        self.components = [entry for entry in self.components if entry[0] != instance]
        for net in self.nets:
            self.nets[net] = [entry for entry in self.nets[net] if entry[0] != instance]

    def disconnect(self, instance, pin):
        for net in self.nets:
            self.nets[net] = [entry for entry in self.nets[net] if entry != (instance, pin)]


def build(case):
    design = Design()

    # Add the spare groups, each a run on one row
    for group, x, y, clocks in GROUPS:
        tie = f"spare_{group}_tie_lo"
        design.cell(f"spare_{group}_tie", "TIELOx1", x, y)
        design.connect(tie, f"spare_{group}_tie", "L")
        x += (162 + GAP) / UNITS
        for role, master, width, inputs in LOGIC:
            design.cell(f"spare_{group}_{role}", master, x, y)
            for pin in inputs:
                design.connect(tie, f"spare_{group}_{role}", pin)
            x += (width + GAP) / UNITS
        for clock in clocks:
            design.cell(f"spare_{group}_flop_{clock}", "SDFHx1", x, y)
            design.connect(tie, f"spare_{group}_flop_{clock}", "D")
            x += (1350 + GAP) / UNITS

    # Add the registers, their clock tree and a few gates
    design.cell("clkbuf_0_clk", "BUFx4", 28.0, 22.68)
    design.cell("u_core.gate", "ICGx1", 26.0, 22.68)
    design.cell("u_core.r0", "SDFHx1", 15.0, 24.84)
    design.cell("u_core.r1", "SDFHx1", 60.0, 35.1)
    design.cell("u_regs.r0", "SDFHx1", 78.0, 48.06)
    design.cell("u_core.and0", "AND2x2", 30.0, 15.12)
    design.cell("u_core.inv0", "INVx1", 62.0, 30.24)
    design.cell("hold0", "BUFx2", 18.0, 24.84)
    design.cell("rebuffer0", "BUFx2", 68.0, 39.96)
    design.cell("scan_lockup_0_1", "DLLx1", 72.0, 44.82)
    design.cell("TAPCELL_0", "TAPCELL", 0.0, 0.0)
    design.cell("FILLER_0", "FILLER", 1.0, 0.0)
    design.connect("clk", None, "clk")
    design.connect("clk", "clkbuf_0_clk", "A")
    for instance in ("u_core.gate", "spare_r0c0_flop_clk", "spare_r1c2_flop_clk"):
        design.connect("clknet_0_clk", instance, "CLK")
    design.connect("clknet_0_clk", "clkbuf_0_clk", "Y")
    design.connect("u_core.gclk", "u_core.gate", "GCLK")
    design.connect("u_core.gclk", "u_core.r0", "CLK")
    design.connect("u_core.gclk", "u_core.r1", "CLK")
    design.connect("hclk", None, "hclk")
    for instance in ("u_regs.r0", "spare_regs_flop_hclk", "scan_lockup_0_1"):
        design.connect("hclk", instance, "CLK")
    design.connect("u_core.enable", "u_core.inv0", "Y")
    design.connect("u_core.enable", "u_core.gate", "ENA")
    design.connect("u_core.enable", "u_core.and0", "A")
    design.connect("u_core.d0", "u_core.and0", "Y")
    design.connect("u_core.d0", "u_core.r0", "D")
    design.connect("u_core.d0", "u_core.r1", "D")
    design.connect("u_core.d0", "u_regs.r0", "D")
    design.connect("u_core.q0", "u_core.r0", "QN")
    design.connect("u_core.q0", "u_core.inv0", "A")
    design.connect("u_core.q0", "u_core.and0", "B")

    # Stitch one chain through the registers and the spare flops
    chain = [(None, "scan_in[0]"), ("spare_r0c0_flop_clk", None), ("hold0", "buffer"), ("u_core.r0", None),
             ("spare_r1c2_flop_clk", None), ("u_core.r1", None), ("scan_lockup_0_1", "latch"),
             ("spare_regs_flop_hclk", None), ("u_regs.r0", None), (None, "scan_out[0]")]
    for index, ((source, source_kind), (sink, sink_kind)) in enumerate(zip(chain, chain[1:])):
        net = f"scan_net_{index}"
        if source is None:
            design.connect(net, None, source_kind)
        else:
            design.connect(net, source, {"buffer": "Y", "latch": "Q"}.get(source_kind, "QN"))
        if sink is None:
            design.connect(net, None, sink_kind)
        else:
            design.connect(net, sink, {"buffer": "A", "latch": "D"}.get(sink_kind, "SI"))
    design.connect("scan_en", None, "scan_en")
    design.connect("scan_en", "rebuffer0", "A")
    design.connect("scan_en_1", "rebuffer0", "Y")
    for instance in ("spare_r0c0_flop_clk", "u_core.r0", "u_core.r1"):
        design.connect("scan_en", instance, "SE")
    for instance in ("spare_r1c2_flop_clk", "spare_regs_flop_hclk", "u_regs.r0"):
        design.connect("scan_en_1", instance, "SE")

    # Fill each neighbourhood with unconnected logic, to bring the spares to about 2.5% of the cells
    for index in range(FILLER_CELLS):
        for centre_x, centre_y, prefix in ((24.0, 20.0, "u_core"), (73.0, 42.0, "u_lane")):
            column, row = divmod(index, 20)
            design.cell(f"{prefix}.n\\[{index}\\]", "NAND2x1", centre_x - 10 + column * 0.5,
                        centre_y - 2.7 + row * ROW / UNITS)

    # Break the good design for the case
    if case == "missing_role":
        design.remove("spare_regs_xor2")
    elif case == "out_of_reach":
        design.components = [(name, master, 50000, 5130) if name == "u_core.and0" else (name, master, x, y)
                             for name, master, x, y in design.components]
    elif case == "untied_input":
        design.disconnect("spare_r0c0_nand2", "B")
    elif case == "output_connected":
        design.connect("u_core.d0", "spare_r0c0_inv", "Y")
        design.disconnect("u_core.and0", "Y")
    elif case == "used":
        design.disconnect("spare_regs_and2", "A")
        design.connect("u_core.enable", "spare_regs_and2", "A")
        design.disconnect("u_regs.r0", "D")
        design.connect("u_regs.irq_test", "spare_regs_and2", "Y")
        design.connect("u_regs.irq_test", "u_regs.r0", "D")
    return design


def write(design, path, case):
    ports = {"clk": "INPUT", "hclk": "INPUT", "scan_en": "INPUT", "scan_in[0]": "INPUT", "scan_out[0]": "OUTPUT"}
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spare_case ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", "DIEAREA ( 0 0 ) ( 100000 60000 ) ;"]
    lines.append(f"COMPONENTS {len(design.components)} ;")
    for name, master, x, y in design.components:
        orient = "FS" if (y // ROW) % 2 == 0 else "N"
        lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(ports)} ;")
    for name, direction in ports.items():
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append("      + PORT")
        lines.append("        + LAYER M4 ( -12 -12 ) ( 12 12 )")
        lines.append("        + PLACED ( 0 30000 ) N ;")
    lines.append("END PINS")
    if case != "no_nets":
        nets = {name: pins for name, pins in design.nets.items() if pins}
        lines.append(f"NETS {len(nets)} ;")
        for name, pins in nets.items():
            text = " ".join(f"( {instance or 'PIN'} {pin} )" for instance, pin in pins)
            lines.append(f"    - {name} {text} + USE SIGNAL")
            lines.append("      + ROUTED M2 ( 1000 1000 ) ( 2000 * )")
            lines.append("      NEW M3 ( 2000 1000 ) ( * 3000 ) ;")
        lines.append("END NETS")
    lines.append("END DESIGN")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("path")
    parser.add_argument("case", choices=CASES)
    arguments = parser.parse_args()
    write(build(arguments.case), arguments.path, arguments.case)
    print(f"spare_case: wrote {arguments.case} to {arguments.path}")


if __name__ == "__main__":
    main()
