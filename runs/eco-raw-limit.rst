ECO: raw limit (release 1.2)
============================

Release 1.2 adds the RAW_LIMIT register to release 1.1 as an engineering
change on release 1.1's final database. The run below, eco-raw-limit, is
``make eco`` at commit 92af11e: the patch logic written against release
1.1's register and port names (``eco/raw_limit/patch.sv``), synthesized on
its own, turned into a change list and applied by the ECO stage
(``flow/eco_raw_limit.tcl``). The stage gave the same final DEF in the
working tree and in the release clone (sha256 ``a89fd4a9...``), at its
pinned four threads.

.. image:: raw_limit_cells.png
   :width: 960

The new flops (red) and their logic (yellow) sit beside the register slave
at the west edge, the control word crossing, the distributor and each lane's
control, below the four page buffers of the upper row. The hold buffers that
the ECO added (cyan) are spread along the scan links and the ``hwdata``
ports.

What changed
------------

======================================= ======== =========================================================
Item                                    Count    Note
======================================= ======== =========================================================
Cells added                             581      against at most 748 (twice the 374 of the plan's estimate)
 new scan flops                         130      named as in the resynthesized netlist
 patch logic                            320      of the 450 cells of the patch netlist, 130 being the flops
 input buffers                          10       ``hwdata[12:3]``, unread in release 1.1
 lockup latches and their gates         4        chains 1 and 2
 hold buffers                           117      74 with the reserved tracks empty, 43 with them filled
Start cells moved, removed, resized     0, 0, 0  sign-off's figures
New cells resized by the repair         10       placed again on free sites
Loads reconnected                       24       9 D pins, 13 output buffers of ``hrdata``, 2 ``done_over`` loads
Scan inputs reconnected                 141      of new and start flops, 8 chains of 1,077 and 1,078 flops
Clock sinks added                       132      at most 4 on a leaf, on leaves of at least half the fullest
Fill cells taken out under new cells    3,467    486 gaps filled again, the rest put back under their names
Nets routed again, stage's count        810      the plan's figure is about 900
Nets rerouted, sign-off's count         4,061    810 changed by the ECO, about 3,250 moved by the router
======================================= ======== =========================================================

Sign-off
--------

Sign-off's figures in the release clone: ``make signoff`` of release 1.1
(column release 1.1) and ``make eco-signoff SIGNOFF_OPTIONS=--record`` on the
ECO layout (column release 1.2). Slack is in ps.

================================= =============== ===============
Figure                            Release 1.1     Release 1.2
================================= =============== ===============
Setup, func SS / FF               +123.1 / +310.0 +121.8 / +310.5
Setup, shift SS / FF              +1,021.2 /      +1,002.1 /
                                  +1,094.2        +1,087.1
Hold, func and shift, FF / SS     +14.1 / +38.9   +14.1 / +38.9
Static IR drop, VDD               0.58%, 4.06 mV  0.58%, 4.06 mV
Power, sustained workload         69.4 mW         69.6 mW
Rule deck markers beyond stock    0               0
Rule deck markers, stock classes  30,046          30,491
Router violations                 0               0
Placed cells                      37,621          38,202
Cell area                         6,093.4 um2     6,186.7 um2
Signal wire                       308,513 um      317,253 um
Vias                              352,674         361,401
Cells added, removed, resized,    n/a             581, 0, 0, 0
moved
Nets rerouted                     n/a             4,061
Mutants, all and control          100%, 85%       100%, 90%
Verdict                           SIGNOFF PASS,   SIGNOFF PASS,
                                  29 passed       30 passed
================================= =============== ===============

The last lines of the ECO's run::

  PASS  frozen       7 of 7 items passed, 386 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       1 of 1 items passed, 568 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ocana_cmp_raw_limit: 30 passed; not applicable: antenna, rebuilt, levels, record

Timing
------

Slack in ps from the stage's own extraction (``reports/eco.rpt``), before
the ECO on release 1.1's layout and after it.

====== ====== ====== ========== ==========
Mode   Corner Check  Release    ECO
                     1.1
====== ====== ====== ========== ==========
func   SS     setup  +121.7     +119.0
func   SS     hold   +39.1      +39.1
func   FF     setup  +311.3     +310.0
func   FF     hold   +14.3      +14.3
shift  SS     setup  +1,020.1   +998.2
shift  SS     hold   +39.1      +39.1
shift  FF     setup  +1,093.8   +1,085.4
shift  FF     hold   +14.3      +14.3
====== ====== ====== ========== ==========

With the reserved tracks filled (``make eco-checks``, timing with the
reserved tracks filled), hold is +11.4 ps at FF and +26.2 ps at SS, and
setup +85.4 ps (+32.3 ps with the shared clock path held), against +12.4,
+30.2, +83.3 and +30.7 ps for release 1.1.

How it got there
----------------

Partial and whole sign-off runs of earlier ECO layouts, each made by the
stage on release 1.1's layout, found these faults before the run above:

* The crossing's new ``dst_word`` bits were timed as ordinary paths from
  ``hclk`` (setup -117.8 ps), because the stage had read the constraints
  before the new flops existed. It now reads them again once they do.
* The patch rebuilt the core reset from ``rst_n`` and ``test_mode``, which
  synthesis merged so that the crossing check saw ``rst_n`` reach 39 new
  flops unsynchronized. The patch now reads the net where the reset
  synchronizer and ``rst_n`` join, found by query.
* Equivalence and the RTL check showed ``done_over`` of both lanes with a
  changed next state: the replacement of its loads had also taken the flop's
  own hold mux. The gates behind its D pin now keep its old output.
* The electrical check found ``hwdata[12:3]`` meeting logic with no buffer.
  Each now has an input buffer.
* Port skew failed by 40 ps at SS: four distributor flops that read
  ``s_axis_tvalid`` hung on a leaf of three sinks that the tree builder had
  timed 99 ps ahead of the mean. Small leaves and leaves of the page buffers
  now take no new flop, which also cut the hold buffers from 203 to 117.

The repair also needed room. With the rows filled, it found no site for a
hold buffer, so the stage takes the fill out while it works and puts each
fill cell back under its own name and place unless a new cell covers it.
Sign-off counts no fill among the removed cells.

What was not checked
--------------------

* The router also moved wires of nets that the ECO did not change, where it
  made room for the new routes (see the sign-off count of rerouted nets).
  Their timing is in every figure above, but their count exceeds the plan's.
* The testbench tracks the CTRL values and the raw limits that the core may
  hold as two sets, not as pairs, so a mixed CTRL and limit word after a
  fabric reset is not checked by it. The crossing delivers the word whole by
  construction.
* The specification gives no bound for when the reset value of RAW_LIMIT
  reaches the core after a fabric reset. The bench waits until CTRL_PENDING
  reads clear.
* None of the 50 mutants of the sign-off draw falls in the new compare. The
  compare's boundary is covered by a fault entry of the configuration, with
  which the bench must fail.
