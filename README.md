# Ocana-CMP

Ocana-CMP is a two-lane page compressor for an enterprise SSD controller. It
takes 4 KiB pages on a 128-bit AXI4-Stream, codes each page with a 64-entry
partial-match, move-to-front dictionary, and returns every page as one packet
with its length, CRC-32 and a raw flag on a second 128-bit AXI4-Stream. A page
whose code would exceed 4 KiB is sent raw. Registers sit on a 32-bit AHB-Lite
port. The block is closed flat in ASAP7 at 850 MHz with eight 256 x 128 SRAM
macros, on an L-shaped outline, under the yield team's manufacturability
rules.

![Placed layout](runs/place-1.png)

The block is **not signed off**. It is synthesized, floorplanned, power
gridded and placed at full size with scan stitched. The clock tree, routing,
GDS and the whole sign-off run are the next work.

## Targets

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.176 ns, WNS >= 0 at sign-off | placed WNS 0 (worst +174.5 ps), ideal clocks | place-1, 882d4c4 |
| Placed WNS, milestone bar | no worse than -59 ps | 0 | place-1, 882d4c4 |
| Dictionary loop slack, placed | positive | +320.2 ps | place-1, 882d4c4 |
| Throughput, both lanes | at least 7.9 bytes per cycle | 8.000 | bench test=workload, 882d4c4 |
| Instances, routed standard cells | about 50,000 planned | 34,129 placed (not routed yet) | place-1, 882d4c4 |
| Synthesized cells | at most 150,000 (1.5 x the 100,000 ceiling) | 32,207 | synth-1, 882d4c4 |
| SLVT share | at most 28% | 0.3% placed | place-1, 882d4c4 |
| Utilization over the L | 48% | 48.3% | place-1, 882d4c4 |
| Outline | L, 1.6:1 box, notch 40% x 45% | 263.68 x 164.80 um, notch 105.60 x 74.24 um | place-1, 882d4c4 |
| Scan | eight chains | 8 chains of 1,060 and 1,061 flops, 1 lockup latch | place-1, 882d4c4 |
| Manufacturability rules | no exception | 0 at placement (wire rules wait for routing) | place-1, 882d4c4 |
| Power grid, supplies on reserved tracks | none | 0, check_power_grid clean | place-1, 882d4c4 |
| Static IR drop | within 3% per rail | not run yet | |
| Setup and hold in func and shift, routed | no negative slack | not run yet | |
| DRC and LVS | clean | not run yet | |

The routed instance count will fall short of the planned 50,000 even at the
largest dictionary depth, 64. The specification (Size) gives the reason.

## Building

You need the sign-off command `signoff`, OpenROAD, KLayout, Yosys and the
design tools listed in [tools/README.rst](tools/README.rst), which also says
which tool runs each step. The ASAP7 platform is read where it is installed
(`PLATFORM_DIR`, by default `/opt/orfs/flow/platforms/asap7`), and nothing of
it is copied into this repository. Make `build/` a link to a scratch folder if
you like: every result goes there and nothing there is committed.

| Command | What it does |
|---|---|
| `make` | synthesis, floorplan, power grid and placement into `build/ocana_cmp/` |
| `make bench` | every testbench run of `design.json` in the simulator |
| `make equivalence` | proves the synthesized netlist equal to the RTL (`NETLIST=build/ocana_cmp/4_place.v` for the placed one) |
| `make checks` | the rule check and the floorplan check on the placed design |
| `make early` | the early sign-off of the placed design |
| `make ci` | the test command: what CI runs |

`make ci` runs `signoff run signoff/ocana_cmp.toml --only lock,design,bench,coverage,mutants`
beside the flow through placement, the layout checks and their own bad-input
tests, the equivalence check of the placed netlist and `signoff run --early`
on the placed DEF. `.ci/run` calls it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/` | the reference model and the simulation models of the SRAM and clock gate cell |
| `tb/` | the self-checking testbench |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | the layout stages, one Tcl script each, and the rule procedures |
| `scripts/` | the rule check and the floorplan check |
| `tools/` | everything that names the design tools: make include, synthesis script, equivalence job |
| `signoff/` | the sign-off configuration, the locked limits and open items |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs the project writes for its own checks |
