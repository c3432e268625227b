ECO-ready layout (release 1.6)
==============================

The ECO-ready layout, ``ocana_cmp_spares``, is release 1.4's function laid
out again from synthesis at 850 MHz on release 1.4's constraints, in the
release outline with the same page buffers, pins and rules, and with 1,070
spare cells in 82 groups (specification, Release 1.6). This record gives the
trials that set the spare stage and the layout's settings, the spares' places,
the hold buffers by class, power and the worst paths. The final layout,
sp-final, is trial sp-t6b with the routing ECO's V0s checked again after its
repair: ``make spares-final`` at eight threads in the working tree at
154103c. Its cells and places are sp-t6b's, and only the routes of the nets
that the second V0 round routed again differ. Its final DEF has sha256
``e056feab...deeb2``.

.. image:: spares_cells.png
   :width: 960

Spare cells of sp-final (``make spares-picture``): logic and tie cells cyan,
clk flops yellow, hclk flops magenta, over the block's cells in grey.

Trials
------

Every trial ran ``make spares-final`` at eight threads from synthesis. The
own checks named were run on each trial's final layout by hand, as
``make spares-checks`` runs them.

.. list-table::
   :header-rows: 1
   :widths: 9 37 54

   * - Trial
     - Change
     - Result
   * - sp-t1
     - The plan as first written: one-row groups on every point of a 19 um
       grid, one tie cell a group
     - The routing ECO stopped: the router closed rings on 38 tie nets through
       several inputs of one cell, and the wiring repair routed them three
       times (review row C1). Groups whose run did not fit the 6.37 um rows
       between the page buffers landed up to 84 um from their points, so
       2,300 cells had no spare of a kind within 25 um (worst 61.4 um, row
       C3). 74 groups, 947 cells.
   * - sp-t2
     - Three-row blocks on every other grid point, coverage measured to row
       places from the placed blocks, a clk flop in every group; the wiring
       repair leaves loops on tie nets
     - Spare check passes (reach 20.1 um, flops 19.4 um), 82 groups, 1,070
       cells, 37,703 functional cells. Hold buffers 2,494 against 2,459, and
       lane 1's input page buffer lead at FF 24.3 ps: a spare block stood
       where the tree stage sets its clock gate, and legalization moved the
       gate 65 um away (402 hold buffers in front of the page buffers). A
       record sign-off run on it was stopped once the lead was read.
   * - sp-t3
     - sp-t2 with the tree stage's hold repair only where hold fails
     - 2,491 hold buffers: the tree stage put in 136 against 198, and the
       routing ECO added the difference back. Not kept.
   * - sp-t4
     - sp-t2 with spare flops only in the groups that clk and hclk registers
       need (58 flops)
     - 2,813 hold buffers and 38,088 functional cells, both over. Not kept.
   * - sp-t5
     - sp-t2 with the place beside each page buffer's clock pin kept free of
       spares
     - 2,243 hold buffers, 11 in front of the page buffers; 37,498 functional
       cells. One page buffer's lead at FF 48.6 ps. With the reserved tracks
       filled, setup -1.4 ps, and -34.6 ps with the shared clock path held
       (lane 1's CRC-32 lost 136 ps from +101.7 ps empty).
   * - sp-t6a
     - sp-t5 with the lead aimed at 60 ps after the tree, setup repaired to
       150 ps after the tree and in routing and to 140 ps in the routing ECO,
       and the ECO's hold repairs held to that margin
     - Held reading +47.5 ps, filled +70.4 ps, 2,316 hold buffers, 37,651
       functional cells.
   * - sp-t6b
     - As sp-t6a with 120 ps and 110 ps
     - Held reading +70.0 ps, filled +111.1 ps, hold at FF filled +7.3 ps,
       leads at FF 53.9 to 66.8 ps, 2,392 hold buffers, 37,650 functional
       cells. Every own check passes but the V0 check (one buried V0 on a
       spare's tie net, below). The change on it left cells 33.1 um from a
       free and2 and hclk registers 38.4 um from a free hclk flop
       (interrupt test bit's run record).
   * - sp-t7
     - sp-t6b with a second group beside the register slave and hclk flops
       in enough groups that two could be taken with every hclk register
       left within reach of a free one
     - 2,658 hold buffers and 38,018 functional cells, both over. Not kept.
       (A trial sp-t8 of the same session was lost with the machine's build
       folder before it was read, and is not counted.)
   * - sp-t9
     - sp-t6b with an hclk flop in each of every hclk register's three
       nearest groups (six groups, against four), from a copy of the tree
       whose spare stage took that rule; no other change
     - 2,903 hold buffers (296 scan, 183 page buffer outputs, 457 page
       buffer inputs, 14 crossings, 767 ports, 1,186 other) and 38,167
       functional cells, both over, with leads at FF 54.2 to 67.7 ps after
       the tree as on sp-t6b; and a spare clk flop's QN drove a buffer of
       the setup repair, which the spare-cell check's open-output rule
       failed. The change made on it met both reaches (24.9 um logic,
       23.9 um hclk flop). Not kept: two extra flops in two groups moved
       the placement enough to cost 511 hold buffers.
   * - sp-final
     - sp-t6b with the routing ECO's V0s checked again after its repair, up
       to three rounds
     - The second round found the one buried V0 of sp-t6b and routed its net
       again; the third found none. Cells, places and timing as sp-t6b.

The hold-buffer target was missed on sp-t2 to sp-t4 by the page buffers'
inputs and by the spread of the tree, and met once the page buffer gates kept
their places. The deeper repairs of sp-t6 cost 149 hold buffers and 152
functional cells over sp-t5, within both targets.

Spare placement
---------------

The spare stage found 43 lattice groups, five unit groups (beside the
register slave, the control crossing, the gather and each lane's control) and
34 groups added where a row place lay beyond 19 um, most of them in the
channels between the page buffers and along the L's edges. Every group holds
a clk flop, and the four nearest the hclk registers an hclk flop. The spare-cell
check on sp-final:

::

  count by kind   PASS  37650 functional cells, 1070 spares apart (1070 free, 0 used) in 82 groups, 2.84%
  reach           PASS  farthest free logic spare 19.82 um from a functional cell, limit 25.0 um
  flop reach      PASS  farthest free spare flop 20.84 um from a register of its clock, limit 25.0 um
  tie-offs        PASS  988 free spares with their inputs, 82 tie nets
  open outputs    PASS  988 free spares with their outputs

Hold buffers by class
---------------------

By ``make spares-hold-buffers``, against release 1.4's final layout:

================= ============ ========
Class             Release 1.4  sp-final
================= ============ ========
Scan              259          253
Page buffer out   150          4
Page buffer in    445          226
Crossings         16           8
Ports             765          822
Other             824          1,079
Total             2,459        2,392
================= ============ ========

The other class holds 347 and 299 buffers on each lane's dictionary shift,
100 in the distributor and 96 from the gather to the output ports. The tree
stage put in 238 and routing 194, and the routing ECO 1,960: 776 on the
extracted layout and 1,184 with the reserved tracks filled.

Sign-off and own checks
-----------------------

The record run (``make spares-signoff SIGNOFF_OPTIONS=--record`` at 14f829c,
release 1.6 record) ended SIGNOFF PASS, 29 passed, and every figure that it
records came out as on sp-t6b, so ``runs/signoff.csv`` did not change:
setup +199.1 ps in ``func`` and +994.3 ps in ``shift`` at SS, hold +13.8 ps
at FF and +38.0 ps at SS, power 55.185 mW, static IR drop 0.52% on VDD
(3.64 mV), DRC 0 beyond the stock classes (30,359 stock markers in the 92
windows drawn), mutants 100% and 85% (survivors 95, 99, 104), coverage 100%
of lines and branches, 38,720 placed standard cells (at most 38,857), 32,685
synthesized cells. The release run's figures are in the release 1.6 record.

The same make target then ran ``make spares-checks`` on sp-final, and every
own check passed: rule check, floorplan check, scan shift (8 chains of 1,087
and 1,088 flops, 1 lockup latch), four-state simulation, port skew (leads at
FF 53.9 to 66.8 ps), Vt mix (SLVT 544 of 38,720, 1.40%, none in the clock
network), cell count (37,650, 76 short of 37,726, 1,070 apart), hold buffers
(2,392), V0 check (none of 6,978 V0s beside routed M1 buried), spare-cell
check, abstract check and filled-track timing (setup +111.1 ps, +70.0 ps with
the shared clock path held; hold +7.3 ps at FF from flops and +21.9 ps at
SS).

On sp-t6b the V0 check had failed on one V0::

  via0_check:   V0 141.5550 67.0870 141.5730 67.1050 spare_r3c7_aoi21 spare_r3c7_tie_lo
  via0_check: FAIL 1 of 6981 V0s beside routed M1 have M1 past every side (37 s)

The routing ECO's V0 repair had routed ``spare_r3c7_tie_lo`` again for the
V0 of ``spare_r3c7_or2``, and the new route buried the V0 of
``spare_r3c7_aoi21`` beside it; the repair ran once and did not check its own
routes. On sp-final the ECO checks the V0s again after the repair: its report
gives 17 V0s buried before the ECO and 16 nets routed again, and its log finds
one V0 buried in the second round and none in the third. An earlier version
of this record said that every own check passed on sp-t6b; the V0 check had
not been read on that run.

Power
-----

By ``scripts/power_breakdown.py`` on a sign-off run with ``--only`` timing,
power, IR, DRC, coverage, mutants, goals and size (``--out
build/signoff_sp_fig``) on sp-t6b, whose cells and places sp-final keeps and
whose power of 55.185 mW sp-final's record run gave again, in mW at TT on the
sustained workload:

====================================== ====== =======
Group                                  Count  Power
====================================== ====== =======
Page buffers (stated)                  8      32.000
Page buffer clock pins                 8      3.479
Page buffers (other Liberty)           8      1.141
Clock tree buffers                     465    3.914
Clock gates and page buffer gates      138    0.278
Register clock pins                    8,618  7.116
Registers (other)                      8,618  2.824
Hold buffers                           2,392  0.320
Spare flops                            86     0.090
Spare logic and ties                   984    0.001
Other logic                            26,037 4.022
Total                                         55.185
====================================== ====== =======

The spares take 0.091 mW, 0.16% of the block: the spare flops' clock pins,
since every spare flop is clocked. Release 1.4 took 55.18 mW on the same
workload.

Worst paths
-----------

At SS in ``func`` the worst setup end is ``s_axis_tready`` (+199.1 ps
sign-off, +194.7 ps on the filled-track check's empty reading); with the
reserved tracks filled the most changed end is lane 1's
``out_data[49]`` (384.0 to 181.7 ps), and with the shared clock path held
the worst is +70.0 ps. The worst hold at FF with the tracks filled is lane 1's
output page buffer input ``u_obuf1.u_macro/wd_in[25]`` at +7.3 ps (45.4 ps
empty), and at SS ``u_lane1.u_reader.word[57]`` D at +21.9 ps.
