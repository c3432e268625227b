# Ocana-CMP

Ocana-CMP is a two-lane page compressor for an enterprise SSD controller. It
takes 4 KiB pages on a 128-bit AXI4-Stream, codes each page with a 64-entry
partial-match, move-to-front dictionary, and returns every page as one packet
with its length, CRC-32 and a raw flag on a second 128-bit AXI4-Stream. A page
whose code would exceed 4 KiB is sent raw. Registers sit on a 32-bit AHB-Lite
port. The block is closed flat in ASAP7 at 850 MHz with eight 256 x 128 SRAM
macros, on an L-shaped outline, under the yield team's manufacturability
rules.

![Routed layout](runs/route-2.png)

The block is **not signed off**. It is routed at full size, and the last
whole sign-off run in both modes (route-2) ends SIGNOFF OPEN: it passes every
check but the rule deck, where the
page buffers' own pin spacing is counted against the design (a fault of the
check, see below) and one marker of the design's own remains. Timing with
the reserved tracks filled by switching bus wires still fails. The open items
stand in [signoff/pending](signoff/pending).

## Targets

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 1.176 ns, no negative slack | +129.5 ps (func), +1,019 ps (shift) | route-2, 8829ac3 |
| Hold, every corner | no negative slack | +12.8 ps at FF, +34.2 ps at SS | route-2, 8829ac3 |
| Throughput, both lanes | at least 7.9 bytes per cycle | 8.000 | bench test=workload, route-2 |
| Routed standard cells | about 50,000 planned | 38,204 | route-2, 8829ac3 |
| Synthesized cells | at most 150,000 | 32,199 | route-2 |
| SLVT share | at most 28% | 0.19% | route-2 |
| Utilization over the L | 48% | 48.3% placed | place-1 |
| Outline | L, 1.6:1 box, notch 40% x 45% | 263.68 x 164.80 um, notch 105.60 x 74.24 um | place-1 |
| Static IR drop | within 3% per rail | 0.74% (5.2 mV) | route-2 |
| Scan | eight chains | 8 chains of 1,060 and 1,061 flops, all shifted | route-2 |
| Clock gates | each lane's dictionary and packer | 64 entry gates and 1 packer gate a lane | synth-1 |
| Rule check: trunk wire off M5/M6, padding, reserved tracks | no exception | 0, 0, 0 | route-2 |
| SRAM clock lead at FF | at least 50 ps | 57.7 to 64.5 ps | route-2 |
| DRC | no class beyond a stock block's | 194 page buffer pin markers (check fault), 1 design marker | route-2 |
| LVS, equivalence, crossings, gate simulation | pass | pass | route-2 |
| Mutants, coverage | 85% and 70%; 90% lines and branches | 100% and 85%; 100% and 100% | route-2 |
| Timing with reserved tracks filled | no negative slack | hold -90.4 ps (bound of x2 and x0 coupling) | route-2 |

The routed instance count falls short of the planned 50,000 even at the
largest dictionary depth, 64. The specification (Size) gives the reason.

## RTL freeze

The RTL is frozen from commit 8829ac3. Later RTL changes need a reason from
a report, a review or a failing test. At freeze the synthesized design holds
32,199 standard cells (4,750 um2) and eight page buffers (11,236 um2); after
routing the standard cells take 6,133 um2. The outline that 48% utilization
over the L gives is:

| Quantity | Value |
|---|---|
| Bounding box | 263.68 x 164.80 um (die_area_um2 43,454) |
| Notch, north-east | 105.60 x 74.24 um, from (158.08, 90.56) |
| Area of the L | 35,615 um2 |

## What is open

| Item | Figure | Cause |
|---|---|---|
| Rule deck M4.S.2 | 194 markers in 92 of 459 windows | the kit's page buffer abstract puts its M4 signal pins 24 nm from its own M4 supply pins; no design wire is involved, and `make macro-pin-markers` counts any marker outside those bands (0) |
| Rule deck V0.M1.AUX.3 | 1 marker | a router patch of M1 over a cell's V0 |
| Timing with filled reserved tracks | hold -90.4 ps | the clock root runs on M6 and couples 24 fF to the bus wires |
| Surviving mutants 95, 99, 104 | 3 of 20 control mutants | none changes the ports in any reachable state within the interface specification; they are listed, not hidden |

## Building

You need the sign-off command `signoff`, OpenROAD, KLayout and the design
tools listed in [tools/README.rst](tools/README.rst), which also says which
tool runs each step. The ASAP7 platform is read where it is installed
(`PLATFORM_DIR`, by default `/opt/orfs/flow/platforms/asap7`), and nothing of
it is copied into this repository. Every result goes to `build/`, and nothing
there is committed.

| Command | What it does |
|---|---|
| `make` | synthesis, floorplan, power grid and placement into `build/ocana_cmp/` |
| `make final` | clock tree, routing, the routing ECO, fill, final DEF, netlist and GDS |
| `make handoff` | GDS, LEF abstract, Liberty at three corners, netlist, SPEF and SDC into `build/handoff/` |
| `make signoff` | the above, then `signoff run` and the project's own checks |
| `make bench` | every testbench run of `design.json` in the simulator |
| `make equivalence` | proves the synthesized netlist equal to the RTL (`NETLIST=build/ocana_cmp/4_place.v` for the placed one) |
| `make checks` | the rule check and the floorplan check on the placed design |
| `make own-checks` | scan shift, four-state simulation, clock lead, SLVT share and cell count on the routed design |
| `make aggressor-timing` | timing with the reserved tracks filled |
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
| `scripts/` | the rule, floorplan, abstract and own sign-off checks |
| `tools/` | everything that names the design tools: make include, synthesis script, hooks, equivalence job |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs the project writes for its own checks |
