First placement (place-1)
=========================

Commit 882d4c4, ``make place`` from a clean checkout: floorplan, power grid,
scan swap, global placement, scan stitching, repair and detailed placement,
in under a minute on 8 threads.

The picture of this run showed the supply grid and the routing over the
placement, which hid the units and the page buffers, and was taken out. The
pictures of route-3 show the placement by unit, the clock trunks and the
congestion.

========================== ============================================
Figure                     Value
========================== ============================================
Bounding box               263.68 x 164.80 um, notch 105.60 x 74.24 um
L area                     35,615 um2
Utilization over the L     48.3% (17,216 um2 of cells, taps and macros)
Standard cells             34,129, and 6,375 taps
Setup, slow corner         WNS 0, worst slack +174.5 ps, TNS 0
Hold, ideal clocks         +16.9 ps
Dictionary loop            +320.2 ps
Global route overflow      0 (7 edges short after the first pass)
Scan chains                eight, 1,060 and 1,061 flops, one lockup latch
SLVT share                 0.3%
========================== ============================================

The placed WNS is within the target of 5% of the period (-59 ps), with
174 ps to spare.

Paths
-----

The worst path starts at ``m_axis_tready``, whose 590 ps budget leaves
586 ps inside the block, and passes 12 gates into the gather's output slots
(``u_gather.slots``). The next are the 32-bit counters of ``u_stats``
(+195 ps) and the CRC-32 of lane 1 (+200 ps). No path needs an RTL change at
this stage.

The dictionary loop, from a copy of T through the byte compares, the full
hit AND and the prefix OR to the enable of entry 57's clock gate in lane 1,
has +320 ps of slack with scan flops, clock gates, OCV and uncertainty in.
That is about 230 ps less than the plan's estimate of 550 ps of margin,
because the compares and the OR tree run through 16 gates and two rebuffers.

Checks
------

The layout checks passed on this run: the rule check (no padding missing on
16,489 padded cells, no signal or supply metal on reserved tracks, nothing in
the notch) and the floorplan check (outline, utilization, notch, 240 pins on
the west edge and 132 on the south edge, eight upright macros, eight
chains). The power grid stage found 484 blocked VDD rail pieces and 483 VSS
ones, joined them all by M3 jumpers (none floating), and ``check_power_grid``
was clean on both nets. The early sign-off passed its constraint, exception
and tap checks on this placement.

Not run at this stage: clock tree, routing, extraction, and every check of
the whole sign-off.
