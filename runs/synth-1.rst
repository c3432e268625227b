First synthesis (synth-1)
=========================

Commit 882d4c4, ``make synth`` from a clean checkout, SS Liberty with LVT
first and SLVT allowed, the page buffer macro last, ``DICT_DEPTH`` = 64.

======================== ===================
Figure                   Value
======================== ===================
Cells                    32,207
Registers                8,487
Clock gates              130 (64 entries and one packer a lane)
Macros                   8
Area                     15,986 um2, of which 11,236 um2 macros
SLVT share               0.6% (200 of 32,199 standard cells)
Worst slack, clk         -4.1 ps (ideal clocks, fan-out wires)
Worst slack, hclk        +323.7 ps
======================== ===================

The worst ``clk`` path runs from a lane's registered byte-match masks
(``u_lane0.u_dictionary.match_mask``) into the best-match location
(``u_lane0.u_coder.pick_location``). It is 4 ps short only because
synthesis times with a 1.10 net derate to leave the placer room, and it
meets at placement (see the record of place-1).

Size decision
-------------

The plan puts the design at about 50,000 routed instances, with
``DICT_DEPTH`` set between 48 and 64 to come nearest. At the largest depth,
64, synthesis gives 32,207 cells, which is 8,000 more than the plan's
estimate of 22,000 to 26,000 but still short of 50,000 after placement
(34,129 standard cells without taps). The clock tree, hold buffers and
repair are expected to add about 4,000 to 8,000. ``DICT_DEPTH`` therefore
stays at 64, and the specification records the shortfall. The two
dictionaries take most of the design: about 8,500 cells each, of which
2,476 are flops.

All 4 x 32 copies of each lane's tuple register and every synchronizer
stage survive synthesis, because registers are kept.
