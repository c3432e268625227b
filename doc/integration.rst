Ocana-CMP integration notes
===========================

Ocana-CMP is a hard block for the SSD controller's top level. It is an L of
263.68 x 164.80 um with eight page buffers, clocked by ``clk`` at 850 MHz and
``hclk`` at 400 MHz, with its pins on the west and south edges and its supply
on M9 straps. This note tells you how to place, power, clock and time it. The
ports and their behaviour are in the interface specification, and the design
in the specification.

Every figure here names the layout run that made it. The tables below give
release 1.1, the layout of route-3 (its final DEF is byte-identical), so that
a later run can replace them in one place. Release 1.2 is release 1.1 with
the RAW_LIMIT register added by an engineering change on that layout. It has
the same ports, pins, outline, page buffers and power grid, and its own
figures are in `Release 1.2`_. You take ``ocana_cmp_crossing`` at 850 MHz and
``ocana_cmp_1ghz_crossing`` at 1 GHz, the two blocks of release 1.7.

Views
-----

``make handoff`` builds the views into ``build/handoff/`` from the final
layout, then runs the integration check (see `Integration check`_) and fails
if that check or the rule check misses.

============================== ==================================================================
File                           Content
============================== ==================================================================
``ocana_cmp.gds``              Layout with the standard cells merged in
``ocana_cmp.lef``              Abstract: pins, obstructions over the L, the L as an outline
``ocana_cmp_slow.lib``         Timing model at SS, 0.63 V, 100 C, functional mode
``ocana_cmp_typical.lib``      Timing model at TT
``ocana_cmp_fast.lib``         Timing model at FF
``ocana_cmp.v``                Routed netlist, without fill and tap cells
``ocana_cmp_slow.spef``        Parasitics of the routed netlist for SS
``ocana_cmp_typical.spef``     Parasitics for TT
``ocana_cmp_fast.spef``        Parasitics for FF
``ocana_cmp_func.sdc``         Constraints of the functional mode, as applied to the layout
``ocana_cmp_shift.sdc``        Constraints of scan shift
``ocana_cmp_rule_check.rpt``   Manufacturability rule check of the final layout
============================== ==================================================================

The kit has no layout of the page buffer, so the GDS holds each of the
eight ``fakeram_256x128`` instances as an empty cell of that name, placed as
in the layout. The cell holds its outline alone, on the DIEAREA layer
(235/0): no metal, pin, label or via. Merge the SRAM's own layout under the
cell name ``fakeram_256x128`` at assembly and leave the placements as they
are. The integration check fails if that cell carries any other shape or an
instance, or if a page buffer is missing, moved or turned. The kit has one set of extraction rules, so
the three parasitic files hold the same wires. Each timing model is written
in a session of its own, so that each corner's model carries its own
delays.

Outline and notch
-----------------

The block's bounding box is 263.68 x 164.80 um. The north-east corner from
x = 158.08 um and y = 90.56 um upward (105.60 x 74.24 um) is not part of the
block. That notch is held by the chip's NAND ECC decoder. The block has no
cell, pin, wire or via in it, on any layer, and the abstract obstructs only
the L.

The abstract's obstructions run up to the notch edges as whole shapes, so
keep the decoder's own wires the wide-metal spacing of the technology LEF
away from them. That is 0.072 um on M4 and M5, and 1.0 um on M8 and M9 for a
wire that runs more than 1.8 um along an edge. On M6 and M7 the obstructions
state the minimum width as their design rule width, so the minimum spacing
applies there. The block's own M8 and M9 supply metal stops at least 1.0 um
below the notch's south edge.

The abstract gives the bounding box as ``SIZE`` and the L as an ``OVERLAP``
polygon at the end of the obstructions. The kit's technology LEF has no
``OVERLAP`` layer, so OpenROAD warns and ignores that polygon. A tool that
works from ``SIZE`` alone sees the ECC decoder in the notch as overlapping
the block, so check the overlap against the L.

Placement and the reserved tracks
---------------------------------

Every fifth M6 and M7 track of the block is reserved for the chip's NAND
channel buses, which cross the block. Counted from the block's origin, the
reserved M6 tracks (horizontal) lie at y = 0.016 + 0.32 k um and the
reserved M7 tracks (vertical) at x = 0.016 + 0.32 k um. The block has no
metal of its own on them, and its abstract obstructs M6 and M7 everywhere
else. The free band on each reserved track is the track centre plus or
minus 0.048 um. The abstract also leaves open the band of the next reserved
track beyond the north and east edges, whose spacing reaches into the block.

To line the reserved tracks up with the bus tracks:

* Place the block in R0 only. A mirror moves the reserved tracks to
  0.304 um from the mirrored edge, off the bus grid.
* Place its origin on a multiple of 0.96 um in x and y, where the chip's
  tracks start as the kit's track file puts them (M4 and M5 at 0.012 um,
  pitch 0.048 um, M6 and M7 at 0.016 um, pitch 0.064 um). A multiple of
  0.32 um lines up the reserved tracks with every fifth chip track, and
  0.96 um also puts every pin on a chip track of its layer. With another
  track start, shift the origin by the same amount.

The integration check places the block at (19.20, 9.60) um in R0 and finds
exactly the reserved tracks open:

============================== ================ ================ ========
Layer                          Reserved, open   Others, closed   Run
============================== ================ ================ ========
M6 (tracks that cross the L)   515 of 515       2,060 of 2,060   route-3
M7 (tracks that cross the L)   824 of 824       3,296 of 3,296   route-3
============================== ================ ================ ========

No open track lies on a notch edge. The nearest ones run in the notch,
0.016 um from each edge, with their wires clear of the block.

The place-and-route tool of this project routes buses over the block on the
reserved tracks. OpenROAD's global router treats the block's M6 and M7 as
closed and routes buses around it, although its detailed router accepts a
wire on a reserved track, so plan the bus routes with that in mind.

Pins
----

Pins lie on two edges only. The west edge carries, from south to north, the
input stream, AHB-Lite with ``irq``, then the clocks, resets and test pins,
all on M4. The south edge carries the output stream on M5, west of the
middle of the block. The north, east and notch edges have no pins. Put the
host DMA interface against the west edge and route the output stream south,
toward the buffer manager beyond the ECC decoder.

The table was written by ``scripts/abstract_check.py --pin-table`` from the
route-3 abstract (``make abstract-check`` writes it to
``build/handoff_work/ocana_cmp_pins.rst``). Positions are pin centres along
the edge. The bits of a bus lie in order between the two positions given.

======================= ========= ====== ===== ===========================================
Port                    Direction Edge   Layer Position (um from the block's origin)
======================= ========= ====== ===== ===========================================
``s_axis_tdata[127:0]`` input     west   M4    y = 4.284 (bit 0) to 80.316 (bit 127)
``s_axis_tvalid``       input     west   M4    y = 80.892
``s_axis_tlast``        input     west   M4    y = 81.516
``s_axis_tready``       output    west   M4    y = 82.092
``hsel``                input     west   M4    y = 82.764
``haddr[11:0]``         input     west   M4    y = 83.484 (bit 0) to 91.404 (bit 11)
``htrans[1:0]``         input     west   M4    y = 92.124 (bit 0) to 92.844 (bit 1)
``hwrite``              input     west   M4    y = 93.564
``hsize[2:0]``          input     west   M4    y = 94.284 (bit 0) to 95.724 (bit 2)
``hwdata[31:0]``        input     west   M4    y = 96.444 (bit 0) to 118.716 (bit 31)
``hready``              input     west   M4    y = 119.436
``hrdata[31:0]``        output    west   M4    y = 120.156 (bit 0) to 142.476 (bit 31)
``hreadyout``           output    west   M4    y = 143.196
``hresp``               output    west   M4    y = 143.916
``irq``                 output    west   M4    y = 144.636
``clk``                 input     west   M4    y = 145.356
``hclk``                input     west   M4    y = 146.076
``rst_n``               input     west   M4    y = 146.796
``hresetn``             input     west   M4    y = 147.516
``scan_en``             input     west   M4    y = 148.236
``test_mode``           input     west   M4    y = 148.956
``scan_in[7:0]``        input     west   M4    y = 149.628 (bit 0) to 154.668 (bit 7)
``scan_out[7:0]``       output    west   M4    y = 155.388 (bit 0) to 160.428 (bit 7)
``m_axis_tdata[127:0]`` output    south  M5    x = 68.700 (bit 0) to 129.660 (bit 127)
``m_axis_tvalid``       output    south  M5    x = 130.140
``m_axis_tlast``        output    south  M5    x = 130.620
``m_axis_tuser``        output    south  M5    x = 131.100
``m_axis_tready``       input     south  M5    x = 131.580
``VDD``                 inout     straps M9    12 straps 1.600 wide, x = 4.000 to 241.600
``VSS``                 inout     straps M9    12 straps 1.600 wide, x = 14.800 to 252.400
======================= ========= ====== ===== ===========================================

Power
-----

The supply pins are the block's vertical M9 straps, 1.6 um wide. A VDD and a
VSS strap stand in every 21.6 um, with the VDD centres at x = 4.0 + 21.6 k um
and the VSS centres 10.8 um east of them. Straps over the west arm run the
full height of the block. Straps in the south-east leg run from the south
edge to y = 89.56 um. Connect them from above M9, or by abutting M9 straps of
the chip at the south edge, and at the north edge over the west arm.

Below M9 the block has its own grid, which you do not connect to. Horizontal
M8 straps 0.144 um wide lie over the M1 and M2 rails, so that VDD and VSS
alternate every 0.27 um. Via stacks join the rails to the M8 straps, and M8
joins M9 with a cut pitch of 0.114 um. Every via of the grid keeps off the
reserved M6 and M7 tracks.

The specification's limit for static IR drop is 3% on each rail, shared
between the block and the chip, because their drops add. Sign-off measured
the block's own drop with every M9 strap held at the supply, so add the
chip's drop down to the straps:

====== ================== ============== ======== ========
Rail   Worst drop         Average drop   Power    Run
====== ================== ============== ======== ========
VDD    4.06 mV (0.58%)    0.30 mV        69.4 mW  route-3
VSS    3.88 mV (0.55%)    0.29 mV        69.4 mW  route-3
====== ================== ============== ======== ========

The drop is taken at 0.70 V with the power of the testbench's sustained
workload, and is an estimate (see `Estimates`_). The average is over every
cell's supply pin.

Clocks
------

``clk`` (1.176 ns) and ``hclk`` (2.5 ns) are asynchronous, and the block
contains every synchronizer between them. Treat them as unrelated at the top
level. In scan shift both are driven from the tester at 100 MHz with the
same edges.

Each clock has its own tree, built from its pin. The timing models give each
clock pin's clock tree delay, from the earliest to the latest sink, without
the derate for on-chip variation. The earliest ``clk`` sink is a page
buffer, which is clocked ahead of the registers by design. The port
budgets are counted from the registers' mean arrival, so balance the chip's
tree to that figure. The mean is taken with the block's 5% derate, midway
between early and late, from an ideal edge at the pin.

======= ======== ============== ============ ================= ========
Clock   Corner   Earliest sink  Latest sink  Registers' mean   Run
======= ======== ============== ============ ================= ========
clk     SS       154.9 ps       272.9 ps     254.5 ps          route-3
clk     TT       120.5 ps       210.5 ps     195.5 ps          route-3
clk     FF       101.1 ps       175.9 ps     162.7 ps          route-3
hclk    SS       80.9 ps        90.0 ps      85.3 ps           route-3
hclk    TT       61.4 ps        68.0 ps      64.4 ps           route-3
hclk    FF       50.5 ps        56.0 ps      53.0 ps           route-3
======= ======== ============== ============ ================= ========

Timing models
-------------

The models hold the functional mode. Each gives setup and hold at each
input against its clock pin, and clock to output at each output. The
external delays of the specification (470 ps for the input stream, 590 ps
for the output stream and 1,250 ps for AHB-Lite) are budgets for the chip's
side, counted from the registers' mean clock arrival.

Use the models as follows:

* Derate the block's instance as you derate the chip's cells. The models'
  clock to output arcs and clock tree delays are written without the
  block's 5% derate, and their setup and hold with it, so a cell derate on
  the instance is not applied twice.
* Drive the ports with the chip's own cells. The models are written without
  a driving cell on the block's ports.
* ``hwdata[31:3]`` and ``htrans[0]`` reach no register, so the models give
  them no arcs.
* The models leave out the exceptions that name ``-to`` or ``-through``
  points. Among them are the bounds on ``scan_out`` and on ``rst_n`` (see
  `Resets and test pins`_).

For scan shift, and for flat timing of the chip, use the netlist, the
parasitics of the corner and ``ocana_cmp_shift.sdc`` or
``ocana_cmp_func.sdc``.

These are the figures of route-3 that the models carry and that the
integration check confirmed against the block's own timing. They are taken
in the functional mode with the block's 5% derate, ideal input edges, 5 fF
on each output and 10 fF on ``m_axis_*``. Setup and hold are the worst of
each group, and clock to output runs from the earliest to the latest
output of the group.

================== ================= =================== ===================
Group              Check             SS                  FF
================== ================= =================== ===================
``s_axis_*`` in    setup             209.0 ps            90.9 ps
``s_axis_*`` in    hold              108.8 ps            88.4 ps
``m_axis_tready``  setup             112.4 ps            45.1 ps
``m_axis_tready``  hold              135.4 ps            101.2 ps
AHB-Lite inputs    setup             204.5 ps            99.5 ps
AHB-Lite inputs    hold              24.1 ps             21.1 ps
``m_axis_*`` out   clock to output   339.9 to 565.9 ps   204.7 to 334.4 ps
``s_axis_tready``  clock to output   396.6 to 632.4 ps   233.1 to 370.8 ps
AHB-Lite outputs   clock to output   190.7 to 525.7 ps   108.7 to 295.7 ps
``irq``            clock to output   198.1 to 236.7 ps   112.2 to 129.6 ps
================== ================= =================== ===================

Resets and test pins
--------------------

``rst_n`` is asynchronous. It enters only the first stage of its two-flop
synchronizer in the ``clk`` domain, and the core is in reset from the second
``clk`` edge after ``rst_n`` falls until the second edge after it rises. The
block bounds the path from the pin to that first stage to one ``clk``
period and has no hold requirement on it. The models give ``rst_n`` setup
and hold arcs to ``clk`` all the same, because they cannot carry that bound,
so declare ``rst_n`` asynchronous at the chip (a false path from the port).

``hresetn`` is synchronous to ``hclk``, as on AHB, and is timed as an
AHB-Lite input with the 1,250 ps budget. Its setup and hold are in the
models.

At power-up, hold ``rst_n`` and ``hresetn`` low together for at least 32
``hclk`` cycles. A core reset in which ``rst_n`` is held low for at least
three ``hclk`` cycles always sets IRQ_STATUS.CORE_RESET, and a shorter one
may or may not.

A four-state simulation of the netlist needs a known value in the eight
``settle_count`` flops of the two word crossings, whose instance names begin
with ``u_ctrl_cdc.settle_count[`` and ``u_stat_cdc.settle_count[``. These
flops have no reset. Without a known value they stay unknown through the
power-up reset, the crossings never return their requests to idle, and
``s_axis_tready`` is unknown after the reset. Deposit any value on them 8
``hclk`` cycles after both resets fall, within the power-up overlap above. A
deposit or an initial value at time zero does not hold, because the flops
load an unknown value until each crossing has synchronized the other side's
reset. The silicon and a simulation of the RTL need no deposit.

Hold ``scan_en`` and ``test_mode`` low in functional operation. The
functional constraints and the models take both as constant 0, so the
models give them no arcs. In test, ``test_mode`` high lets ``rst_n`` reach
the core flops without its synchronizer, and ``scan_en`` high shifts the
eight scan chains from ``scan_in`` to ``scan_out``. The tester launches and
samples the scan ports within 4,000 ps of the 10,000 ps shift period. The
chains hold 1,060 or 1,061 flops each and pass between the two clock domains
through one lockup latch. Their order and lengths are written to
``reports/scan_chains.txt`` of the layout run. The page buffers are not
scanned.

Timing with the reserved tracks filled
--------------------------------------

The block is timed as if every reserved track carried one of the chip's bus
wires, switching at any time against ``clk``. ``make aggressor-timing`` lays
one wire along each reserved M6 and M7 track across the L, each on a net of
its own, and extracts a copy of the routed layout with every coupling kept.
Couplings between the block's own nets are grounded at their full value, as
in sign-off. Couplings to the bus wires are doubled on the late parasitics
(setup, and the capture clock of hold), which stands for every bus switching
against the block's nets at once, and dropped on the early ones (the launch
clock and data of hold), which stands for every bus switching with them.
Both modes are timed at SS and FF.

Two assumptions matter for the chip:

* Hold takes the shared part of the launch and capture clock paths as one
  delay, because both use the same edge. Setup spans two edges, so the check
  also reports setup with the shared path's credit held to its value without
  the buses.
* The port budgets count from the registers' mean clock arrival, which
  stands for the chip's register at the far end. The bus wires over the block
  don't couple into the chip's clock, so each port's arrival or required time
  is held at its value in the layout as routed. The check also reports the
  stricter reading, which moves the far end with the block's coupled clock.

The routing ECO repairs hold on the same filled-track parasitics, so that the
hold buffers are sized against the bus wires' worst case.

=============================================== ========== ========
Figure                                          Value      Run
=============================================== ========== ========
Bus wires laid                                  1,339      route-3
Setup slack, ``func`` SS                        +83.3 ps   route-3
Setup slack, ``func`` SS, shared clock held     +30.7 ps   route-3
Hold slack, ``func`` and ``shift`` SS           +30.2 ps   route-3
Hold slack, FF                                  +12.4 ps   route-3
Hold slack, FF, ports' far ends moved           +2.1 ps    route-3
=============================================== ========== ========

Estimates
---------

The page buffer has a typical view only, which serves every corner with a
10% derate. Every figure that rests on it is an estimate:

* the block's internal timing through the page buffers, such as the read
  into the word registers and hold into the buffers;
* the earliest ``clk`` sink in the clock table, which is a page buffer's
  clock pin;
* the workload power (69.4 mW on route-3), in which the page buffers'
  share comes from their typical view alone, and the static IR drop that
  follows from it.

The models' port arcs do not rest on it, because no port path passes
through a page buffer.

Rule check
----------

``make handoff`` writes the manufacturability rule check of the final layout
to ``ocana_cmp_rule_check.rpt``. Pin access is counted within 1.0 um of a
pin.

=================================================== ======= ==================== ========
Rule                                                Count   Checked              Run
=================================================== ======= ==================== ========
Clock trunk wire off M5/M6 beyond pin access        0       160 trunk nets       route-3
Scan flop or wide cell missing its one-site padding 0       16,493 padded cells  route-3
Signal or clock wire on reserved M6/M7 tracks       0       2,057,571 shapes     route-3
Power metal on reserved M6/M7 tracks                0                            route-3
Routing in the notch                                0                            route-3
Clock trunk on an M6 track beside a reserved one    0                            route-3
=================================================== ======= ==================== ========

Sign-off's rule deck reads the page buffers as black boxes: it checks the
block's own metal against their LEF pins, and not the pins against each
other. Up to release 1.0 the GDS still carried the abstract's pin shapes
inside each page buffer cell, which the deck read as drawn metal, and it
counted the abstract's own 24 nm between the M4 signal and supply pins as
M4.S.2 markers (160 on route-3). From release 1.1 the cell is empty: the
deck found no marker outside the rule classes that stock blocks break, in
the 92 windows of the release 1.1 sign-off run and in 180 of the 459
windows over four draws (release 1.1 record). The spacing of the
SRAM's own pins belongs to its layout, which the chip merges.

Integration check
-----------------

``make integration-check`` reads the views as the chip will and fails on any
miss. It runs at the end of ``make handoff``.

* The GDS is read on its own: each page buffer cell must hold its outline
  alone, and the eight page buffers must sit where the final DEF places
  them, in the same orientation.
* A top level reads the technology LEF, the abstract and the three models,
  instantiates the block at (19.20, 9.60) um in R0, and checks the origin
  rule, the reserved tracks against the chip's own tracks, the pin edges,
  layers and tracks, and the notch edges.
* The block's own timing is read at each corner from the netlist and that
  corner's parasitics, under the functional constraints without input
  drivers or clock uncertainty, and with each port launched or captured at
  its clock's edge. Setup and hold at each input, clock to output at each
  output, and the clock tree delays are compared with what the top level
  reads from the models.
* A model figure misses when it differs from the block's own by more than
  2% of its path or 3 ps, whichever is larger. For setup and hold the path
  counts the data path and the clock's mean insertion delay, and for an
  output the clock to output delay itself.

================= ====================== ====================================== ========
Corner            Result                 Largest difference                     Run
================= ====================== ====================================== ========
SS                14 of 14 port figures  ``m_axis_*`` outputs, late, +0.4 ps    route-3
                  and 4 clock figures
TT                14 of 14, 4 of 4       ``m_axis_tready`` setup, -2.2 ps       route-3
FF                14 of 14, 4 of 4       ``m_axis_tready`` setup, -1.7 ps       route-3
================= ====================== ====================================== ========

Every other figure of route-3 agrees within 0.4 ps. The check's report is
``build/handoff_work/integration/integration_check.rpt``.

Release 1.2
-----------

Release 1.2 adds one register, RAW_LIMIT at 0x028, and no port. It is
built by ``make eco`` on release 1.1's final database: no cell of release
1.1 moves, and the new cells sit on free sites beside the register slave,
the control word crossing, the distributor and each lane's control (see the
ECO's run record). ``make eco-handoff`` builds its views, the same files as
`Views`_, into ``build/raw_limit/handoff/``, and ends with the same
integration check. Use these views, not those of ``make handoff``, which
are release 1.1's.

What changes for you:

* The pins, the abstract's outline and obstructions, the reserved tracks
  and the supply straps are those of release 1.1.
* The timing models gain the arcs of the new register path: ``hwdata[12:3]``
  now have setup and hold to ``hclk`` (each behind its own input buffer, as
  the other ports), and ``hrdata[12:0]`` carry the RAW_LIMIT read.
* The scan chains hold 1,077 or 1,078 flops each (8,617 in all) and pass
  between the clock domains through three lockup latches. Chains 1 and 2
  now open with ``hclk`` flops. The order is in
  ``build/raw_limit/reports/scan_chains.txt``.

The clock figures below are those of ``make port-skew``, on each layout as
built: the mean insertion delay of the registers with the 5% derate, and
the farthest port register from that mean.

============================================ ================ ================ ==========================
Figure                                       Release 1.1      Release 1.2      Run
============================================ ================ ================ ==========================
Page buffer clock lead at FF                 50.2 to 57.4 ps  50.5 to 57.9 ps  route-3; eco-raw-limit
``clk`` mean insertion, SS and FF            267.0, 168.9 ps  268.4, 169.7 ps  route-3; eco-raw-limit
``hclk`` mean insertion, SS and FF           97.2, 59.0 ps    100.2, 60.6 ps   route-3; eco-raw-limit
``clk`` port registers from the mean, SS     11.9 ps          12.4 ps          route-3; eco-raw-limit
``hclk`` port registers from the mean, SS    1.5 ps           3.1 ps           route-3; eco-raw-limit
Standard cells without taps and fill         37,621           38,202           route-3; eco-raw-limit
============================================ ================ ================ ==========================

The timing models of release 1.2 carry their own clock tree delays, and the
integration check compares them with the block's own timing as for release
1.1.

Release 1.3: the 1 GHz grade
----------------------------

Release 1.3 is a second speed grade of release 1.2, ``ocana_cmp_1ghz``:
the same function, ports and registers with ``clk`` at 1 GHz. It is a layout
of its own, built by ``make grade-final`` into ``build/ocana_cmp_1ghz/``
from release 1.2's source and the grade's constraints and settings in
``grade/1ghz/``. ``make grade-handoff`` builds its views, the same files as
`Views`_, into ``build/ocana_cmp_1ghz/handoff/``, and ends with the same
integration check. Take the views of one grade only.

===================== ================================= ==========================================
Grade                 Views                             Constraints
===================== ================================= ==========================================
Release 1.2, 850 MHz  ``build/raw_limit/handoff/``      ``constraints/func.sdc``, ``shift.sdc``
Release 1.3, 1 GHz    ``build/ocana_cmp_1ghz/handoff/`` ``grade/1ghz/func.sdc``, ``shift.sdc``
===================== ================================= ==========================================

Both grades' files carry the cell name ``ocana_cmp``, so the folder tells
them apart. What is the same: the outline and notch, the pins and their
places, the page buffers and their places, the power grid and its straps,
the reserved tracks and the abstract's obstructions. What differs:

* ``clk`` is 1,000 ps. The port budgets outside the block are unchanged
  (470, 590 and 1,250 ps), so the block keeps 530 ps inside for the input
  stream and 410 ps for the output stream. The bounds on the core reset and
  the fabric to core crossings are one core period, 1,000 ps.
* The clock tree, the placement and the wiring are the grade's own, so the
  insertion delays, the timing models and the parasitics differ, and the
  scan chains hold the same flops in another order
  (``build/ocana_cmp_1ghz/reports/scan_chains.txt``).
* The grade misses one reading of timing with the reserved tracks filled:
  setup with the shared clock path held to its routed credit, by 46.7 ps
  (the grade's run record). Every other reading passes. If the chip runs
  bus wires on the reserved tracks over this grade, allow for it.

The grade's clock figures, by ``make grade-own-checks`` (port skew) on
grade-final, beside release 1.2's. The port budgets count from the mean
insertion delay at each corner, and the minimum input and output delays are
0 ps in both grades.

============================================ ================ ================ ===========================
Figure                                       Release 1.2      Release 1.3      Run
============================================ ================ ================ ===========================
Page buffer clock lead at FF                 50.5 to 57.9 ps  56.3 to 64.1 ps  eco-raw-limit; grade-final
``clk`` mean insertion, SS and FF            268.4, 169.7 ps  272.9, 171.4 ps  eco-raw-limit; grade-final
``hclk`` mean insertion, SS and FF           100.2, 60.6 ps   100.6, 61.1 ps   eco-raw-limit; grade-final
``clk`` port registers from the mean, SS     12.4 ps          5.8 ps           eco-raw-limit; grade-final
``hclk`` port registers from the mean, SS    3.1 ps           1.3 ps           eco-raw-limit; grade-final
Standard cells without taps and fill         38,202           39,766           eco-raw-limit; grade-final
============================================ ================ ================ ===========================

The grade's integration check passed on its views (60 timing rows at slow,
typical and fast, within 2% or 3 ps of the block's own timing).

Release 1.4: the low-power layout
---------------------------------

Release 1.4 is release 1.2's function laid out again for power,
``ocana_cmp_low_power``: the same ports, registers, constraints and clocks
(``clk`` at 850 MHz), with each page buffer's clock behind a clock gate of
its own. It is built by ``make low-power-final`` into
``build/ocana_cmp_low_power/`` from release 1.2's source with the gate patch
and the settings in ``low_power/``. ``make low-power-handoff`` builds its
views, the same files as `Views`_, into
``build/ocana_cmp_low_power/handoff/``, and ends with the same integration
check. Release 1.4 misses one of its own targets (at most 1,500 hold
buffers, see the README), so it is not the block that you take at 850 MHz.
Release 1.4 is a drop-in alternative with the same pins and constraints;
take the views of one release only.

===================== ======================================== ==========================================
Release               Views                                    Constraints
===================== ======================================== ==========================================
Release 1.2, 850 MHz  ``build/raw_limit/handoff/``             ``constraints/func.sdc``, ``shift.sdc``
Release 1.4, 850 MHz  ``build/ocana_cmp_low_power/handoff/``   ``constraints/func.sdc``, ``shift.sdc``
===================== ======================================== ==========================================

What is the same: the outline and notch, the pins and their places, the
page buffers and their places, the power grid, the reserved tracks, the
abstract's obstructions and the port budgets. What differs:

* Each page buffer's clock pin is driven by an ICG beside it (for example
  ``u_lane0.u_ibuf0.u_gate.u_icg``), enabled exactly on the cycles that read
  or write the macro. In shift, ``scan_en`` opens every gate, so the macros
  see every shift edge as in release 1.2. When you merge the SRAM's own
  layout and views, the macro's clock pin is on the gated net.
* The clock tree, the placement and the wiring are new, so the insertion
  delays, the timing models, the parasitics and the scan chain order differ
  (``build/ocana_cmp_low_power/reports/scan_chains.txt``). The chains hold
  the same 8,617 flops in the same eight chains, stitched in the order of
  the tree's leaves.
* Power on the sustained workload is 55.2 mW against release 1.2's
  69.6 mW. The page buffers' share is an estimate on the kit's abstract
  view, which charges its clock power on every edge, enabled or not: the
  gates save about 14.5 mW on that model, and a production SRAM whose clock
  power already falls while it is disabled would gain less.

The clock figures, by the port skew check on lp-final, beside release
1.2's. The port budgets count from the mean insertion delay at each corner,
and the minimum input and output delays are 0 ps in both releases.

============================================ ================ ================ ===========================
Figure                                       Release 1.2      Release 1.4      Run
============================================ ================ ================ ===========================
Page buffer clock lead at FF                 50.5 to 57.9 ps  52.5 to 64.3 ps  eco-raw-limit; lp-final
Page buffer clock lead at SS                 88.9 to 98.3 ps  88.8 to 99.1 ps  eco-raw-limit; lp-final
``clk`` mean insertion, SS and FF            268.4, 169.7 ps  319.2, 198.8 ps  eco-raw-limit; lp-final
``hclk`` mean insertion, SS and FF           100.2, 60.6 ps   107.6, 62.8 ps   eco-raw-limit; lp-final
``clk`` port registers from the mean, SS     12.4 ps          19.2 ps          eco-raw-limit; lp-final
``hclk`` port registers from the mean, SS    3.1 ps           1.2 ps           eco-raw-limit; lp-final
Standard cells without taps and fill         38,202           37,726           eco-raw-limit; lp-final
Hold buffers                                 2,984            2,459            eco-raw-limit; lp-final
============================================ ================ ================ ===========================

The tree is deeper than release 1.2's because its long wires are buffered
every 50 um, so ``clk`` arrives about 50 ps later at SS; the port budgets
move with it. With the reserved tracks filled, setup with the shared clock
path held to its routed credit keeps 101.8 ps at SS (release 1.2: 32.3 ps),
and hold at FF 7.4 ps. The views passed the integration check (60 timing
rows at slow, typical and fast, within 2% or 3 ps of the block's own timing).

Release 1.5: the 1 GHz low-power layout
---------------------------------------

Release 1.5 is release 1.4's function at 1 GHz,
``ocana_cmp_1ghz_low_power``: the same ports, registers and clock gates on
the page buffers as release 1.4, on release 1.3's constraints (``clk`` at
1,000 ps). It is built by ``make grade-low-power-final`` into
``build/ocana_cmp_1ghz_low_power/`` from release 1.4's source and the
settings in ``grade/1ghz_low_power/``. ``make grade-low-power-handoff``
builds its views, the same files as `Views`_, into
``build/ocana_cmp_1ghz_low_power/handoff/``, and ends with the same
integration check. Take the views of one release only.

===================== =============================================== ==========================================
Release               Views                                           Constraints
===================== =============================================== ==========================================
Release 1.3, 1 GHz    ``build/ocana_cmp_1ghz/handoff/``               ``grade/1ghz/func.sdc``, ``shift.sdc``
Release 1.5, 1 GHz    ``build/ocana_cmp_1ghz_low_power/handoff/``     ``grade/1ghz/func.sdc``, ``shift.sdc``
===================== =============================================== ==========================================

What is the same as release 1.3: the outline and notch, the pins and their
places, the page buffers and their places, the power grid, the reserved
tracks, the abstract's obstructions and the port budgets (470, 590 and
1,250 ps outside the block). What differs:

* Each page buffer's clock pin is driven by an ICG beside it, as in release
  1.4, enabled exactly on the cycles that read or write the macro, and
  opened by ``scan_en`` in shift. When you merge the SRAM's own layout and
  views, the macro's clock pin is on the gated net.
* The clock tree is buffered every 50 um, as release 1.4's, so ``clk``
  arrives about 50 ps later at SS than in release 1.3; the port budgets
  count from the mean arrival and move with it. The placement, wiring,
  timing models, parasitics and scan chain order are the layout's own
  (``build/ocana_cmp_1ghz_low_power/reports/scan_chains.txt``).
* Power on the sustained workload is 58.9 mW against release 1.3's
  76.3 mW. The page buffers' share is an estimate on the kit's abstract
  view, which charges its clock power on every edge, enabled or not; a
  production SRAM whose clock power already falls while it is disabled
  would gain less from the gates.
* It meets every reading of timing with the reserved tracks filled, setup
  with the shared clock path held to its routed credit included (+12.5 ps,
  which release 1.3 misses by 46.7 ps). Release 1.7 repairs its word
  crossings as ``ocana_cmp_1ghz_crossing``, which is the block to take at
  1 GHz.

The clock figures, by the port skew check on glp-final, beside release
1.3's. The minimum input and output delays are 0 ps in both releases.

============================================ ================ ================ ===========================
Figure                                       Release 1.3      Release 1.5      Run
============================================ ================ ================ ===========================
Page buffer clock lead at FF                 56.3 to 64.1 ps  56.0 to 65.6 ps  grade-final; glp-final
Page buffer clock lead at SS                 not recorded     88.5 to 106.4 ps grade-final; glp-final
``clk`` mean insertion, SS and FF            272.9, 171.4 ps  325.9, 198.9 ps  grade-final; glp-final
``hclk`` mean insertion, SS and FF           100.6, 61.1 ps   105.3, 62.8 ps   grade-final; glp-final
``clk`` port registers from the mean, SS     5.8 ps           9.0 ps           grade-final; glp-final
``hclk`` port registers from the mean, SS    1.3 ps           1.2 ps           grade-final; glp-final
Standard cells without taps and fill         39,766           37,369           grade-final; glp-final
Hold buffers                                 4,312            2,154            grade-final; glp-final
============================================ ================ ================ ===========================

The view set passed the integration check (60 timing rows at slow, typical
and fast, within 2% or 3 ps of the block's own timing).

Release 1.6: the ECO-ready layout and the interrupt test bit
------------------------------------------------------------

Release 1.6 is release 1.4's function laid out again at 850 MHz with spare
cells designed in, ``ocana_cmp_spares``, and the interrupt test bit (CTRL.IRQ_TEST
of the interface specification) made on that layout as a metal-only change,
``ocana_cmp_irq_test``. Release 1.7 repairs the change's word crossings as
``ocana_cmp_crossing``, which is the block to take at 850 MHz. Both have release 1.2's ports, pins and their places, outline and
notch, page buffers and their places, power grid, reserved tracks, abstract
obstructions and constraints (``constraints/func.sdc`` and ``shift.sdc``), so
the views drop in where release 1.2's or 1.4's stood. Take the views of one
release only.

===================== =============================================== ==========================================
Release               Views                                           Made by
===================== =============================================== ==========================================
Release 1.6, base     ``build/ocana_cmp_spares/handoff/``             ``make spares-handoff``
Release 1.6, change   ``build/ocana_cmp_irq_test/handoff/``           ``make irq-test-handoff``
===================== =============================================== ==========================================

What the chip sees beyond release 1.4:

* CTRL bit 2 (IRQ_TEST) forces ``irq`` high while it is set. Firmware can test
  the interrupt line with it. Release 1.5 and its repair at 1 GHz have no
  such bit: there CTRL bit 2 reads 0 and a write to it is ignored.
* The netlist, GDS and parasitics hold the spare cells, 1,070 of them in 82
  groups, as ordinary instances named ``spare_<group>_<role>``. Free spares
  have their inputs on their group's TIELOx1 and their outputs open, so they
  switch nothing. Your chip-level LVS and power analysis see them like any
  cell.
* The spare flops are clocked by their clock's tree and stitched into the
  scan chains, so the chains are longer than release 1.4's by the spare flops
  that each holds. Take the chain order from the base's
  ``reports/scan_chains.txt``. A free spare flop captures 0 in every
  functional cycle and shifts like any other flop.

How the next metal-only change is made
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A late fix on this block keeps every base layer's mask: cells, their places
and fill stay, and the fix uses the spare cells and new wiring alone. You
write the RTL change as a patch in a folder of its own under ``eco/``, as
``eco/irq_test/rtl.patch`` is, and map its gates onto spare roles in a change
file like ``eco/irq_test/gates.tsv``: each gate with its role and pins, each
pin on a net of the base (by a register's pin, a port, a cell pin or a net
name of the synthesized netlist) or on a new net of the change, and each pin
of the base that moves to a new net. The ECO stage (``flow/spare_eco.tcl``,
run as ``make irq-test-final`` runs it) takes for each gate the nearest free
spare of its role that is not the last of its role within 25 um of some cell
(of some register of its clock, for a flop), so that the next change still
finds every kind near every cell; it frees the spare from its tie net,
connects it, routes the changed nets alone, checks the wiring and the V0s,
extracts and times the new paths, and stops if any instance differs from the
base. Sign-off's frozen item then compares the
layout with the base's final DEF on base layers, ports, pins, pin order and
outline, and equivalence proves it against the patched copy resynthesized.
The spare-cell check reports which spares the change took and what reach the
free ones keep.

Figures of release 1.6
~~~~~~~~~~~~~~~~~~~~~~

From the change's record run and the base's release run (release 1.6
record), beside release 1.4's:

============================================ ================ ================ ================
Figure                                       Release 1.4      Base             Change
============================================ ================ ================ ================
Setup at SS, func                            +144.4 ps        +199.1 ps        +199.1 ps
Hold at FF                                   +13.8 ps         +13.8 ps         +13.8 ps
Power, sustained workload                    55.2 mW          55.185 mW        55.185 mW
Page buffer clock lead at FF                 52.5 to 64.3 ps  53.9 to 66.8 ps  53.9 to 66.8 ps
Scan chain length                            1,077 to 1,078   1,087 to 1,088   1,087 to 1,088
Placed standard cells (with spares)          37,726           38,720           38,720
============================================ ================ ================ ================

One own check is open (README, What is open): the change takes two of the
base's four hclk spare flops, and the two left lie up to 29.6 um from some
hclk registers (19 of 312 beyond 25 um), so a next change that adds an hclk
register bit in the register slave's corner takes a flop up to about 30 um
away, or, after two more such bits, none is left. Every logic kind stays
within 25 um of every cell after the change (22.8 um at most).

Release 1.7: word crossing repair
---------------------------------

Release 1.7 repairs the word crossings of both blocks that you take. A
destination of a crossing that left reset while the other side was still in
a long reset could capture the word from before the reset, so the core could
use CTRL and RAW_LIMIT from before a fabric reset, and the registers could
show counters and BUSY from before a core reset. After the repair the
destination captures the reset value in that case (interface, Resets).

===================== ============================================== ==========================================
Block                 Views                                          Made by
===================== ============================================== ==========================================
850 MHz               ``build/ocana_cmp_crossing/handoff/``          ``make crossing-handoff``
1 GHz                 ``build/ocana_cmp_1ghz_crossing/handoff/``     ``make grade-crossing-handoff``
===================== ============================================== ==========================================

``ocana_cmp_crossing`` replaces ``ocana_cmp_irq_test`` at 850 MHz. It is a
metal-only change of that layout, so its base layers, ports, pins, outline
and constraints are release 1.6's, and five more spare cells are in use.
``ocana_cmp_1ghz_crossing`` replaces ``ocana_cmp_1ghz_low_power`` at 1 GHz.
It keeps release 1.5's placement, clock tree, ports, pins, outline and
constraints and adds seven cells named ``crossing_<gate>`` on free sites,
with fill taken out around them. Neither changes a port, a register or a
timing budget, so the views drop in where the replaced block's stood.
