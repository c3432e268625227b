1 GHz grade (release 1.3)
=========================

The 1 GHz grade is release 1.2's function laid out again from synthesis with
the core clock at 1,000 ps, in the release outline with the same macros,
pins and rules (specification, Release 1.3). This record gives the trials
that set its layout settings, the cause and fix of each path class, and the
figures of the grade's layout, grade-final, which ``make grade-final`` built
at commit 504710e in the release clone (final DEF sha256 in the release
1.3 record).

.. image:: grade_1ghz.png
   :width: 960

Trials
------

Each trial is one layout of the grade. Trials 1 and 2 are ``make
grade-final`` runs; the others ran the same stage scripts by hand, from the
placed or routed database of a make run, with the settings changed as the
table says, to judge the change before the next make run. grade-final is
the make run of trial 4's settings. Slack is in
ps at SS in ``func`` on extracted parasitics: with the reserved tracks empty,
with them filled as the filled-track check reads them (port far ends held),
and with the shared clock path also held to its routed credit, the check's
strictest reading. Filled hold is at FF. Added cells are those of the
routing ECO.

===== ============================================== ======= ======= ======= ====== ======
Trial Change from the trial before                   Empty   Filled  Held    Filled Added
                                                     setup   setup   setup   hold
===== ============================================== ======= ======= ======= ====== ======
1     none: the block's flow on the grade's SDC      +34.7   -23.3   -71.9   +6.0   3,086
2     tree stage repairs setup to 70 ps, not 10      +63.2   +9.7    -44.2   -7.8   3,160
3     ECO pads hold of all 644 input registers by    +22.6   not run not run n/a    6,214
      40 ps
3b    pad only the 341 behind the stream inputs,     +63.1   +9.7    -44.1   +0.6   3,631
      by 16 ps
4     flops LVT from placement, pad 32 ps, ECO       +64.8   +12.5   -46.7   +9.8   4,007
      repairs setup to 65 ps first
5     ECO repairs setup to 120 ps                    +72.1   +13.0   -46.2   +12.6  4,245
6     page buffer feeds moved off the first-level    +58.2   -48.5   -81.8   +12.0  4,652
      net, to buffers at the root buffer
9     feeds tapped at the root net's end, one        +66.0   -6.9    -39.7   +6.8   3,849
      repeater to lane 1
10    trial 4, and the ECO repairs setup on the      +41.5   +2.7    -56.5   n/a    3,895
      filled parasitics to 40 ps
11    tree stage to 110 ps, ECO to 100 ps            +56.3   +1.6    -56.8   +9.9   3,767
===== ============================================== ======= ======= ======= ====== ======

Trials 7 and 8 stopped after the tree stage: their page buffer leads at FF
were 26 to 32 ps and 42 to 48 ps in lane 1, under the 50 ps needed. Trial 9's
lane 1 leads were 45.0 to 48.9 ps, also under. Trial 12, a tree with its
buffers at most 50 um apart and the separated feeds, gave leads of 55.0 to
62.1 ps and +49.1 ps after routing, but its ECO stopped when extraction
reported a fault in the layout and kept no parasitics, and it was not taken further. The
grade's settings are those of trial 4.

Trial 12's fault was read again on its saved ECO database during release
1.4. It is one open signal net, not the tree: ``_03935_`` runs from
``u_gather.entries[2]`` to five loads, one of them an AND3 that the ECO's
setup repair had just put in (``remap2916``), and after the ECO's
incremental routing it kept only 0.7 um of wire beside that cell, so the
extractor found it open. The router's own check in that log also counted one
open. Why the incremental route left the net unrouted was not found. The
same tree option, buffers at most 50 um apart, ran through every routing
ECO of the low-power layout (five trials and its final layout) without the
fault.

Cause and fix by path class
---------------------------

WNS in ps at SS in ``func`` by ``make path-groups``: the placed trial with
ideal clocks, the same layout after the tree (trial 1, repair margin 10 ps),
and grade-final on extracted parasitics.

========================= ======= ======= ======= ================================================
Class                     Placed  Tree    Final   Worst path of grade-final
========================= ======= ======= ======= ================================================
Output stream             +12.1   +34.5   +64.8   ``m_axis_tready`` to ``u_gather.beat_data[92]``
Input stream              +135.5  +60.4   +70.9   ``s_axis_tvalid`` to ``u_distributor.ready``
Dictionary loop           +183.6  +46.9   +106.8  ``u_lane0`` search tuple to entry 61's gate
CRC-32                    +75.2   +47.1   +65.9   ``u_lane1.u_reader.select_index[0]`` to
                                                  ``u_lane1.u_crc.remainder[19]``
Counters                  +101.7  +30.6   +108.1  ``u_gather.page_sent_length[1]`` to
                                                  ``u_stats.bytes_out[24]``
Match coder and packer    +84.7   +33.6   +91.9   ``u_lane0`` match mask to the coder's pick
Page buffer access        +273.3  +163.3  +275.4  ``u_lane0.u_control.head_slot`` to a page buffer
Word crossings            +258.1  +265.0  +272.7  core reset to ``u_stat_cdc.held[53]``
Register port (``hclk``)  +744.7  +802.8  +768.6  ``u_regs.phase_index[2]`` to ``hrdata[2]``
========================= ======= ======= ======= ================================================

Output stream
  ``m_axis_tready`` has 410 ps inside the block and fans out to the gather's
  slot, entry and beat registers. It was the worst class from the first
  placement (+12.1 ps with ideal clocks). The gather sits beside the south
  pins already, so no pin or macro moved; the tree stage's repair sized and
  swapped the cone. With the reserved tracks filled, its hold at FF missed
  by 7.8 ps in trial 2, because the capture clock is slowed and the chip's
  launch is not. The ECO pads the registers behind the stream inputs alone,
  which closed it without the setup loss of padding every input (trial 3).
Dictionary loop
  Each entry's clock gate checks its enable before the leaf buffers, so
  the tree took 137 ps from the loop (+183.6 placed, +46.9 after the tree).
  The repair's sizing and SLVT swaps in the compare cone closed it.
Counters, CRC-32, match coder and packer
  Long logic in one cycle, each within 50 ps after the tree at the block's
  repair margin. The 70 ps margin of the tree stage, and the ECO's repair
  to 65 ps after routing, which had taken back up to 25 ps, cover the
  coupling of the clock trunks with the tracks filled (53 to 58 ps in
  trial 1).
Page buffers, word crossings, register port
  Met by more than 150 ps at every stage; no fix.

The miss that stays
-------------------

With the tracks filled, the clock trunks on M5 and M6 cross every reserved
M7 track and run beside the reserved M6 tracks. Doubled on the launch side
and cancelled on the capture side, their coupling costs a register path
95 to 115 ps when the shared clock path keeps only its routed credit, the
strictest reading of the check. Half of that lies on the first-level net,
which also carries both lanes' page buffer feeds (about 280 um of M5 and
M6). Larger repair margins (trials 5 and 11) did not move the worst path,
CRC-32 of lane 1, because the repair on the empty layout cannot see the
coupling, and the repair on the filled parasitics (trial 10) changed only
a few cells after routing. Moving the feeds off the first-level net
(trials 6 to 9) cut the shared clock path's loss from about 59 to 33 ps
but left lane 1's page buffers under the 50 ps lead at FF, or, with a
deeper tree (trial 12), stopped on a layout fault. The best figure with
every other check met is trial 4's -46.7 ps, which grade-final repeats; the
item stands in ``signoff/pending``. The next step is a tree whose first
levels are built for the reserved tracks: the page buffer feeds on their
own branch from the root with the lead kept by the branch's own buffers,
and the upper trunks buffered at a shorter span, judged by this reading.

SLVT by class
-------------

SLVT cells of grade-final by the class of the worst path through each
(``make path-groups``), 945 in all, 2.4% of the 39,766 standard cells against
the limit of 28% and the plan's 10%. None is a flop, latch, clock gate or
tree buffer (``make vt-mix``).

=========================== =====
Class                       SLVT
=========================== =====
Dictionary loop             295
Output stream               140
Match coder and packer      121
Counters                    118
CRC-32                      97
Register port               83
Distributor and lanes       49
Input stream                12
Gather                      11
Page buffer access          9
Word crossings, other       4
No timed path               6
=========================== =====

Hold buffers by class
---------------------

``make hold-buffers`` on grade-final, against the routed layout before the
ECO. The route-3 record of release 1.1 gives the same classes: 2,867 in all,
1,011 scan and 828 ports.

==================== ======= ======== ====== ==========
Class                Buffers Before   Added  Endpoints
                             the ECO
==================== ======= ======== ====== ==========
Scan                 1,847   153      1,694  1,179
Page buffer outputs  305     0        305    110
Page buffer inputs   296     0        296    256
Crossings            14      0        14     8
Ports                811     141      670    170
Other                1,039   11       1,028  686
Total                4,312   305      4,007  2,382
==================== ======= ======== ====== ==========

The ECO's setup repair to 65 ps and the faster cells of the grade leave
more short paths at FF than in release 1.1, and the 32 ps pad behind the
stream inputs accounts for most of the port class. The page buffer outputs
take buffers again (none in release 1.1), because the grade's page buffer
lead at FF (56.3 to 64.1 ps) is larger than release 1.1's.

What was not checked
--------------------

The trials other than 1, 2 and 4 were judged by the filled-track check and
the ECO's report alone, not by sign-off. The settings of the scratch trials
are described above and were not committed; trial 12 also passed a buffer
spacing to the tree builder through a copy of the tree stage, which was not
committed either, because its layout fault was not diagnosed.
