1 GHz grade of the low-power layout (release 1.5)
=================================================

The 1 GHz grade of the low-power layout, ``ocana_cmp_1ghz_low_power``, is
release 1.4's function (release 1.2's source with the page buffer clock
gates) laid out again from synthesis with the core clock at 1,000 ps, on the
1 GHz grade's constraints, in the release outline with the same macros, pins
and rules (specification, Release 1.5). This record gives the trials that set
its layout settings, the held reading and the page buffer lead at each, the
hold buffers by class, the power before and after, and the worst paths of the
final layout, glp-final. glp-final is ``make grade-low-power-final`` at eight
threads at commit 3f0ae6c (final DEF sha256 ``9283a5e5...92a9``); its sign-off
figures come from the release 1.5 record.

.. image:: grade_1ghz_low_power.png
   :width: 800

Trials
------

Each trial is one ``make grade-low-power-final`` run at eight threads in
``build/ocana_cmp_1ghz_low_power``, with the settings and, from t3a on, the
tree stage's page buffer feed as the table says. t2's settings, the feed copy
of t5 (the ``macro_feed_tap`` knob, unset in glp-final), the hold repairs'
setup margin of t7 (``eco_hold_repair_options``) and the stitch fix of t12
were committed. Slack is in ps at SS in ``func`` on extracted parasitics, read by
``make grade-low-power-aggressor-timing``: with the reserved tracks empty,
filled, and filled with the shared clock path held to its routed credit.
Filled hold is at FF. The lead is the least of the eight page buffers at FF,
after the tree stage and routed (``make grade-low-power-port-skew``); it must
be at least 51 ps routed.

===== ================================================ ====== ====== ====== ====== ====== ====== =====
Trial Change from the trial it builds on               Lead,  Empty  Filled Held   Filled Lead,  Hold
                                                       tree   setup  setup  setup  hold   routed bufs
===== ================================================ ====== ====== ====== ====== ====== ====== =====
t1    release 1.3's and 1.4's settings as they stand   55.2   +10.1  -19.0  -49.5  +13.3  45.9   3,760
t2    BUFx12f dictionary feeds, lead 63 ps after the   63.4   +73.2  +42.6  -16.8  +12.7  55.9   2,300
      tree, hold pad on the port paths alone
t3a   t2, a buffer at each page buffer feed's driver   48.0   stopped after the tree
      taking the wire to the group
t3b   t3a, feeds ranked for a 180 ps branch            48.0   stopped after the tree
t3c   t3b, a repeater every 50 um on each branch       36.7   +42.6  +13.7  -32.7  +3.6   not run
t4    t2, each group's driver beside its feed net's    36.5   stopped after the tree
      driver
t5    t2, each group fed by a copy of its feed net's   59.4   +28.6  +6.9   +1.3   +9.1   28.1   2,334
      driver, on the same input
t6    t5, the page buffer gates set dont_touch         59.4   stopped in the ECO, gates moved as in t5
t7    t6, the gates locked after legalization, the     -0.5   stopped after the tree
      ECO's setup repair to 100 ps, its hold repairs
      keeping 65 ps of setup
t8    t7, the copy sized with the driver               59.4   stopped after the tree
t9    t7, a copy for lane 0 only                       59.5   +64.8  +44.6  -15.8  +10.7  57.6   2,999
t10   t5 and t7's ECO, the gates locked on a row       59.4   stopped, placement check failed
      before legalization
t11   t10, the row spot kept inside the row            59.4   stopped, placement check failed
t12   t2, no synchronizer first stage before a clock   63.4   +19.0  -9.0   -9.0   +10.7  56.0   2,159
      change in the scan stitch
glp-  t12, the ECO's hold repairs keeping 65 ps of     63.4   +66.6  +34.1  +12.5  +11.5  56.0   2,154
final setup
===== ================================================ ====== ====== ====== ====== ====== ====== =====

The trials from t3a on tried to take the page buffer feeds' wires off the
shared clock path, the next step that release 1.3's record named. In t1 and
t2 each group's driver hangs on an upper tree net at the middle of its page
buffers, which leaves ``clknet_2_0_0_clk`` 129 um and ``clknet_3_0_0_clk``
156 um long, against about 40 um for the tree's own spans, with 6.3 and
10.9 fF of coupling to the filled tracks, the most of any clock net. Both
nets carry every register's clock. With a copy of the feed net's driver
carrying each group's wire (t5), the held loss of lane 1's CRC-32 fell by
about 16 ps and the reading reached +1.3 ps, but lane 1's lead at FF after
the tree was at most 62 ps even with its largest gates (ICGx8DC). Those gates
found no room beside lane 1's page buffers, so the tree stage's setup repair
and legalization moved all four up to 80 um onto one spot, and the routed
lead fell to 28.1 ps. Setting the gates dont_touch (t6) did not stop it,
locking them after legalization (t7) kept the far spot, and locking them on
a row before it (t10, t11) failed the placement check. A copy for lane 0
alone (t9) let lane 1 take the earlier feed, whose wire then lengthened
``clknet_2_0_0_clk`` instead, and the reading stayed at -15.8 ps.

t9 also tried the other lever, more empty setup. The ECO's setup repair to
100 ps with its hold repairs held to a 65 ps setup margin ended the ECO at
+64.8 ps (t5's ECO, with its hold repairs free, fell from +75.4 to
+28.6 ps), but lane 1's CRC-32 stayed at +93.4 ps, the repair's limit, and the
hold repairs needed 2,999 buffers.

t2's settings went to the first sign-off run, which failed the crossings item
(release 1.5 record): the stitch in the tree's order had ended the hclk flops
with ``u_ctrl_cdc.u_valid_sync.stage1``, so the lockup latch after it was a
second load of a synchronizer's first stage. The stitch now trades such a
flop with the nearest earlier flop of its clock (t12). That moved the layout,
and t12's ECO hold repairs took the output stream from +73.0 to +19.0 ps, so
the filled reading missed too. With the hold repairs held to a 65 ps setup
margin and the ECO's setup repair left at 65 ps, glp-final ends the ECO at
+66.6 ps and passes every reading of the check.

Three more findings came from the trials. The routing ECO's wiring check
found an open net after the V0 repair on t1, t5, t9, t12 and glp-final
(``_13909_``, and ``_22835_`` after a filled round on t9): the net alone did
not route in three rounds on t1, the second round with the nets within 1 um
routed it on t1, t12 and glp-final, and t5 needed the third, with the nets
within 2.5 um. On t12 the second round left 1,796 M1 spacing faults, which
stopped the ECO, so a round now routes again while the router's check finds
faults; one pass cleared them. The tree stage's setup repair moved lane 1's page buffer gates in t5
and t6 although t6 set them dont_touch, which only the stage's report after
legalization shows, so every trial is judged there too.
And the stream-input pad of release 1.3, an uncertainty on the clock pins of
341 registers, padded every path into them: on t1's routed layout it put 802
ends at FF under the ECO's margin, 345 of them scan links, against 342 when the
paths from registers are left out of that one repair.

The held reading
----------------

glp-final meets setup with the reserved tracks filled and the shared clock
path held by +12.5 ps (``u_lane1.u_coder.pick_mask[0]``: +93.8 ps empty,
+58.8 ps filled), where release 1.3 missed by 46.7 ps. Filled setup is
+34.1 ps (the stream inputs into ``u_distributor.ready``, whose far ends the
check holds), and filled hold +11.5 ps at FF and +25.4 ps at SS. The 50 um
tree halved the loss on the trunks, and the ECO's hold repairs, held to the
setup margin, no longer take the output stream's setup. The worst held path
still loses 81.3 ps from its empty setup, so this is the thinnest met figure.

Hold buffers by class
---------------------

``make hold-buffers`` on glp-final against its routed layout before the ECO,
and release 1.3's grade-final beside it.

==================== ========= ========== ======== ======== ==========
Class                Release   glp-final  Before   Added    Endpoints
                     1.3                  the ECO
==================== ========= ========== ======== ======== ==========
Scan                 1,847     226        7        219      186
Page buffer outputs  305       0          0        0        0
Page buffer inputs   296       92         0        92       151
Crossings            14        28         0        28       17
Ports                811       877        205      672      220
Other                1,039     931        93       838      639
Total                4,312     2,154      305      1,849    1,165
==================== ========= ========== ======== ======== ==========

The scan class fell with the stitch in the tree's order (311 links across
leaf nets, against 1,625 before the stitch) and with the pad taken off the
scan links. The ports keep 813 buffers on ``s_axis_tdata``, set by the ECO's
hold repair with the tracks filled, as in release 1.4. The other class is the
dictionary's entry-to-entry shift (453), the gather (135 to the output ports
and 56 to its own registers) and the distributor (130). The page buffer
outputs take none at leads of 56.0 to 65.6 ps at FF; t9, with leads up to
68.5 ps, took 464.

Worst paths
-----------

WNS in ps at SS in ``func`` by ``make grade-low-power-path-groups`` on
glp-final, beside release 1.3's grade-final.

========================= ======== ======== ================================================
Class                     Release  glp-     Worst path of glp-final
                          1.3      final
========================= ======== ======== ================================================
Output stream             +64.8    +66.6    ``m_axis_tready`` to ``u_gather.read_pointer[1]``
Input stream              +70.9    +79.4    ``s_axis_tvalid`` to ``u_distributor.ready``
Match coder and packer    +91.9    +93.8    ``u_lane1`` match mask to the coder's pick
CRC-32                    +65.9    +109.2   ``u_lane0.u_reader.select_index[0]`` to
                                            ``u_lane0.u_crc.remainder[28]``
Dictionary loop           +106.8   +110.7   ``u_lane0`` search tuple to entry 61's gate
Counters                  +108.1   +125.7   ``u_stats.framing_errors``
Page buffer access        +275.4   +304.0   ``u_gather.read_address[3]`` to a page buffer
Word crossings            +272.7   +263.9   ``u_stats.raw_pages[13]`` to ``u_stat_cdc.held[48]``
Register port (``hclk``)  +768.6   +750.4   ``u_regs.phase_index[3]`` to ``hrdata[1]``
========================= ======== ======== ================================================

The page buffer gates' enables end in the distributor and lanes class, whose
worst path is +127.4 ps (the core reset into the distributor's data). SLVT
goes to 1,223 cells, most in the output stream's cone (337), the dictionary
loop (282) and CRC-32 (177), none in the clock network.

Power
-----

``make power-breakdown`` with ``POWER_BEFORE`` splits each sign-off run's
power by group on the activity of the sustained workload at 1 GHz: release
1.3's release-run folder and glp-final's record run (release 1.5 record).
Both totals equal sign-off's ``power_mw``::

  ================================== ======= ======= =======
  Group (count in glp-final)         Rel 1.3 glp-    Change
                                             final
  ================================== ======= ======= =======
  Page buffers, stated (8)           32.000  32.000  0.000
  Page buffer clock pins (8)         21.520  4.080   -17.440
  Page buffers, rest of Liberty (8)  1.164   1.161   -0.004
  Page buffer clock gates (8)        0.000   0.026   +0.026
  Clock tree buffers (442)           4.455   4.568   +0.113
  Other clock gates (130)            0.278   0.288   +0.010
  Register clock pins (8,618)        8.339   8.341   +0.003
  Registers, other pins              3.222   3.255   +0.033
  Hold buffers (2,154)               0.455   0.347   -0.108
  Other logic                        4.879   4.831   -0.048
  Total                              76.311  58.897  -17.415
  ================================== ======= ======= =======

The gates save 17.41 mW net (clock pins -17.44, gates +0.03), against the
plan's 17.4 mW, and the layout takes 58.9 mW against its target of at most
64.9 mW. The deeper tree costs 0.11 mW and the smaller count of hold buffers
gives 0.11 mW back. The saving rests on the kit's abstract Liberty view of the
page buffer, which charges 1.345 pJ on each clock edge whether ``ce_in`` is
high or low. A production SRAM whose clock power already falls while it is
disabled would gain less from the gates; the figure here is the gates' saving
on this model.
