# Ocana-CMP

Ocana-CMP is a two-lane page compressor for an enterprise SSD controller. It
takes 4 KiB pages on a 128-bit AXI4-Stream, codes each page with a 64-entry
partial-match, move-to-front dictionary, and returns every page as one packet
with its length, CRC-32 and a raw flag on a second 128-bit AXI4-Stream. A page
whose code would exceed 4 KiB, or the firmware's programmable raw limit, is
sent raw. Registers sit on a 32-bit AHB-Lite port. The block is closed flat
in ASAP7 at 850 MHz with eight 256 x 128 SRAM macros, on an L-shaped
outline, under the yield team's manufacturability rules, and a second
speed grade of the same function is laid out for 1 GHz.

<img src="runs/placement.png" alt="Placement by unit over the L, page buffers outlined" width="480">

Release 1.7 (release commit cd1ef33) repairs the word crossings of both
blocks that chip integration takes. A crossing's destination that left reset
while the other side was still in a long reset could capture the word from
before the reset (specification, Release 1.7). `ocana_cmp_crossing` is the
interrupt test bit's block with the repair, made at 850 MHz as a metal-only
change on five of its free spares, and `ocana_cmp_1ghz_crossing` is release
1.5's block with the repair, made at 1 GHz as a functional change that adds
seven cells and moves none. Both are **signed off** (SIGNOFF PASS, record and
release runs). Every own check of the 1 GHz block passes, so it is **signed
off and closed**. The 850 MHz block keeps the interrupt test bit's one open
own check, the hclk spare-flop reach (29.6 um against 25 um), since the
repair takes no flop, so it is **signed off but not closed**. Chip
integration takes `ocana_cmp_crossing` at 850 MHz and
`ocana_cmp_1ghz_crossing` at 1 GHz.

Release 1.6 (release commit 975267a) makes the 850 MHz block ready for metal-only
changes and makes one. `ocana_cmp_spares` is release 1.4's function laid out
anew with 1,070 spare cells in 82 groups designed in, and `ocana_cmp_irq_test`
adds the interrupt test bit (CTRL.IRQ_TEST) to it on metal and vias alone:
nine spares take the new logic and no cell is added, removed, moved or
resized. Both are **signed off** (SIGNOFF PASS, record and release runs),
and every own check of the base passes. One own check of the change misses,
and it stands in [signoff/pending](signoff/pending) and under What is open,
so release 1.6 is **signed off but not closed**: the change takes two of the
base's four hclk spare flops, and the two left lie up to 29.6 um from some
hclk registers against 25 um. `ocana_cmp_irq_test` was the block taken at
850 MHz until release 1.7. The first release of 1.6 (2a31f12) had a buried V0 on the base and
a wider reach miss on the change; both layouts were made again since
(release 1.6 record).

Release 1.2 (commit 2e4efa3) is release 1.1 with the RAW_LIMIT register,
made as an engineering change (ECO) on release 1.1's signed-off layout, and
was the block taken at 850 MHz until release 1.6. Both are **signed off**: in
one clean clone at 3f8e88f, `make signoff` of release 1.1 and
`make eco-signoff` of the ECO ended SIGNOFF PASS with every own check
passing, and their final DEFs kept their sha256 (release 1.3 record).

Release 1.4 (commit 8946e17) is a low-power layout of release 1.2,
`ocana_cmp_low_power`, at 850 MHz: each page buffer's clock is gated, and
the layout is built anew with a buffered clock tree, so the sustained
workload takes 55.2 mW against 69.6 mW. Sign-off passes on it
(SIGNOFF PASS, record and release runs), and every own check but one: it
holds 2,459 hold buffers against its own target of at most 1,500. That miss
stands in [signoff/pending](signoff/pending) and under What is open, so
release 1.4 is **signed off but not closed**; release 1.6 takes its place
and release 1.2's at 850 MHz.

Release 1.3 (commit f9f0522) is the 1 GHz grade of release 1.2, a layout
of its own in the same outline. Sign-off passes on it, and every own check
but one: with the reserved tracks filled, setup misses by 46.7 ps in the
check's strictest reading. That miss stands in
[signoff/pending](signoff/pending) and under What is open, with the control
mutants that no test from the specification can kill.

Release 1.5 (commit e8ea2c0) is the 1 GHz grade of release 1.4,
`ocana_cmp_1ghz_low_power`: release 1.4's gated page buffer clocks and
buffered tree on release 1.3's constraints, a layout of its own. It takes
58.9 mW on the sustained workload against release 1.3's 76.3 mW, holds
2,154 hold buffers against 4,312, and meets the filled-track reading that
release 1.3 misses (setup with the shared clock path held, +12.5 ps against
-46.7 ps). Sign-off passes on it (SIGNOFF PASS, record and release runs) and
so does every own check, so release 1.5 is **signed off and closed**. It was the block taken at
1 GHz until release 1.7, with the same pins, constraints and view set as
release 1.3.

## Targets

### Release 1.7 (word crossing repair)

Each block's figures are those of its record run (cx-2, `make crossing-signoff
SIGNOFF_OPTIONS=--record` at 1b41449, final DEF sha256 `5e3a6b91...a0db`;
gcx-1, `make grade-crossing-signoff SIGNOFF_OPTIONS=--record` at c1bca75,
final DEF sha256 `a93e0d4c...92fe`) with its own checks in the same run, beside
the block that it repairs (release 1.6's change and release 1.5). The
[run record](runs/crossing.rst) and the [release record](runs/release-1.7.rst)
give the runs.

| Target | Specification | Release 1.6 change | `ocana_cmp_crossing` (850 MHz) | Release 1.5 | `ocana_cmp_1ghz_crossing` (1 GHz) |
|---|---|---|---|---|---|
| Setup at SS, func and shift | no negative slack at the grade's period; shift at 10 ns | +199.1 ps, +994.3 ps | +199.1 ps, +994.3 ps | +65.4 ps, +819.3 ps | +65.7 ps, +819.3 ps |
| Hold at FF and at SS | no negative slack | +13.8 ps, +37.2 ps | +13.8 ps, +37.4 ps | +13.8 ps, +38.5 ps | +13.8 ps, +38.5 ps |
| Timing with reserved tracks filled, hold at FF and SS | no negative slack | +7.3 ps, +21.9 ps (+4.9 ps, +15.8 ps to a used spare flop's D) | +7.3 ps, +21.9 ps (+5.0 ps, +16.0 ps to a used spare flop's D) | +11.5 ps, +25.4 ps | +11.5 ps, +25.4 ps |
| Timing with reserved tracks filled, setup at SS (shared clock path held) | no negative slack | +111.7 ps (+70.0 ps) | +111.6 ps (+70.0 ps) | +34.1 ps (+12.5 ps) | +34.1 ps (+12.5 ps) |
| Power, sustained workload | at most 56.0 mW at 850 MHz, 64.9 mW at 1 GHz | 55.186 mW | 55.186 mW | 58.897 mW | 58.897 mW |
| Hold buffers | at most 2,459 at 850 MHz, 3,000 at 1 GHz | 2,392 | 2,392 | 2,154 | 2,154 |
| Routed standard cells | functional at most 37,726 at 850 MHz; fewer than 39,766 at 1 GHz | 37,650 and 1,070 spares | 37,650 and 1,070 spares, 14 used | 37,369 | 37,376 |
| Change | frozen item | metal-only; cells added, removed, moved, resized 0 | metal-only; 0, 0, 0, 0; 479 nets rerouted by sign-off's count (16 touched) | n/a | placement and clock tree kept; 7 cells added, 0 removed, moved or resized (at most 14 and 0); 68 nets rerouted by sign-off's count (16 touched) |
| Spare reach | every logic kind and a spare flop of each clock within 25 um | 22.76 um, **flops 29.56 um, open** | 22.76 um, **flops 29.56 um, open** | n/a | n/a |
| SRAM clock lead at FF | at least 51 ps | 53.9 to 66.8 ps | 53.9 to 66.8 ps | 56.0 to 65.6 ps | 56.0 to 65.6 ps |
| SLVT share | at most 28%, none in the clock network | 1.40% | 1.40% | 3.27% | 3.27% |
| Synthesized cells | at most 100,000 | 32,275 | 32,274 | 32,585 | 32,704 |
| Static IR drop, VDD | within 3% | 0.52% | 0.52% (3.64 mV) | 0.58% | 0.58% (4.09 mV); VSS 0.66% |
| Scan | eight chains, within one flop | 1,087 and 1,088 flops | the same | 1,077 and 1,078 flops | the same |
| V0 check | no buried V0 | pass (0 of 6,984) | pass (0 of 6,983) | pass | pass (0 of 7,020) |
| DRC | no class beyond a stock block's | 0 (30,364 stock markers) | 0 (30,370 stock markers) | 0 (30,572 stock markers) | 0 (30,570 stock markers) |
| Throughput, both lanes | at least 7.9 bytes per cycle | 8.000 | 8.000 | 8.000 | 8.000 |
| Mutants, coverage | 85% and 70%; 90% lines and branches | 100% and 85%; 100% and 100% | 100% and 85% (survivors 95, 99, 104); 100% and 100% | 100% and 85%; 100% and 100% | 100% and 85% (survivors 95, 99, 104; the record run's full-draw survivor 13 is killed by the release run); 100% and 100% |
| Reset overlap test, equivalence, crossings, LVS, gate simulation, faults | pass | n/a; pass | pass | n/a; pass | pass |

### Release 1.6 (ECO-ready layout and interrupt test bit) beside release 1.4

The base's figures are those of its record run (sp-final, `make spares-signoff
SIGNOFF_OPTIONS=--record` at 14f829c, final DEF sha256 `e056feab...deeb2`)
with its own checks in the same run; the change's are those of
`make irq-test-signoff SIGNOFF_OPTIONS=--record` at 14f829c and its own
checks in the same run (irq-final, final DEF sha256 `26910971...f8a1`);
release 1.4's are those of its release (lp-final). The release runs at
975267a gave the same figures; the [release record](runs/release-1.6.rst)
gives the runs.

| Target | Specification | Release 1.4 | Base (sp-final) | Change (irq-final) |
|---|---|---|---|---|
| Setup at SS, func and shift | no negative slack at 1.176 ns; shift at 10 ns | +144.4 ps, +996.1 ps | +199.1 ps, +994.3 ps | +199.1 ps, +994.3 ps |
| Hold at FF and at SS | no negative slack | +13.8 ps, +38.1 ps | +13.8 ps, +38.0 ps | +13.8 ps, +37.2 ps |
| Timing with reserved tracks filled, hold at FF and SS (from flops) | no negative slack | +7.4 ps, +21.5 ps | +7.3 ps, +21.9 ps | +7.3 ps, +21.9 ps (+4.9 ps, +15.8 ps to a used spare flop's D) |
| Timing with reserved tracks filled, setup at SS (shared clock path held) | no negative slack | +123.9 ps (+101.8 ps) | +111.1 ps (+70.0 ps) | +111.7 ps (+70.0 ps) |
| Power, sustained workload | at most 56.0 mW | 55.2 mW | 55.185 mW, spares 0.091 mW | 55.186 mW |
| Hold buffers | at most 2,459 | 2,459 | 2,392 (253 scan, 4 page buffer outputs, 226 inputs, 8 crossings, 822 ports, 1,079 other) | 2,392 |
| Routed standard cells | functional at most 37,726; spares 1.5% to 3% apart | 37,726 | 37,650 and 1,070 spares (2.84%) in 82 groups | the same cells; 9 spares used |
| Spare reach | every logic kind and a spare flop of each clock within 25 um | n/a | 19.82 um, flops 20.84 um | 22.76 um, **flops 29.56 um, open** |
| SRAM clock lead at FF | at least 51 ps | 52.5 to 64.3 ps | 53.9 to 66.8 ps | 53.9 to 66.8 ps |
| Metal-only change | frozen item; cells added, removed, moved, resized 0 | n/a | n/a | pass; 0, 0, 0, 0; 339 nets rerouted by sign-off's count (22 changed) |
| SLVT share | at most 28%, none in the clock network | 0.64% | 1.40% (544 cells, none in the clock network) | 1.40% |
| Synthesized cells | at most 100,000 | 32,685 | 32,685 | 32,275 (the patched copy) |
| Static IR drop, VDD | within 3% | 0.50% (3.53 mV) | 0.52% (3.64 mV) | 0.52% (3.64 mV) |
| Scan | eight chains, within one flop | 1,077 and 1,078 flops | 1,087 and 1,088 flops, 1 lockup latch, all shifted | the same |
| V0 check | no buried V0 | pass | pass (0 of 6,978) | pass (0 of 6,984) |
| DRC | no class beyond a stock block's | 0 (30,503 stock markers) | 0 (30,359 stock markers) | 0 (30,364 stock markers) |
| Throughput, both lanes | at least 7.9 bytes per cycle | 8.000 | 8.000 | 8.000 |
| Mutants, coverage | 85% and 70%; 90% lines and branches | 100% and 85%; 100% and 100% | 100% and 85% (survivors 95, 99, 104); 100% and 100% | the same |
| Equivalence, RTL, crossings, LVS, gate simulation, rule check | pass; 0/0/0 | pass | pass | pass |

### Release 1.5 (1 GHz low-power layout) beside release 1.3

Release 1.5's figures are those of sign-off on its layout (glp-final,
`make grade-low-power-signoff SIGNOFF_OPTIONS=--record` at 3f0ae6c in the
release clone r15b, final DEF sha256 `9283a5e5...92a9`) and of its own
checks in the same run; release 1.3's are those of its release
(grade-final).

| Target | Specification | Release 1.3 | Release 1.5 |
|---|---|---|---|
| Power, sustained workload at 1 GHz | at most 64.9 mW for release 1.5 | 76.3 mW | 58.9 mW (page buffers 37.2 mW, of which 32.0 stated; an estimate on the page buffer's typical view) |
| Hold buffers | at most 3,000 for release 1.5 | 4,312 | 2,154 (226 scan, 0 page buffer outputs, 92 inputs, 28 crossings, 877 ports, 931 other) |
| Routed standard cells | fewer than 39,766 for release 1.5 | 39,766 | 37,369 |
| SRAM clock lead at FF | at least 51 ps for release 1.5 | 56.3 to 64.1 ps | 56.0 to 65.6 ps |
| Setup at SS, func and shift | no negative slack at 1.000 ns; shift at 10 ns | +71.8 ps, +829.3 ps | +65.4 ps, +819.3 ps |
| Hold at FF and at SS | no negative slack | +14.1 ps, +38.7 ps | +13.8 ps, +38.5 ps |
| Timing with reserved tracks filled, hold at FF and SS | no negative slack | +9.8 ps, +22.1 ps | +11.5 ps, +25.4 ps |
| Timing with reserved tracks filled, setup at SS (shared clock path held) | no negative slack | +12.5 ps (**-46.7 ps, open**) | +34.1 ps (+12.5 ps) |
| SLVT share | at most 28%, none in the clock network | 2.4% | 3.3% (1,223 cells, none in the clock network) |
| Synthesized cells | at most 100,000 | 32,713 | 32,585 |
| Outline | die at most 43,454.5 um2 | 43,454.5 um2 | 43,454.5 um2, the same L, pins and page buffers |
| Static IR drop, VDD | within 3% | 0.75% (5.25 mV) | 0.58% (4.09 mV); VSS 0.66% |
| Scan | eight chains, within one flop | 1,077 and 1,078 flops, all shifted | 1,077 and 1,078 flops, 1 lockup latch, all shifted |
| Clock gates | each lane's dictionary and packer, and each page buffer | 64 entry gates and 1 packer gate a lane | the same, and one gate for each of the 8 page buffers |
| DRC | no class beyond a stock block's | 0 beyond the stock classes | 0 beyond the stock classes (30,572 stock markers) |
| Rule check: trunks, padding, reserved tracks | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| Throughput, both lanes | at least 7.9 bytes per cycle | 8.000 | 8.000 |
| Mutants, coverage | 85% and 70%; 90% lines and branches | 100% and 90%; 100% and 100% | 100% and 85% (survivors 95, 99, 104); 100% and 100% |
| Equivalence, RTL, crossings, LVS, gate simulation | pass | pass | pass |

### Release 1.4 (low-power layout) beside release 1.2

Release 1.4's figures are those of sign-off on the low-power layout
(lp-final, `make low-power-signoff SIGNOFF_OPTIONS=--record` at f5d7231 in
the release clone r14b, final DEF sha256 `78aa15bf...f0de`) and of its own
checks in the same run; release 1.2's are those of its release
(eco-raw-limit).

| Target | Specification | Release 1.2 | Release 1.4 |
|---|---|---|---|
| Power, sustained workload | at most 59.0 mW for release 1.4 | 69.6 mW | 55.2 mW (page buffers 36.6 mW, of which 32.0 stated; an estimate on the page buffer's typical view) |
| Hold buffers | at most 1,500 for release 1.4 | 2,984 | **2,459, open** (259 scan, 150 page buffer outputs, 445 inputs, 16 crossings, 765 ports, 824 other) |
| Routed standard cells | fewer than 38,202 for release 1.4 | 38,202 | 37,726 |
| SRAM clock lead at FF | at least 50 ps, more margin than 0.5 ps | 50.5 to 57.9 ps | 52.5 to 64.3 ps |
| Setup at SS, func and shift | no negative slack at 1.176 ns; shift at 10 ns | +121.8 ps, +1,002.1 ps | +144.4 ps, +996.1 ps |
| Hold at FF and at SS | no negative slack | +14.1 ps, +38.9 ps | +13.8 ps, +38.1 ps |
| Timing with reserved tracks filled, hold at FF and SS | no negative slack | +11.4 ps, +26.2 ps | +7.4 ps, +21.5 ps |
| Timing with reserved tracks filled, setup at SS (shared clock path held) | no negative slack | +85.4 ps (+32.3 ps) | +123.9 ps (+101.8 ps) |
| SLVT share | at most 28% | 0.1% | 0.64% (240 cells, none in the clock network) |
| Synthesized cells | at most 100,000 | 32,573 | 32,685 |
| Outline | die at most 43,454.5 um2 | 43,454.5 um2 | 43,454.5 um2, the same L, pins and page buffers |
| Static IR drop, VDD | within 3% | 0.58% (4.06 mV) | 0.50% (3.53 mV) |
| Scan | eight chains, within one flop | 1,077 and 1,078 flops, 3 lockup latches | 1,077 and 1,078 flops, 1 lockup latch, all shifted |
| Clock gates | each lane's dictionary and packer; release 1.4 also each page buffer | 64 entry gates and 1 packer gate a lane | the same, and one gate for each of the 8 page buffers |
| DRC | no class beyond a stock block's | 0 beyond the stock classes | 0 beyond the stock classes (30,503 stock markers) |
| Rule check: trunks, padding, reserved tracks | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| Throughput, both lanes | at least 7.9 bytes per cycle | 8.000 | 8.000 |
| Mutants, coverage | 85% and 70%; 90% lines and branches | 100% and 90%; 100% and 100% | 100% and 85% (survivors 95, 99, 104); 100% and 100% |
| Equivalence, RTL, crossings, LVS, gate simulation | pass | pass | pass |

### Release 1.3 (1 GHz grade) beside release 1.2

Release 1.3's figures are those of sign-off on the grade's layout
(grade-final, `make grade-signoff SIGNOFF_OPTIONS=--record` at 504710e in
the release clone) and of the grade's own checks in the same run; release
1.2's are those of its release (eco-raw-limit, below).

| Target | Specification | Release 1.2 (850 MHz) | Release 1.3 (1 GHz) |
|---|---|---|---|
| Setup at SS, func and shift | no negative slack at 1.176 ns, and at 1.000 ns for the grade; shift at 10 ns | +121.8 ps, +1,002.1 ps | +71.8 ps, +829.3 ps |
| Hold at FF and at SS | no negative slack | +14.1 ps, +38.9 ps | +14.1 ps, +38.7 ps |
| Timing with reserved tracks filled, hold at FF and SS | no negative slack | +11.4 ps, +26.2 ps | +9.8 ps, +22.1 ps |
| Timing with reserved tracks filled, setup at SS (shared clock path held) | no negative slack | +85.4 ps (+32.3 ps) | +12.5 ps (**-46.7 ps, open**) |
| SLVT share | at most 28% | 0.1% | 2.4% (945 cells, none in the clock network) |
| Routed standard cells | corrected to the routed count | 38,202 | 39,766 |
| Synthesized cells | at most 100,000 | 32,573 | 32,713 |
| Outline | die at most 43,454.5 um2 | 43,454.5 um2 | 43,454.5 um2, the same L, pins and page buffers |
| Static IR drop, VDD | within 3% | 0.58% (4.06 mV) | 0.75% (5.25 mV), at 1 GHz |
| Power, sustained workload | reported | 69.6 mW | 76.3 mW, at 1 GHz |
| SRAM clock lead at FF | at least 50 ps | 50.5 to 57.9 ps | 56.3 to 64.1 ps |
| Scan | eight chains, within one flop | 1,077 and 1,078 flops, 3 lockup latches | 1,077 and 1,078 flops, all shifted |
| Hold buffers | by class in the run record | 2,984 | 4,312 |
| DRC | no class beyond a stock block's | 0 beyond the stock classes | 0 beyond the stock classes (29,756 stock markers) |
| Rule check: trunks, padding, reserved tracks | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| Throughput, both lanes | at least 7.9 bytes per cycle | 8.000 | 8.000 |
| Mutants, coverage | 85% and 70%; 90% lines and branches | 100% and 90%; 100% and 100% | 100% and 90%; 100% and 100% |
| Equivalence, RTL, crossings, LVS, gate simulation | pass | pass | pass |

### Release 1.2 (raw-limit ECO) beside release 1.1

Release 1.2's figures are those of sign-off on the ECO's layout (run
eco-raw-limit, the ECO stage at 92af11e in the release clone) and of the
ECO's own checks; release 1.1's are those of `make signoff` in the same
clone (route-3 layout, final DEF sha256 `74d076dc...9dd3`).

| Target | Specification | Release 1.1 | Release 1.2 |
|---|---|---|---|
| Setup at SS, func and shift | no negative slack | +123.1 ps, +1,021.2 ps | +121.8 ps, +1,002.1 ps |
| Hold at FF and at SS | no negative slack | +14.1 ps, +38.9 ps | +14.1 ps, +38.9 ps |
| Timing with reserved tracks filled, hold at FF and SS | no negative slack | +12.4 ps, +30.2 ps | +11.4 ps, +26.2 ps |
| Timing with reserved tracks filled, setup at SS (shared clock path held) | no negative slack | +83.3 ps (+30.7 ps) | +85.4 ps (+32.3 ps) |
| Cells moved (ECO goal) | 0 | n/a | 0 |
| Cells added (ECO goal) | at most 748, twice the plan's 374 | n/a | 581 (130 flops, 334 logic, input buffer and lockup cells, 117 hold buffers) |
| Nets rerouted (ECO figure) | plan: about 900 | n/a | 4,061 by sign-off (810 changed by the ECO, the rest moved by the router) |
| Routed standard cells | corrected to the routed count | 37,621 | 38,202 |
| Synthesized cells | at most 100,000 | 32,199 | 32,573 (the patched copy) |
| Static IR drop, VDD | within 3% | 0.58% (4.06 mV) | 0.58% (4.06 mV) |
| Power, sustained workload | reported | 69.4 mW | 69.6 mW |
| SRAM clock lead at FF | at least 50 ps | 50.2 to 57.4 ps | 50.5 to 57.9 ps |
| Scan | eight chains, within one flop | 1,060 and 1,061 flops, 1 lockup latch | 1,077 and 1,078 flops, 3 lockup latches |
| DRC | no class beyond a stock block's | 0 beyond the stock classes (30,046 stock markers) | 0 beyond the stock classes (30,491 stock markers) |
| Rule check: trunks, padding, reserved tracks | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| Throughput, both lanes | at least 7.9 bytes per cycle | 8.000 | 8.000 |
| Mutants, coverage | 85% and 70%; 90% lines and branches | 100% and 85%; 100% and 100% | 100% and 90%; 100% and 100% |
| Equivalence, RTL, crossings, LVS, gate simulation, frozen items | pass | pass | pass |

### Release 1.1 in detail

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 1.176 ns, no negative slack | +123.1 ps (func), +1,021.2 ps (shift) | route-3, c5f7f7a |
| Hold, every corner | no negative slack | +14.1 ps at FF, +38.9 ps at SS | route-3, c5f7f7a |
| Timing with reserved tracks filled | no negative slack in func and shift at SS and FF | hold +12.4 ps at FF, +30.2 ps at SS; setup +83.3 ps (+30.7 ps with the shared clock path held) | route-3, c5f7f7a |
| Throughput, both lanes | at least 7.9 bytes per cycle | 8.000 | route-3, bench test=workload |
| Routed standard cells | about 50,000 planned, corrected to the routed count at DICT_DEPTH 64 (specification, Size) | 37,621 | route-3, c5f7f7a |
| Synthesized cells | at most 100,000 (a ceiling against runaway synthesis) | 32,199 | route-3 |
| SLVT share | at most 28% | 0.10% | route-3 |
| Utilization over the L | 48% | 49.2% routed (cells, taps and macros over 35,615 um2) | route-3, c5f7f7a |
| Outline | L, 1.6:1 box, notch 40% x 45%; die at most 43,454.5 um2 | 263.68 x 164.80 um (43,454.5 um2), notch 105.60 x 74.24 um | route-3 |
| Static IR drop | within 3% per rail | 0.58% on VDD (4.06 mV), 0.55% on VSS | route-3 |
| Power, sustained workload | reported | 69.4 mW at TT (page buffers from their typical view, an estimate) | route-3 |
| Scan | eight chains | 8 chains of 1,060 and 1,061 flops, 1 lockup latch, all shifted | route-3 |
| Clock gates | each lane's dictionary and packer | 64 entry gates and 1 packer gate a lane | synth-1 |
| Rule check: trunk wire off M5/M6, padding, reserved tracks | no exception | 0, 0, 0 | route-3 |
| SRAM clock lead at FF | at least 50 ps | 50.2 to 57.4 ps | route-3 |
| Hold buffers | fixed at their cause where one exists | 2,867 (route-2: 3,295), by class in the route-3 record | route-3 |
| DRC | no class beyond a stock block's | 0 markers beyond the stock classes, in 92 windows and in 180 of 459 over four draws; page buffers read as black boxes | release 1.1, 9194b7c |
| LVS, equivalence, crossings, gate simulation | pass | pass | route-3; release 1.1 |
| Mutants, coverage | 85% and 70%; 90% lines and branches | 100% and 85% (survivors 95, 99, 104); 100% and 100% | route-3 |

Release 1.1 changed only the GDS stream: its final DEF is byte-identical to
that of route-3 (sha256 in the release 1.1 record), so the route-3 figures
above are release 1.1's, and its sign-off run gave the same recorded
figures.

The routed instance count falls short of the planned 50,000 even at the
largest dictionary depth, 64, so the plan is corrected to the routed count.
The specification (Size) gives the reason.

## What is open

| Item | Figure | Cause |
|---|---|---|
| Spare flop reach on the 850 MHz crossing repair's layout (release 1.7) | after the repair, as after the interrupt test bit, a free hclk spare flop lies within 29.56 um of every hclk register (19 of 312 beyond 25 um); every logic kind stays within 22.76 um | the repair takes five logic spares and no flop, so the reach is the interrupt test bit's, whose row below gives the cause and the three attempts |
| Spare flop reach on the interrupt test bit's layout (release 1.6) | after the change, a free hclk spare flop lies within 29.56 um of every hclk register (19 of 312 beyond 25 um); every logic kind stays within 22.76 um; the base meets 19.8 and 20.8 um | the change takes two hclk flops and the base holds four, of which no two can be taken with every hclk register left within 25 um (27.2 um at best). Three attempts: the nearest-spare pick (38.4 um), and two bases with more hclk flops (sp-t7, sp-t9), which met the reach after the change but missed the hold-buffer and cell targets (2,658 and 2,903 hold buffers against 2,459; see the [spares record](runs/spares.rst)) |
| Hold buffers of the low-power layout (release 1.4) | 2,459 against at most 1,500 (lp-final); release 1.2 has 2,984 | the routing ECO's hold repair with the reserved tracks filled doubles the bus wires' coupling on each capture clock and drops it on each launch clock and on the ports' reference register, so the tree's filled spread lands on every input bit (765 port buffers) and on lane 1's page buffer paths (595); five trials with three kinds of fix are in the [low-power record](runs/low-power.rst) |
| Filled-track timing of the 1 GHz grade, setup with the shared clock path held | -46.7 ps at SS in func (grade-final); every other reading passes | the coupling of the M5 and M6 clock trunks to the bus wires costs register paths 95 to 115 ps in this reading at 1 GHz; four attempts (larger repair margins, a repair on the filled parasitics, the page buffer feeds off the first-level net, a tree with shorter spans) are in the [grade record](runs/grade-1ghz.rst) |
| Mutants 95, 99 and 104 of releases 1.4 and 1.5 (the gated copy) | 3 of 20 control mutants survive (85% against 70%) | the same three as in release 1.1's draw, below; `make low-power-mutant-proofs` on the gated copy proves 95 and 104 equal to the design by induction, and its bounded search finds mutant 99's differing STATUS read at step 43, as on the block's RTL |
| Mutants 99 and 95 of release 1.2's draw | 2 of 20 control mutants survive (90% against 70%) | the same two mutants as in release 1.1's draw, below; the proof for 95 was run again on the patched RTL and passed |
| Mutant 99 | 1 of 20 control mutants survives | the word crossing's snapshot arrives later but within the 8 `clk` plus 8 `hclk` cycles that the specification allows, so no test from the specification can catch it; a bounded search shows the STATUS read that differs (`make mutant-proofs`) |
| Mutants 95 and 104 | 2 of 20 control mutants survive the bench | proven to change no output from reset by an induction on a miter of the design and the mutant (`make mutant-proofs`); listed until a test kills them, which none can |

Weak points, none of which fails a check: the page buffer clock lead at FF
clears 50 ps by 0.5 ps in release 1.2 (0.2 ps in release 1.1); the router
moved the wires of about 3,250 nets that the ECO did not change, beyond the
plan's figure of about 900 rerouted nets; the testbench tracks the CTRL
values and raw limits that the core may hold as two sets, not as pairs. In
release 1.3 the thinnest met figures are setup with the tracks filled
(+12.5 ps) and hold at FF with them filled (+9.8 ps); the tree stage's
repair reached 62 to 65 ps of its 70 ps aim in the trials, and routing moved
setup by up to 25 ps between runs, which the ECO's second repair made up. In
release 1.4 the thinnest met figures are hold at FF with the tracks filled
(+7.4 ps) and the page buffer lead at FF (52.5 ps, 2.5 ps over the macro's
50 ps hold), and its power and lead rest on the page buffer's typical-only
view. In release 1.5 the thinnest met figures are setup with the tracks
filled and the shared clock path held (+12.5 ps, on a path that loses
81.3 ps in that reading), hold at FF with the tracks filled (+11.5 ps) and
the page buffer lead at FF (56.0 ps against its own 51 ps); its power and lead
rest on the same typical-only view, and its routing ECO needed the wiring
check's second round for one net (`_13909_`). In release 1.6 the thinnest
met figures are the base's hold-buffer and functional-cell margins (2,392
against 2,459, and 37,650 against 37,726; two trials with more spare flops
went over both), hold at FF with the tracks filled (+7.3 ps on the base,
+4.9 ps on the change's spare flop that keeps the value before a write), and
a logic spare reach of 22.76 um after the change; the change's spares sit up
to 31.4 um from their drivers and loads, because the pick keeps each kind's
reach, and the routing ECO leaves 48 loops on 39 of the spares' tie nets as
routed (50 on 41 after the change). In release 1.7 the 850 MHz repair keeps
release 1.6's thin figures and takes spares up to 54 um from their nets to
keep each kind's reach; the router moved wires of untouched nets near the
changes of both repairs, which the whole-layout checks cover; and the reset
overlap test compares few bits of each word (FORCE_RAW, PAGES_IN and BUSY),
leaving the other held bits to equivalence (run record).

## Release 1.7

Release 1.7 repairs the word crossings at commit cd1ef33. The RTL
change, [eco/crossing/rtl.patch](eco/crossing/rtl.patch), loads the held copy
with the source's reset value on the edge at which the source returns its
request to idle, and it is applied last to each block's copy, so the
frozen sources and every earlier release build as before. The
specification's Word crossings section states the mended rule, and its
Release 1.7 section the change in gates.

- `ocana_cmp_crossing` (850 MHz): `make crossing-final` runs the ECO stage on
  the interrupt test bit's final database with
  [eco/crossing/gates.tsv](eco/crossing/gates.tsv). Five free spares take
  the new enable terms, and no cell is added, removed, moved or resized.
- `ocana_cmp_1ghz_crossing` (1 GHz): `make grade-crossing-final` runs the
  same stage on release 1.5's final database with
  [grade/1ghz_crossing/gates.tsv](grade/1ghz_crossing/gates.tsv). That
  layout has no spares, so the stage adds seven new cells on free sites
  beside their nets, with every other cell locked, and puts the fill back.

Both keep the limits of their grade (the locked `ocana_cmp_crossing` and
`ocana_cmp_1ghz_crossing` limits), and their sign-off configurations add a
frozen start, the change's own goals and a fault that removes the repair,
which the testbench's new reset overlap test must catch. `make
crossing-signoff` and `make grade-crossing-signoff` sign them off with the
own checks, `make crossing-handoff` and `make grade-crossing-handoff` build
the views (see the [integration notes](doc/integration.rst), Release 1.7),
and the [run record](runs/crossing.rst) gives the test's results without
the repair, the gates, the paths and the runs.

The interrupt test bit's ECO stage and release 1.5's layout stay in use as
the starts of these changes. The floorplan script's comment above the notch
obstruction now says what the reserved-track procedure does; the floorplan
stages of both start layouts, run again after it, wrote the same databases.

<img src="runs/crossing_nets.png" alt="Crossing repair at 850 MHz on five spares" width="480">

## Release 1.5

Release 1.5 is the 1 GHz grade of the low-power layout,
`ocana_cmp_1ghz_low_power`, at commit e8ea2c0: release 1.4's
function (release 1.2's with each page buffer's clock gated) on release
1.3's constraints, with `clk` at 1 GHz, in the same outline with the same
L, notch, pins, page buffers, reserved tracks, trunks and padding. It is a
layout of its own, built by `make grade-low-power-final` into
`build/ocana_cmp_1ghz_low_power/` with the settings in
[grade/1ghz_low_power/settings.tcl](grade/1ghz_low_power/settings.tcl),
which source release 1.3's and release 1.4's and set four things of their
own: the page buffer lead at FF held to 63 ps after the tree, BUFx12f feeds
for the dictionary's gate runs, release 1.3's stream-input hold pad on the
paths from the ports alone, and 65 ps of setup kept through the routing
ECO's hold repairs. The [specification](doc/specification.rst)
holds the plan, reviewed in rows L1 to L5 of the
[design review](doc/design_review.rst);
[signoff/ocana_cmp_1ghz_low_power.toml](signoff/ocana_cmp_1ghz_low_power.toml)
signs it off with the power and routed-cell goals, and `make
grade-low-power-handoff` builds its views (see the
[integration notes](doc/integration.rst), Release 1.5). The
[run record](runs/grade-1ghz-low-power.rst) gives the trials with the held
reading and the lead at each, the hold buffers by class, the power before
and after and the worst paths, and the [release record](runs/release-1.5.rst)
the release runs.

The routing ECO of every layout now checks the wiring after each of its
routes and routes again any net left open, with its neighbours if need be,
or stops with the net's name ahead of extraction. That fault had stopped the
1 GHz grade's trial 12, and it came back on this layout, where the check
routed the net. The stitch in the tree's order keeps a synchronizer's first
stage off the flop before a clock change. Releases 1.1 to 1.4 kept their
final DEFs after these and the other changes to the shared stage scripts
(release 1.5 record). `make low-power-mutant-proofs` runs the mutant proofs on release
1.4's gated copy, which release 1.5 shares.

The gates' saving is measured on the kit's page buffer model, which charges
its clock power on every edge whether the macro is enabled or not. A
production SRAM whose clock power already falls while it is disabled would
gain less from them.

<img src="runs/grade_1ghz_low_power.png" alt="Layout of the 1 GHz low-power layout" width="480">

## Release 1.4

Release 1.4 is the low-power layout of release 1.2, `ocana_cmp_low_power`,
at commit 8946e17: release 1.2's function, ports, registers,
constraints, outline, page buffers, pins and rules, at 850 MHz. Each page
buffer's clock passes a clock gate that opens exactly on the cycles that
read or write it, made as a patch ([low_power](low_power)) applied after
the raw-limit patches to a copy of its own; the locked testbench passes on
it unchanged, and `scan_en` opens the gates in shift. It is a layout of its
own, built by `make low-power-final` into `build/ocana_cmp_low_power/` on
release 1.2's constraints and the settings in
[low_power/settings.tcl](low_power/settings.tcl): the clock tree's long
wires buffered every 50 um, one feed buffer for each run of eight
dictionary entries' gates, and the scan chains stitched again in the order
of the tree's leaves. The stage scripts are the block's and read these
through knobs that default to the released behaviour; releases 1.1, 1.2 and
1.3 kept their final DEFs after the change (release 1.4 record). The
[specification](doc/specification.rst) holds the plan with the power
breakdown, reviewed in rows P1 to P9 of the
[design review](doc/design_review.rst);
[signoff/ocana_cmp_low_power.toml](signoff/ocana_cmp_low_power.toml) signs
it off with the power and routed-cell goals, and `make low-power-handoff`
builds its views (see the [integration notes](doc/integration.rst), Release
1.4). `make power-breakdown` splits a sign-off run's power by group and
unit. The [low-power record](runs/low-power.rst) gives the breakdown before
and after, each fix with its saving and cost, the trials, the hold buffers
by class and the worst paths, and the [release record](runs/release-1.4.rst)
the release runs.

The gates' saving is measured on the kit's page buffer model, which charges
its clock power on every edge whether the macro is enabled or not. A
production SRAM whose clock power already falls while it is disabled would
gain less from them.

<img src="runs/low_power.png" alt="Layout of the low-power layout" width="480">

## Release 1.2

Release 1.2 is commit 2e4efa3. It adds RAW_LIMIT
(offset 0x028, bits 12:0, reset 4,096): a page whose coded LENGTH exceeds it
is sent raw, and a limit of 4,096 or more gives release 1.1's output bit for
bit. The register crosses into the core with CTRL, and a page takes the
limit in force when it is framed. No port changes. The
[interface](doc/interface.rst) specifies it, and the
[specification](doc/specification.rst) holds the ECO plan, which was
reviewed first (rows E1 to E10 of the [design review](doc/design_review.rst)).

It is made as an ECO, so the frozen sources stay as they are and `make`
alone still rebuilds release 1.1. The change lives in
[eco/raw_limit](eco/raw_limit): patches to `rtl/`, `model/` and `tb/`, which
`make eco-source` applies to a copy under `build/raw_limit/src`, the design
file of that copy, and the patch logic that the ECO places
(`patch.sv`, written against release 1.1's register and port names, with
`bindings.tsv`). `make eco` runs the ECO stage on release 1.1's final
database: the patch logic synthesized on its own and turned into a change
list, placed on free sites near its loads with no start cell moved, the new
flops stitched into the eight chains and hung on nearby leaves of their
clock, the changed nets routed, hold repaired on them with the reserved
tracks empty and filled, and fill put back. It saves a database after each
step. [signoff/ocana_cmp_raw_limit.toml](signoff/ocana_cmp_raw_limit.toml)
signs it off with the same limits, a `[frozen]` table and the ECO's own
goals, and `make eco-checks` and `make eco-handoff` run the own checks and
build the hand-off views (in `build/raw_limit/handoff/`, see the
[integration notes](doc/integration.rst), Release 1.2). The
[ECO record](runs/eco-raw-limit.rst) gives what changed, the timing before
and after and how the faults of the first ECO layouts were found, and the
[release record](runs/release-1.2.rst) gives the release runs.

<img src="runs/raw_limit_cells.png" alt="Cells added by the raw-limit ECO over release 1.1" width="480">

## Release 1.3

Release 1.3 is a 1 GHz speed grade of release 1.2, `ocana_cmp_1ghz`, at
commit f9f0522: the same function, ports, registers, outline, page
buffers, pins and rules, with `clk` at 1,000 ps. It is not an ECO but a
layout of its own, from synthesis to fill, built by `make grade-final` from
release 1.2's source (the raw-limit patches applied to a copy of its own)
on the grade's constraints and settings in [grade/1ghz](grade/1ghz), into
`build/ocana_cmp_1ghz/`. The stage scripts are the block's and read the
grade's files through variables; with none set they build release 1.1 as
before, and its final DEF and the ECO's kept their sha256 (the release 1.3
record). The [specification](doc/specification.rst) holds the grade's plan,
path budgets and Vt budget, reviewed in rows G1 to G10 of the
[design review](doc/design_review.rst);
[signoff/ocana_cmp_1ghz.toml](signoff/ocana_cmp_1ghz.toml) signs it off on
the grade's locked limits, and `make grade-handoff` builds its views (see
the [integration notes](doc/integration.rst), Release 1.3). The
[grade record](runs/grade-1ghz.rst) gives the trials, the cause and fix of
each path class, the SLVT cells and hold buffers by class, and the
[release record](runs/release-1.3.rst) the release runs.

In the release clone, `signoff run signoff/ocana_cmp_1ghz.toml --record`
ended SIGNOFF PASS (28 passed), and the `--release` run at f9f0522 ended
SIGNOFF PASS (29 passed, record 17 of 17). Every
own check of the grade's layout passed but one reading of the filled-track
timing: setup with the shared clock path held to its routed credit misses
by 46.7 ps. That item stands in `signoff/pending` and under What is open,
so release 1.3 is **signed off by sign-off but not closed**: the
filled-track target is met in every other reading (setup +12.5 ps, hold
+9.8 ps at FF).

<img src="runs/grade_1ghz.png" alt="Layout of the 1 GHz grade" width="480">

## Closed since release 1.0

| Item | Before (release 1.0) | After (release 1.1) | Record |
|---|---|---|---|
| Rule deck M4.S.2 | 160 markers, all between a page buffer's own M4 pins; listed as a `tool:` row | 0: the page buffer cells are streamed empty, and sign-off takes them as black boxes | [release 1.1](runs/release-1.1.rst) |

The 160 markers were put down to the check until release 1.0. They came
from the project's own GDS stream, which left the abstract's 486 pin shapes
and 269 labels in each page buffer cell; the release 1.1 record corrects
the earlier diagnosis.

## Closed since route-2

| Item | Before (route-2) | After (route-3) | Record |
|---|---|---|---|
| Timing with reserved tracks filled | hold -90.4 ps in shift at SS (-51.4 ps with the ports' far ends held), setup -2.9 ps held | hold +12.4 ps, setup +30.7 ps held | [closure](runs/closure.rst) |
| Rule deck V0.M1.AUX.3 | 1 marker (2 in the whole layout) | 0 (0 of 6,802 V0s beside routed M1, `make via0-check`) | [route-3](runs/route-3.rst) |
| Hold buffers on scan links | 2,646 | 1,011 | [route-3](runs/route-3.rst) |
| Pictures | grid over everything | placement by unit, clock trunks, congestion | [route-3](runs/route-3.rst) |

## Release 1.1

Release 1.1 is commit 9194b7c, the layout of route-3 with the
page buffers streamed as black boxes. The block is **signed off**: in one
clean clone of it, with the locked originals beside it so that `lock` is
judged, `make signoff SIGNOFF_OPTIONS=--record` and then `signoff run
signoff/ocana_cmp.toml --release` both ended SIGNOFF PASS, and every own
check passed. The [release record](runs/release-1.1.rst) gives their last
lines, the final DEF's sha256 beside release 1.0's (equal), and the rule
deck's coverage over four draws.

Changed since 1.0: the GDS stream clears each `fakeram_256x128` cell down
to its outline; the integration check fails if that cell carries any other
shape or a page buffer is missing or moved; `make macro-pin-markers` is
retired and the pending list is empty. The layout database is unchanged.

`make handoff` builds the hand-off views into `build/handoff/`: GDS (each
page buffer an empty cell named `fakeram_256x128`, for the chip to merge the
SRAM's own layout into), LEF abstract, Liberty and SPEF at SS, TT and FF,
the netlist, the functional and shift SDC, and the rule-check report. It
ends with the integration check, and [doc/integration.rst](doc/integration.rst)
is the guide to the views.

## Release 1.0

Release 1.0 is commit c5f7f7a, the design of route-3. Its
release run ended SIGNOFF FAIL, 27 checks passed, on the rule deck's 160
M4.S.2 markers inside the page buffers, then listed as a fault of the
check. They came from the page buffers' abstract pins that the project's
stream left in the GDS, which release 1.1 fixes. The
[release 1.0 record](runs/release-1.0.rst) keeps its history.

## RTL freeze

The RTL is frozen from commit 8829ac3. Later RTL changes need a reason from
a report, a review or a failing test, and none was made. At freeze the
synthesized design holds 32,199 standard cells (4,750 um2) and eight page
buffers (11,236 um2). The outline that 48% utilization over the L gives is:

| Quantity | Value |
|---|---|
| Bounding box | 263.68 x 164.80 um (die_area_um2 43,454.5) |
| Notch, north-east | 105.60 x 74.24 um, from (158.08, 90.56) |
| Area of the L | 35,615 um2 |

## Building

You need the sign-off command `signoff`, OpenROAD, KLayout with its Python
module (`PYTHON_EXE`, by default `python3`), ImageMagick for the pictures,
and the design tools listed in [tools/README.rst](tools/README.rst), which
also says which tool runs each step. The ASAP7 platform is read where it is
installed (`PLATFORM_DIR`, by default `/opt/orfs/flow/platforms/asap7`), and
nothing of it is copied into this repository. Every result goes to `build/`,
and nothing there is committed.

| Command | What it does |
|---|---|
| `make` | synthesis, floorplan, power grid and placement into `build/ocana_cmp/` |
| `make final` | clock tree, routing, the routing ECO, fill, final DEF, netlist and GDS |
| `make handoff` | GDS, LEF abstract, Liberty and SPEF at three corners, netlist, SDC and the rule-check report into `build/handoff/`, then the integration check (with the GDS's page buffer cells) |
| `make signoff` | the above, then `signoff run` (with `SIGNOFF_OPTIONS`, such as `--record`) and the project's own checks |
| `make bench` | every testbench run of `design.json` in the simulator |
| `make equivalence` | proves the synthesized netlist equal to the RTL (`NETLIST=build/ocana_cmp/4_place.v` for the placed one) |
| `make checks` | the rule check and the floorplan check on the placed design |
| `make own-checks` | scan shift, four-state simulation, clock lead, SLVT share, cell count, hold-buffer breakdown and the V0 check on the routed design |
| `make aggressor-timing` | timing with the reserved tracks filled (`AGGRESSOR_DIAGNOSIS=20` splits the loss by net class) |
| `make pictures` | the placement, clock and congestion pictures of the routed design |
| `make test-own-checks` | each own check failing once on a bad input |
| `make eco-source`, `make eco-bench` | the patched copy of release 1.2 under `build/raw_limit/src`, and its testbench runs |
| `make eco` | the raw-limit ECO on release 1.1's final database, into `build/raw_limit/` |
| `make eco-checks`, `make eco-handoff`, `make eco-picture` | the own checks, the hand-off views and the picture of the ECO layout |
| `make eco-signoff` | the ECO, its views, `signoff run signoff/ocana_cmp_raw_limit.toml` (with `SIGNOFF_OPTIONS`) and its own checks |
| `make grade-source` | the 1 GHz grade's patched copy under `build/ocana_cmp_1ghz/src` |
| `make grade-final`, `make grade-STAGE` | the 1 GHz grade from synthesis to the GDS into `build/ocana_cmp_1ghz/`, or any block target of that name (such as `grade-place`, `grade-bench`, `grade-handoff`) on the grade's constraints and settings |
| `make grade-checks` | the rule, floorplan and own checks, the abstract check and the filled-track timing of the grade's layout |
| `make grade-signoff` | the grade, its views, `signoff run signoff/ocana_cmp_1ghz.toml` (with `SIGNOFF_OPTIONS`) and `make grade-checks` |
| `make low-power-source` | the low-power layout's patched copy under `build/ocana_cmp_low_power/src` |
| `make low-power-final`, `make low-power-STAGE` | the low-power layout from synthesis to the GDS into `build/ocana_cmp_low_power/`, or any block target of that name (such as `low-power-bench`, `low-power-equivalence`, `low-power-handoff`) on release 1.2's constraints and the layout's settings |
| `make low-power-checks` | the rule, floorplan and own checks (with its hold-buffer, cell-count and lead bounds), the abstract check and the filled-track timing of the low-power layout |
| `make low-power-signoff` | the low-power layout, its views, `signoff run signoff/ocana_cmp_low_power.toml` (with `SIGNOFF_OPTIONS`) and `make low-power-checks` |
| `make grade-low-power-source` | the 1 GHz low-power layout's patched copy (release 1.4's) under `build/ocana_cmp_1ghz_low_power/src` |
| `make grade-low-power-final`, `make grade-low-power-STAGE` | the 1 GHz low-power layout from synthesis to the GDS into `build/ocana_cmp_1ghz_low_power/`, or any block target or own check of that name (such as `grade-low-power-handoff`, `grade-low-power-port-skew`) on the grade's constraints and the layout's settings |
| `make grade-low-power-checks` | the rule, floorplan and own checks (at most 3,000 hold buffers, fewer than 39,766 routed cells, a 51 ps lead), the abstract check and the filled-track timing of that layout |
| `make grade-low-power-signoff` | that layout, its views, `signoff run signoff/ocana_cmp_1ghz_low_power.toml` (with `SIGNOFF_OPTIONS`) and `make grade-low-power-checks` |
| `make spares-final`, `make spares-STAGE` | the ECO-ready layout from synthesis to the GDS into `build/ocana_cmp_spares/`, with the spare stage, or any block target or own check of that name (such as `spares-handoff`, `spares-spare-check`) on release 1.4's constraints and the layout's settings |
| `make spares-checks` | the rule, floorplan and own checks (at most 2,459 hold buffers, at most 37,726 functional cells with the spares apart, a 51 ps lead), the spare-cell check, the abstract check and the filled-track timing of that layout |
| `make spares-signoff` | that layout, its views, `signoff run signoff/ocana_cmp_spares.toml` (with `SIGNOFF_OPTIONS`) and `make spares-checks` |
| `make irq-test-source`, `make irq-test-synth`, `make irq-test-bench` | the interrupt test bit's patched copy under `build/ocana_cmp_irq_test/src`, its synthesis (the reference of equivalence) and its testbench runs |
| `make irq-test-final` | the base (made or checked), then the metal-only ECO stage on its final database into `build/ocana_cmp_irq_test/` |
| `make irq-test-checks`, `make irq-test-signoff`, `make irq-test-STAGE` | the change's own checks (the spare-cell check with its nine used spares), its sign-off with `signoff/ocana_cmp_irq_test.toml`, or any own check or view target on its layout (such as `irq-test-handoff`) |
| `make crossing-source`, `make grade-crossing-source` | the crossing repair's patched copies under `build/ocana_cmp_crossing/src` (the interrupt test bit's copy) and `build/ocana_cmp_1ghz_crossing/src` (release 1.4's) |
| `make crossing-final`, `make grade-crossing-final` | the start layout (made or checked), then the ECO stage on its final database: on spares at 850 MHz, on new cells at 1 GHz |
| `make crossing-checks`, `make crossing-signoff`, `make crossing-STAGE` | the 850 MHz repair's own checks (the spare-cell check with 14 used spares), its sign-off with `signoff/ocana_cmp_crossing.toml`, or any own check or view target on its layout (such as `crossing-bench`, `crossing-handoff`) |
| `make grade-crossing-checks`, `make grade-crossing-signoff`, `make grade-crossing-STAGE` | the same for the 1 GHz repair, with `signoff/ocana_cmp_1ghz_crossing.toml` |
| `make crossing-picture`, `make grade-crossing-picture` | the cells and nets of each repair, as pictures in `runs/` |
| `make spares-picture`, `make irq-test-picture` | the spares of the base, and the spares and nets of the change, as pictures in `runs/` |
| `make mutant-proofs`, `make low-power-mutant-proofs` | the proofs of the surviving mutants on the block's RTL, or on release 1.4's gated copy (which release 1.5 shares) |
| `make wiring-repair-test` | cuts a routed net's wire on a copy of the final layout in memory, and sees the routing ECO's wiring check find it and route it again |
| `make power-breakdown` | a sign-off run's power by group and by unit (`POWER_RUN`, and `POWER_BEFORE` for a second run beside it) |
| `make path-groups` | the worst setup path of each path class, and the SLVT cells by class (`PATH_GROUPS_STAGE`, such as `4_place` or `final`) |
| `make ci` | the test command: what CI runs |

`make ci` runs `signoff run signoff/ocana_cmp.toml --only lock,design,bench,coverage,mutants`
and the lock, design and bench checks of release 1.2's, the 1 GHz
grade's and the low-power layout's patched copies beside the flow through placement, the locked
limits and design checks of the 1 GHz low-power layout and of the ECO-ready layout (whose function is the low-power layout's copy), the lock, design and bench checks of the interrupt test bit's copy and of both crossing repairs' copies, the layout checks and their own bad-input
tests, the equivalence check of the placed netlist and `signoff run --early`
on the placed DEF. `.ci/run` calls it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/` | the reference model and the simulation models of the SRAM and clock gate cell |
| `tb/` | the self-checking testbench |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `grade/1ghz/` | the 1 GHz grade's constraints, design file and layout settings |
| `low_power/` | the low-power layout's clock gate patch, design file and layout settings |
| `grade/1ghz_low_power/` | the 1 GHz low-power layout's design file and layout settings, which source the grade's and the low-power layout's |
| `grade/1ghz_crossing/` | the 1 GHz crossing repair's design file and change file |
| `spares/` | the ECO-ready layout's design file and layout settings, which source the low-power layout's |
| `flow/` | the layout stages, one Tcl script each, the rule procedures and the settings that a grade overrides |
| `scripts/` | the rule, floorplan, abstract, integration and own sign-off checks |
| `tools/` | everything that names the design tools: make include, synthesis script, hooks, equivalence job |
| `signoff/` | the sign-off configurations of release 1.1, of the raw-limit ECO, of the 1 GHz grade, of the low-power layout, of the 1 GHz low-power layout, of the ECO-ready layout, of the interrupt test bit and of both crossing repairs, the locked limits and the open items |
| `eco/` | the raw-limit ECO (patches to the frozen sources, the design file of the patched copy, the patch logic with its bindings), the interrupt test bit (patches, design file and the metal-only change file) and the crossing repair (patches, and the 850 MHz design and change files) |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | inputs the project writes for its own checks, and the proofs of surviving mutants |
