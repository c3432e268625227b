Ocana-CMP integration notes
===========================

Ocana-CMP is delivered as a hard block for the SSD controller's top level:
a GDS, a LEF abstract, Liberty timing models for the slow, typical and fast
corners, the routed netlist, parasitics (SPEF) and the constraints of both
modes. ``make handoff`` builds them into ``build/handoff/`` from a clean
checkout, and ``make abstract-check`` holds the LEF to the outline, the pin
sides and the reserved tracks. The Liberty models leave out exceptions that
end at inner pins (the ``scan_out`` bound among them), and every figure that
rests on the page buffer's typical-only view is an estimate. This note tells you how to place, power, clock and time the block.
The ports and their behaviour are in the interface specification, and the
design in the specification.

Outline and placement
---------------------

The block is an L. Its bounding box is 263.68 x 164.80 um, and the
north-east corner from x = 158.08 um and y = 90.56 um upward is not part of
the block: that notch (105.60 x 74.24 um) is left for the NAND ECC decoder.
The block holds no cell, pin, wire or via in the notch, and its LEF gives the
L as its outline with the notch free.

Every fifth M6 and M7 track of the block is reserved for the chip's NAND
channel buses, which cross the block. Counted from the block's own origin,
the reserved M6 tracks (horizontal) lie at y = 0.016 + 0.32 k um and the
reserved M7 tracks (vertical) at x = 0.016 + 0.32 k um. The block carries no
metal of its own on them, and its LEF obstructs M6 and M7 everywhere except
on those tracks, so that the top-level router puts only the bus wires there.

To line the reserved tracks up with the bus tracks:

* Place the block in R0 only. Its width and height are multiples of 0.32 um,
  but a mirror moves the reserved tracks to 0.304 um from the origin of the
  mirrored axis, off the bus grid.
* Place its origin on a multiple of 0.96 um in x and y, given that the chip's
  tracks start where the kit's technology puts them. A multiple of 0.32 um
  lines up the reserved M6 and M7 tracks (first at 0.016 um, pitch 0.064 um),
  and 0.96 um also keeps the west pins on M4 and the south pins on M5 on the
  chip's 0.048 um tracks. With another track start, shift the origin by the
  same amount.

The LEF gives the bounding box as ``SIZE``, obstructs only the L, and
describes the L itself as an ``OVERLAP`` polygon at the end of the
obstructions. The kit's technology LEF has no ``OVERLAP`` layer, so OpenROAD
warns and ignores that polygon. A tool that works from ``SIZE`` alone sees the
ECC decoder in the notch as overlapping the block, so check the overlap
against the L. The M6 and M7 obstructions carry ``DESIGNRULEWIDTH 0.032``,
because as wide metal they would leave no room for a wire on a reserved
track. The free band on each reserved track is the track centre plus or minus
0.048 um.

The place-and-route tool of this project routes buses over the block on the
reserved tracks. OpenROAD's global router treats the block's M6 and M7 as
closed and routes buses around it, although its detailed router accepts a
wire on a reserved track, so plan the bus routes with that in mind.

Pins
----

Pins lie on two edges only. The west edge carries, from south to north, the
input stream, the AHB-Lite port with ``irq``, then the clocks, resets and
test pins, all on M4. The south edge carries the output stream on M5, west
of the middle of the block. The north, east and notch edges have no pins.
Put the host DMA interface against the west edge and route the output
stream south, toward the buffer manager beyond the ECC decoder.

Power
-----

The supply pins are the M9 straps, 1.6 um wide, with one VDD and one VSS
strap every 21.6 um. Connect them from above M9 or by abutment of M9 straps
at the top level. The block's own grid runs M1 and M2 rails, M8 straps over
the rails and via stacks between them, and keeps every via off the reserved
M6 and M7 tracks. The specification's limit for static IR drop is 3% per
rail, shared between the block and the top level, because their drops add.
Each page buffer is taken at 4 mW.

Clocks and timing
-----------------

``clk`` (1.176 ns) and ``hclk`` (2.5 ns) are asynchronous, and the block
contains every synchronizer between them. Treat them as unrelated at the top
level. In scan shift both are driven from the tester at 100 MHz with the same
edges.

Each clock has its own tree, built from its port. Use the Liberty model for
the insertion delay that the top level sees. The routed layout measured these
at the registers:

================== ================ ================
Clock              Slow corner      Fast corner
================== ================ ================
``clk``            293 ps           189 ps
``hclk``           97 ps            60 ps
================== ================ ================

The port budgets assume the specification's external delays: 470 ps for the
input stream (the host DMA abuts the block), 590 ps for the output stream and
1,250 ps for AHB-Lite, all measured from the mean clock arrival at the
block's registers. ``rst_n`` is asynchronous and enters a synchronizer.
``hresetn`` is synchronous to ``hclk`` and timed as an AHB input. At power-up
hold ``rst_n`` and ``hresetn`` low together for at least 32 ``hclk`` cycles.

Test
----

The block has eight scan chains of 1,060 or 1,061 flops, from ``scan_in[i]``
to ``scan_out[i]``. Hold ``test_mode`` high in test, so that ``rst_n`` reaches
the core flops directly, and ``scan_en`` high to shift. The chains pass
between the two clock domains through one lockup latch, and chain lengths
and order are written to ``reports/scan_chains.txt`` of the layout run. The
page buffers are not scanned.
