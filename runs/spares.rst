ECO-ready layout (release 1.6)
==============================

The ECO-ready layout, ``ocana_cmp_spares``, is release 1.4's function laid
out again from synthesis at 850 MHz on release 1.4's constraints, in the
release outline with the same page buffers, pins and rules, and with 1,070
spare cells in 82 groups (specification, Release 1.6). This record gives the
trials that set the spare stage and the layout's settings, the spares' places,
the hold buffers by class, power and the worst paths. The final layout,
sp-final, is trial sp-t6b: ``make spares-final`` at eight threads in a clean
clone with the settings now committed, whose build folder was then taken into
the working tree, where ``make spares-final`` found nothing to do. Its final
DEF has sha256 ``80cf782e...f2d6``.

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
   * - sp-t6b (sp-final)
     - As sp-t6a with 120 ps and 110 ps
     - Held reading +70.0 ps, filled +111.1 ps, hold at FF filled +7.3 ps,
       leads at FF 53.9 to 66.8 ps, 2,392 hold buffers, 37,650 functional
       cells. Every own check passes.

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
