Word crossing repair (release 1.7)
==================================

The word crossings' return to idle is mended in both blocks that chip
integration takes (specification, Release 1.7). ``ocana_cmp_crossing`` is a
metal-only change of the interrupt test bit's layout at 850 MHz, and
``ocana_cmp_1ghz_crossing`` a functional change on new cells of release
1.5's layout at 1 GHz. Both come from the ECO stage (``flow/spare_eco.tcl``)
at eight threads on their start layouts' final databases, which were rebuilt
from the committed flow and kept their final DEFs (irq-final ``26910971...f8a1``,
glp-final ``9283a5e5...92a9``).

======== ============================== ===================== ============================
Run      Start                          Change file           Final DEF sha256
======== ============================== ===================== ============================
cx-1     irq-final (release 1.6)        eco/crossing          ``8bd47bc7...5699``
cx-2     irq-final (release 1.6)        eco/crossing, fixed   ``5e3a6b91...a0db``
gcx-1    glp-final (release 1.5)        grade/1ghz_crossing   ``a93e0d4c...92fe``
======== ============================== ===================== ============================

cx-2 and gcx-1 are the released layouts. cx-1 failed sign-off's equivalence
in its first record run, on the 17 registers of ``u_ctrl_cdc`` (the held
word, the request and the force flag), and that run was stopped. Its change
file gated the control word's return with ``net2045``, the input of the
inverter ``_41470_``. In synthesis that net is ``hresetn`` inverted, but the
placer's repair feeds ``_41470_`` from ``hresetn`` buffered, so the return rose
with ``hresetn`` high. cx-2 takes the fabric reset from ``_17076_``,
``hresetn``'s own inverter, and its equivalence passed (``signoff run
--only equiv``, 6 of 6) before its record run. The stage's own timing
report could not see the fault, since the wrong term only adds a select on
paths that keep their slack.

The floorplan script's comment above the notch obstruction changed in the
same flow change. Every layout's floorplan stage ran again and wrote the
same database, so no later stage ran (``make crossing-final`` and ``make
grade-crossing-final`` after the commit).

.. image:: crossing_corner.png
   :width: 640

The corner of cx-2 that holds the change (``make crossing-picture``): the
five spares red, the nets routed again green. ``crossing_nets.png`` shows the
whole die, and ``grade_crossing_corner.png`` and ``grade_crossing_nets.png``
the seven new cells of gcx-1.

The fault and the test
----------------------

Before the repair the source kept its held copy when both sides had been in
reset for 15 cycles and it returned its request to 0. Where the request was
1, that return is a transfer, and a destination that had left reset before
it arrived captured the word from before the reset. The testbench's reset
overlap test, in the short reset run, shows it at the ports. On each copy
with the load removed (the sign-off fault's sed) the run fails, and on the
mended copies every run passes:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sweep
     - 850 MHz, without the load
     - 1 GHz, without the load
   * - Counters read in a core reset after a fabric reset of N cycles, one
       page before (request at 1)
     - N of 7 to 11: PAGES_IN 1 and BUSY 1 from before the reset
     - N of 6 to 9
   * - The same, two pages before (request at 0)
     - none, since the return is no transfer
     - none
   * - Page after the core leaves reset, fabric reset from offset d, one
       write before (request at 0)
     - d of 4 to 6: page sent raw, with FORCE_RAW from before
     - d of 4 to 7
   * - The same, two writes before (request at 1)
     - d of 8
     - d of 7 and 8

Which preamble leaves the request at 0 or 1 was read once from the request
bits in a scratch copy of the bench, not in the committed test. The test
itself reads only ports and registers. The control sweep fails with the
request at 0 as well, because while the core is in reset the fabric side
sends again whenever the core shows no valid word, so the parity at the
return depends on the offset.

The 1 GHz record run's mutants item passed but left survivor 13 of the full
draw, the counter crossing's destination-reset synchronizer stuck at 1. With
the repair, that mutant lets the counter crossing settle in a core reset
alone and load 0 into the registers, which must keep the last snapshot then
(interface, Core reset). The test therefore also holds the core in reset
for 40 ``hclk`` cycles with the fabric running, after one page and after two,
and compares the counters and BUSY with the values read before. On scratch
copies with that mutant the short reset run fails at both clocks after one
page (PAGES_IN 0 and BUSY 0 in the reset, 1 and 1 before), and it passes on
the mended copies. The 1 GHz record run ran the test without this check, and the
850 MHz record run and both release runs with it.

Weak points of the test: a page may come out raw where the fabric reset
starts less than 4 ``hclk`` cycles before ``rst_n`` rises (offsets of 17 and
more), since FORCE_RAW can then still reach the core, and that margin is a
judgement, not a figure of the specification. The counter sweep's pages are
not drained, so PAGES_OUT and BYTES_OUT are 0 before the reset and the fault
shows in PAGES_IN and BUSY. CTRL_PENDING is not checked during the core
reset, where the interface gives no value. The whole bench takes 19.0 s at
850 MHz and 16.4 s at 1 GHz in the simulator (12 runs).

Gates of the change
-------------------

From the stages' reports. At 850 MHz the pick keeps each kind's reach, so it
passed over nearer or2 and and2 spares that were the last of their kind
within 25 um of some cell:

==================== ====== ======================= =========== ========================== ========
Gate                 cx-2   Spare                   Distance    gcx-1 new cell             Distance
==================== ====== ======================= =========== ========================== ========
``ctrl_settled``     nor2   ``spare_ctrlcdc_nor2``  14.51 um    or2 (``ctrl_not_settled``) 0.57 um
``ctrl_return``      and2   ``spare_x4_and2``       53.99 um    nor2                       0.29 um
``ctrl_load``        or2    ``spare_r6c0_or2``      41.95 um    or2                        0.35 um
``ctrl_load_copy``   or2    ``spare_x6_or2``        33.01 um    or2                        0.27 um
``stat_load_n``      buf    ``spare_ctrlcdc_buf``   12.50 um    n/a
``stat_not_settled`` n/a                                        or2                        0.39 um
``stat_return``      n/a                                        nor2                       0.85 um
``stat_load``        n/a                                        or2                        0.29 um
==================== ====== ======================= =========== ========================== ========

The and2 lies 54 um from its drivers and loads because the fabric reset's
net spans the west edge and every nearer and2 was the last of its kind
within reach of some cell. cx-2 routed 16 nets again, and its V0 check found
two buried V0s on the first round and none on the second (cx-1: one, and its
wiring check then routed the tie net ``spare_x6_tie_lo`` twice before no open
or broken net was left). gcx-1 routed 16 nets, with no buried V0. Both ended with 0 routing
violations, and no start cell added, removed, moved or resized (gcx-1: the
seven new cells added).

Slack in ps on the stages' extraction, setup at SS and hold at FF, the worst
of the change's paths and the whole layout:

============================================ ============================ ============================
Figure                                       cx-2                         gcx-1
============================================ ============================ ============================
Worst change path, setup func                +328.4 (stat ``held[95]``)   +236.7 (stat ``held[48]``)
Worst change path, hold func                 +32.3                        +35.0
Whole layout, setup func at SS               +194.7                       +66.6
Whole layout, hold func at FF                +14.0                        +14.0
============================================ ============================ ============================

The whole layout's figures are those at the start in both. The stage counts
the nets that it routed again. The router also moved wires of untouched
nets in the windows that it worked in, which sign-off's frozen item counts
(cx-2: 479 nets rerouted, gcx-1: 68), and a comparison of the DEFs found
such changes spread over the die, most of them small M1 patches. Timing and
the routing rules were checked again on the whole layout, so these changes
are covered. The control word's
paths are on ``hclk`` (2,500 ps) and keep more than 800 ps.

Sign-off and own checks
-----------------------

``make grade-crossing-signoff SIGNOFF_OPTIONS=--record`` at c1bca75 (gcx-1)
and ``make crossing-signoff SIGNOFF_OPTIONS=--record`` at 1b41449 (cx-2)
ended::

  SIGNOFF PASS ocana_cmp_1ghz_crossing: 30 passed; not applicable: antenna, rebuilt, levels, record
  grade-crossing-checks: PASS

  SIGNOFF PASS ocana_cmp_crossing: 30 passed; not applicable: antenna, rebuilt, levels, record
  flop reach      FAIL MISS  farthest free spare flop 29.56 um from a register of its clock, limit 25.0 um
  crossing-checks: FAIL

Sign-off's frozen item against the start's final DEF, with the figures of
its other items:

============================================ ============================ ============================
Figure                                       cx-2                         gcx-1
============================================ ============================ ============================
Frozen: kept items                           base layers, ports, pins,    ports, pins, pin order,
                                             pin order, outline           outline, placement, clock tree
Cells added, removed, moved, resized         0, 0, 0, 0                   7, 0, 0, 0
Nets rerouted (sign-off's count)             479                          68
Setup at SS, func and shift                  +199.1, +994.3 ps            +65.7, +819.3 ps
Hold at FF and SS                            +13.8, +37.4 ps              +13.8, +38.5 ps
Power, sustained workload                    55.186 mW                    58.897 mW
IR drop                                      0.52% VDD, 0.45% VSS         0.58% VDD, 0.66% VSS
DRC                                          0 (30,370 stock markers)     0 (30,570 stock markers)
Synthesized cells (patched copy)             32,274                       32,704
Mutants, all and control                     100%, 85%                    96.7% (survivor 13), 85%
Coverage, lines and branches                 100%, 100%                   100%, 100%
Faults caught                                5 of 5                       3 of 3
============================================ ============================ ============================

The mutants' control survivors are 95, 99 and 104 in both, as in every
release since 1.1 (README, What is open). Own checks: rule check, floorplan
check, scan shift, four-state simulation, port skew (lead at FF 53.9 to
66.8 ps at 850 MHz, 56.0 to 65.6 ps at 1 GHz), Vt mix, cell count, hold
buffers (2,392 and 2,154, as at the starts), V0 check (0 of 6,983 and 0 of
7,020), abstract check and filled-track timing passed on both. With the
tracks filled, cx-2 holds +7.3 ps at FF from flops and +5.0 ps into the
interrupt test bit's spare flop from ``hresetn`` (irq-final: +4.9 ps), and
keeps setup at +111.6 ps (+70.0 ps held); gcx-1 reads as release 1.5
(+11.5 ps hold at FF, +34.1 ps setup, +12.5 ps held). The spare-cell check
of cx-2 misses only the hclk flop reach, at the interrupt test bit's 29.56 um,
and stands in ``signoff/pending``; every logic kind is within 22.76 um and 14
spares are used.
