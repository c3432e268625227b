Closure and third whole sign-off (route-3)
==========================================

Commit c5f7f7a, from a clean checkout with ``build/`` empty:
``make signoff SIGNOFF_OPTIONS=--record THREADS=8``, which builds the flow
from synthesis to the GDS, the hand-off views with the integration check,
then runs ``signoff run signoff/ocana_cmp.toml --record`` in full and the
project's own checks. The run took 51 minutes on eight threads. Its final DEF is
byte-identical to that of closure-7 (six threads), which the closure record
describes.

.. image:: placement.png
   :width: 480

.. image:: clock.png
   :width: 480

.. image:: congestion.png
   :width: 480

The pictures come from ``make pictures`` on closure-7, whose final DEF is
that of route-3.

Result
------

::

  PASS  slack        36 of 36 items passed, 344 s
  PASS  crossings    5 of 5 items passed, 364 s
  PASS  lvs          7 of 7 items passed, 444 s
  PASS  ir           2 of 2 items passed, 1965 s
  OPEN  drc          3 of 4 items passed, 1984 s
          fail rule/M4.S.2: 160 of 'Min. horizontal spacing between M4 : 40nm' at
          (86.48, 102.73) in ocana_cmp ... [open: tool: every marker lies between an M4
          signal pin ... and an M4 supply pin ... of one fakeram_256x128 ...]
          note: the deck ran on 92 of the die's 459 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 2041 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: ... power_mw=69.449 period_ns=1.176 setup_slack_ns=0.12309 hold_slack_ns=0.014089 ...
  SIGNOFF OPEN ocana_cmp (not signed off): 26 passed; open: drc; not applicable: lock,
  frozen, antenna, rebuilt, levels, faults, record

Before and after
----------------

======================================== ================================= =================================
Figure                                   route-2 (8829ac3)                 route-3 (c5f7f7a)
======================================== ================================= =================================
Sign-off                                 OPEN: drc (M4.S.2, V0.M1.AUX.3)   OPEN: drc (M4.S.2, a ``tool:`` row)
Rule deck, design markers                194 M4.S.2, 1 V0.M1.AUX.3         160 M4.S.2, 0 other
V0s buried in M1, whole layout           2 (own check)                     0 of 6,802 beside routed M1
Setup, func SS                           +129.5 ps                         +123.1 ps
Hold, worst corner                       +12.8 ps                          +14.1 ps (FF)
Filled-track hold, func SS / FF          -43.2 / -44.2 ps                  +30.2 / +12.4 ps
Filled-track hold, shift SS              -51.4 ps                          +30.2 ps
Filled-track setup, shared path held     -2.9 ps                           +30.7 ps
Page buffer lead at FF                   57.7 to 64.5 ps                   50.2 to 57.4 ps
Routed standard cells                    38,204                            37,621
Hold buffers                             3,295                             2,867
Utilization over the L, routed           49.3%                             49.2%
Power, sustained workload                70.1 mW                           69.4 mW
Static IR drop, worst rail               0.74%                             0.58%
======================================== ================================= =================================

The filled-track figures of route-2 are those of the current check, which
holds each port's far end at its routed time (the record of the closure
runs gives both readings).

Hold buffers by class
---------------------

``make hold-buffers`` traces each hold buffer to its driver and sinks. A
buffer takes the first class that its path matches, in the order of the
table.

==================== ========= ========= ============================================
Class                route-2   route-3   Cause and fix
==================== ========= ========= ============================================
Scan, QN to SI       2,646     1,011     links between dictionary entries crossed clock
                                         branches; the chains now run through each
                                         clock gate's flops first
Page buffer outputs  0         0         none
Page buffer inputs   0         209       hold into the page buffers with the buses'
                                         coupling; the feed below the root net keeps
                                         the root's wire shared
Crossings            1         10        ``rst_n`` into its first stage in shift, and
                                         scan links at the crossing flops
Ports                318       828       input paths padded on the filled-track
                                         parasitics, in the stricter reading
Other                330       809       mostly the dictionary's entry-to-entry
                                         shift between clock gates
Total                3,295     2,867
==================== ========= ========= ============================================

The routing ECO adds most of them: it pads hold to 12 ps on the routed
parasitics and then to 4 ps on the filled-track parasitics. The port class
grew because the ECO repairs in the stricter reading of the ports. No
structural cause was found for the other class: the entries shift into each
other by function, and each has its own clock gate.

Own checks
----------

All pass (``make signoff`` exit 0). Lines from the run:

::

  rule_check: PASS (160 trunk nets, 16,493 padded cells, 2,057,571 shapes)
  floorplan_check: utilization over the L ok 49.2% (17515 um2 of cells, taps and macros over 35615 um2)
  scan_shift_sim: PASS every chain shifts from scan_in to scan_out in the reported order
    (8 chains of 1060 to 1061 flops, 8487 flops in all, 6 s)
  fourstate_sim: PASS 1677 clk and 789 hclk cycles checked after reset acted, no unknown
    control output
  port_skew: PASS fast corner: page buffers 50.2 to 57.4 ps early (at least 50 ps),
    clk insertion 168.9 ps, hclk insertion 59.0 ps, clk port registers within 7.3 ps of the mean
  vt_mix: PASS SLVT 38 of 37621 standard cells, 0.10% against at most 28%
  cell_count: PASS 37621 routed standard cells, 75.2% of the planned 50000
  hold_buffers: PASS 2867 hold buffers classified: 1011 scan, 0 page buffer outputs,
    209 page buffer inputs, 10 crossings, 828 ports, 809 other
  via0_check: PASS none of 6802 V0s beside routed M1 has M1 past every side
  abstract_check: PASS
  integration_check: PASS 5 layout checks, 60 timing rows at slow, typical, fast
  aggressor_timing: PASS WNS filled/empty ps: func_slow setup 83.3/121.7,
    func_slow hold 30.2/39.1, func_fast hold 12.4/14.3, shift_slow hold 30.2/39.1,
    func_slow setup held 30.7
  macro_pin_markers: PASS, 0 M4.S.2 markers outside the pin bands

The page buffer lead at FF (50.2 ps at its least) clears the specification's
50 ps by 0.2 ps, which is the thinnest margin of the run.

Not run or not met
------------------

* The rule deck ran on 92 of the die's 459 windows, as sign-off draws them.
  The V0.M1.AUX.3 pattern is checked over the whole layout by ``make
  via0-check``; no other rule is.
* The M4.S.2 markers are a fault of the check and stay open as a ``tool:``
  row; ``make macro-pin-markers`` stands in.
* Mutant 99 survives, and 95 and 104 are proven equal to the design rather
  than caught (see the review table).
