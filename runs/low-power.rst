Low-power layout (release 1.4)
==============================

The low-power layout, ``ocana_cmp_low_power``, is release 1.2's function with
its page buffer clocks gated, laid out again from synthesis at 850 MHz on
release 1.2's constraints, in the release outline with the same macros, pins
and rules (specification, Release 1.4). This record gives the power
breakdown before and after, each fix with its saving and cost, the trials
that set the layout's settings, the hold buffers by class and the worst
paths. The figures of the final layout, lp-final, come from ``make
low-power-final`` at eight threads and from its sign-off run (release 1.4
record); the trials ran the same make target at four threads into their
own build folders, with the settings that the table names.

.. image:: low_power.png
   :width: 960

Power
-----

``make power-breakdown`` splits a sign-off run's power by group on the
activity of the sustained workload. Release 1.2's column is its sign-off
run; lp-final's is the release 1.4 record run. The page buffers' stated
4 mW each is a fixed share of the limits.

Figures in mW at TT, by ``make power-breakdown`` with ``POWER_BEFORE``; both
totals equal sign-off's ``power_mw``::

  ================================== ======= ======= =======
  Group (count in lp-final)          Rel 1.2 lp-final Change
  ================================== ======= ======= =======
  Page buffers, stated (8)           32.000  32.000  0.000
  Page buffer clock pins (8)         18.299  3.479   -14.821
  Page buffers, rest of Liberty (8)  1.142   1.138   -0.005
  Page buffer clock gates (8)        0.000   0.022   +0.022
  Clock tree buffers                 3.667   3.973   +0.306
  Other clock gates (130)            0.242   0.282   +0.040
  Register clock pins (8,620)        7.149   7.117   -0.032
  Registers, other pins              2.788   2.834   +0.046
  Hold buffers                       0.308   0.297   -0.011
  Other logic                        4.041   4.041   -0.001
  Total                              69.637  55.183  -14.455
  ================================== ======= ======= =======

The gates take the page buffers' clock pins from 18.30 mW to 3.48 mW,
because each macro now sees a clock edge only on the cycles that enable it
(19.0% of the cycles on average). That saving, and the page buffers' share
as a whole, rests on the kit's abstract Liberty view, which charges 1.345 pJ
on each clock edge whether ``ce_in`` is high or low. A production SRAM whose
clock power already falls while it is disabled would gain less from the
gates; the figure here is the gates' saving on this model.

Fixes, savings and costs
------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 24 34 18

   * - Fix
     - Saving
     - Cost
     - Run
   * - Page buffer clock gates (RTL patch)
     - 14.80 mW net (clock pins -14.82, gates +0.02)
     - 8 clock gates; enables keep +408.4 ps of setup at SS and +166.5 ps
       of hold at FF; lead at FF through the gate 52.5 to 64.3 ps
     - lp-final; lp-t2 (55.1 mW)
   * - Tree buffered every 50 um
     - hold buffers 3,717 (lp-t2) to 2,779 (lp-t5); filled-track setup
       with the shared clock path held +101.8 ps (release 1.2: +32.3 ps)
     - clock tree +0.31 mW; insertion +51 ps at SS (268.4 to 319.2 ps)
     - lp-t5, lp-final
   * - Scan chains stitched in tree order
     - scan class 1,057 (lp-t1) to 237 (lp-t2)
     - none; one lockup latch, chains within one flop, shift simulation
       passes
     - lp-t1 to lp-t2
   * - Dictionary gates fed in runs of eight
     - dictionary class 927 (lp-t5) to 530 (lp-t7)
     - 16 feed buffers, 25 tree buffers removed
     - lp-t5 to lp-t7
   * - Port branch (dropped)
     - none
     - page buffer inputs +180 (lp-t2); ports +293 (lp-t8)
     - lp-t2, lp-t8

The trials change more than one thing between some rows, so each saving is
read from the class that the fix acts on. Hold buffers take 0.3 mW in
release 1.2, so their count matters for cells and area more than for power.

Trials
------

Each trial is one ``make low-power-final`` run at four threads into a
build folder of its own. Hold buffers are counted on the final layout by
``make hold-buffers``, by the first class that each buffer's path matches.
The lead is the least of the eight page buffers at FF after the tree stage.

======== ================================================== ======= ======= ======= ======= ======= ======= =======
Trial    Settings                                           Scan    PB out  PB in   Cross   Ports   Other   Total
======== ================================================== ======= ======= ======= ======= ======= ======= =======
rel. 1.2 release 1.2 (ECO on release 1.1's layout)          1,077   0       209     13      852     833     2,984
lp-t1    clock gates alone, the block's flow                1,057   0       719     10      837     1,280   3,903
lp-t2    port branch (one trunk), scan re-stitch            237     0       899     7       868     1,706   3,717
lp-t5    tree buffered every 50 um, scan re-stitch          242     132     368     16      803     1,218   2,779
lp-t7    lp-t5 and dictionary gates fed in runs of eight    259     150     445     16      765     824     2,459
lp-t8    lp-t7 and the port branch with spaced buffers      260     57      352     20      1,058   1,224   2,971
lp-t9    lp-t5 and dictionary gates fed in runs of sixteen  266     0       384     19      751     1,112   2,532
lp-final lp-t7's settings at eight threads                  259     150     445     16      765     824     2,459
======== ================================================== ======= ======= ======= ======= ======= ======= =======

The dictionary's entry-to-entry shift, most of the other class, took 990
buffers in lp-t1, 927 in lp-t5, 530 in lp-t7 and 619 in lp-t9. The least
lead at FF after the tree was 50.9 ps in lane 1 on lp-t1 and lp-t2, and
56.9 ps from lp-t5 on. Trials lp-t3 and lp-t4 (leaf clock nets on M2 to M4,
and lane 1's page buffers fed from the root net) stopped in the tree stage
on a fault of the scan re-stitch, since fixed. They were run again on
lp-final's settings: leaf nets on M2 to M4 (lp-t10) gave 2,431 hold buffers
against lp-final's 2,459, within the spread between runs and with buffers
moving between the page buffer classes, so it was not taken; with the root
net allowed as a feed (lp-t11) the tree stage chose the same feeds as
lp-final, since the buffered tree already gives lane 1 its lead, and the run
was stopped. Both knobs stay in the stage scripts, unset.

Hold buffers by cause
---------------------

Scan
  About 1,000 of release 1.2's buffers stood on chain links between two
  clock leaf nets, and 31 on the 7,021 links within a leaf. The tree stage
  now stitches the chains again after the tree, leaf by leaf in a walk of
  the tree, which leaves about 420 links between leaves. The class fell to
  240 to 270 in every trial that re-stitches.
Dictionary
  Each entry shifts into the next, and each has its own clock gate. The tree
  builder clusters the gates with the flops around them, about three to a
  leaf net, so that neighbouring entries part high in the tree: entries 9
  and 10 of lane 1 had 34 ps of skew between their clocks on lp-t5, with
  the two clocks parting below the third level. Feeding the gates of each
  run of eight entries from one buffer, one level above the leaf net that
  fed most of them, leaves 7 boundaries in each lane against about 20, and
  the class fell from 927 to 530. Runs of sixteen on one BUFx8 spread the
  run's own arrivals and gave 619.
Ports
  807 of release 1.2's 852 are on ``s_axis_tdata`` into the distributor's
  data register. With their buffers in place these paths keep 72 to 78 ps of
  hold slack on the routed parasitics; the routing ECO's repair with the
  reserved tracks filled takes it back, because it doubles the coupling on
  the data register's capture clock (about 30 ps later at FF) and drops it
  on the register that the port budgets count from (about 15 ps earlier).
  A clock branch for these registers from the clock port (lp-t2, lp-t8)
  did not shrink the class: with one trunk its wire took 62 ps at FF and
  78 ps filled, and with spaced buffers it landed late, and both times the
  page buffer inputs or the other class grew, since the branch parts the
  data register's clock from the page buffers' that it writes. The branch
  went back out.
Page buffer inputs and outputs
  Lane 1's page buffers sit farthest from the root. A longer lead helps the
  writes and costs the reads, and the feed's own wire, which the registers
  do not share, takes the filled-track coupling on both. The buffered tree
  gave lane 1 a lead of 56.9 ps or more at FF after the tree and moved
  buffers from the inputs to the outputs.
Crossings
  The core reset into its first stage and the scan links of the crossing
  flops, 10 to 20 in every trial; no fix.

Worst paths
-----------

WNS in ps at SS in ``func`` on lp-final's extracted parasitics, by ``make
low-power-path-groups``, with the tracks empty. Every class keeps more than
150 ps, against release 1.2's +121.8 ps for the block; the buffered tree
and the repair left no path near the period.

========================= ======= ================================================================
Class                     WNS     Worst path
========================= ======= ================================================================
Output stream             +152.2  ``m_axis_tready`` to ``u_gather.entries[2]``
Match coder and packer    +199.4  lane 1 match mask to ``u_lane1.u_coder.pick_location[2]``
Dictionary loop           +197.0  lane 1 search tuple to entry 63's gate
CRC-32                    +201.5  ``u_lane1.u_reader.select_index[1]`` to ``u_lane1.u_crc.remainder[21]``
Counters                  +210.5  ``u_stats.pages_in[0]`` to ``u_stats.pages_in[31]``
Input stream              +224.7  ``s_axis_tvalid`` to ``u_distributor.ready``
Distributor and lanes     +326.0  ``u_lane1.u_packer.write_slot`` to the lane control's length
Page buffer access        +347.4  ``u_lane1.u_packer.write_slot`` to ``u_lane1.u_obuf0`` address
Word crossings            +361.9  ``u_stats.busy_state`` to ``u_stat_cdc.held[106]``
Register port             +767.3  ``u_regs.phase_index[0]`` to ``hrdata[1]``
========================= ======= ================================================================

The page buffer clock gates' enables keep +408.4 ps of setup at SS (lane 1's
packer ``write_slot`` to ``u_lane1.u_obuf0``'s gate) and +166.5 ps of hold
at FF (lane 1's reader slot to ``u_lane1.u_ibuf0``'s gate). With the tracks
filled, the own check reads setup +123.9 ps at SS (+101.8 ps with the shared
clock path held, against release 1.2's +32.3 ps), and hold +7.4 ps at FF and
+21.5 ps at SS. SLVT: 240 cells, 0.64% of the 37,726 standard cells, 142 of
them on the output stream.

What is not met
---------------

The hold-buffer target. lp-final holds 2,459 hold buffers against at most
1,500; release 1.2 holds 2,984. Scan fell from 1,077 to 259 and the
dictionary's shift from 712 (990 on lp-t1) to 530, but the ports keep 765,
712 of them on ``s_axis_tdata``, and the page buffers 595. The routing ECO
adds 2,224 of the 2,459, most in its repair with the reserved tracks
filled. That repair doubles the bus wires' coupling on every capture clock
and drops it on every launch clock, and for a port path also on the
register that the port budgets count from, so the spread of the tree with
the tracks filled lands whole on each input bit and on every path between
lane 1's page buffers and their registers. Five trials with three kinds of
fix (a branch for the port registers, a tree with short spans, feeds for
runs of dictionary gates) are in the table above; none brought the total
near 1,500, and the ports stayed between 750 and 1,060 in every one. The
miss stands in ``signoff/pending``. The next step is a tree whose upper
levels run fewer microns beside the reserved tracks, judged by the filled
repair's own reading, or a port register placement that takes the data
register's clock from the same branch as the register that the budgets
count from.

Not run
-------

- The power of the trials: only lp-t2 and lp-final were run through
  sign-off's power check (55.1 mW on lp-t2).
- Other power savings named in the plan: no further change was made to the
  clock tree buffers and wire, to registers that toggle without need or to
  cell sizes, so none is claimed. Register clock pins take 7.1 mW in
  release 1.2, the largest share after the page buffers; gating more of
  them is an RTL change that this release did not make.
- The leaf-layer and root-feed knobs beyond the trials above.
