Runs
====

Each row is one build of the flow from a clean checkout. Slack is in ps at
the slow corner (SS, 0.63 V, 100 C) in ``func`` with 5% OCV and the
specification's uncertainty. Before the clock tree, clocks are ideal. Area
counts standard cells, taps and macros. The record of each run gives the
paths, the diagnosis and what followed.

============= ======== ============ ======== ====== ========= =========== ===== ========== ======================
Run           Commit   Stage        WNS      TNS    Hold      Overflow    DRC   Area um2   Record
============= ======== ============ ======== ====== ========= =========== ===== ========== ======================
synth-1       882d4c4  synthesis    -4.1     -4.1   n/a       n/a         n/a   15,986     `First synthesis`_
place-1       882d4c4  placement    0 (+174) 0      +16.9     0           n/a   17,216     `First placement`_
route-1       fa11c65  sign-off     +129.5   0      +1.0      0           195   17,388     `First routed layout`_
route-2       8829ac3  sign-off     +129.5   0      +12.8     0           195   17,555     `Routing ECO`_
closure-1     befcd72  routing ECO  +126.3   0      +12.9     0           0     17,555     `Filled-track closure`_
closure-2     297efa9  routing ECO  +113.3   0      +12.8     0           0     17,858     `Filled-track closure`_
closure-3     458ce0c  routing ECO  +124.8   0      +11.0     0           0     17,689     `Filled-track closure`_
closure-4     f0bba8b  routing ECO  +109.1   0      +13.8     0           0     17,730     `Filled-track closure`_
closure-5     54d05c3  routing ECO  +127.6   0      +13.8     0           0     17,523     `Filled-track closure`_
closure-6     47f11c0  routing ECO  +127.6   0      +13.8     0           0     17,523     `Filled-track closure`_
closure-7     94a7259  routing ECO  +121.7   0      +14.3     0           0     17,515     `Filled-track closure`_
route-3       c5f7f7a  sign-off     +123.1   0      +14.1     0           160   17,515     `Third sign-off`_
release-1.1   9194b7c  sign-off     +123.1   0      +14.1     0           0     17,515     `Release 1.1`_
eco-raw-limit 92af11e  sign-off     +121.8   0      +14.1     0           0     17,608     `Raw limit ECO`_
grade-trial-1 7947353  routing ECO  +34.7    0      +14.2     0           0     n/a        `1 GHz grade`_
grade-trial-2 scratch  routing ECO  +63.2    0      +14.2     0           0     n/a        `1 GHz grade`_
grade-final   504710e  sign-off     +71.8    0      +14.1     0           0     17,739     `1 GHz grade`_
release-1.3   f9f0522  sign-off     +71.8    0      +14.1     0           0     17,739     `Release 1.3`_
lp-t1         scratch  routing ECO  +112.2   0      +13.8     0           0     n/a        `Low-power layout`_
lp-t2         scratch  routing ECO  +97.2    0      +14.3     0           0     n/a        `Low-power layout`_
lp-t5         scratch  routing ECO  +83.3    0      +14.4     0           0     n/a        `Low-power layout`_
lp-t7         scratch  routing ECO  +152.2   0      +14.4     0           0     n/a        `Low-power layout`_
lp-t8         scratch  routing ECO  +151.9   0      +14.5     0           0     n/a        `Low-power layout`_
lp-t9         scratch  routing ECO  +93.5    0      +14.5     0           0     n/a        `Low-power layout`_
lp-t10        scratch  routing ECO  +167.3   0      +14.5     0           0     n/a        `Low-power layout`_
lp-final      f5d7231  sign-off     +144.4   0      +13.8     0           0     17,596     `Low-power layout`_
release-1.4   8946e17  sign-off     +144.4   0      +13.8     0           0     17,596     `Release 1.4`_
glp-t1        scratch  routing ECO  +10.1    0      +13.9     0           0     n/a        `1 GHz low-power layout`_
glp-t2        scratch  routing ECO  +73.2    0      +14.4     0           0     n/a        `1 GHz low-power layout`_
glp-t3c       scratch  routing ECO  +42.6    0      +14.4     0           0     n/a        `1 GHz low-power layout`_
glp-t5        scratch  routing ECO  +28.6    0      +14.0     0           0     n/a        `1 GHz low-power layout`_
glp-t9        scratch  routing ECO  +64.8    0      +14.5     0           0     n/a        `1 GHz low-power layout`_
glp-t12       scratch  routing ECO  +19.0    0      +14.0     0           0     n/a        `1 GHz low-power layout`_
glp-final     3f0ae6c  sign-off     +65.4    0      +13.8     0           0     17,566     `1 GHz low-power layout`_
release-1.5   e8ea2c0  sign-off     +65.4    0      +13.8     0           0     17,566     `Release 1.5`_
sp-t6b        a815971  sign-off     +199.1   0      +13.8     0           0     n/a        `ECO-ready layout`_
irq-t6b       a815971  sign-off     +199.1   0      +13.8     0           0     n/a        `Interrupt test bit`_
release-1.6a  2a31f12  sign-off     +199.1   0      +13.8     0           0     n/a        `Release 1.6`_
sp-t9         scratch  routing ECO  +173.6   0      +14.1     0           0     n/a        `ECO-ready layout`_
sp-final      14f829c  sign-off     +199.1   0      +13.8     0           0     n/a        `ECO-ready layout`_
irq-final     14f829c  sign-off     +199.1   0      +13.8     0           0     n/a        `Interrupt test bit`_
release-1.6   975267a  sign-off     +199.1   0      +13.8     0           0     n/a        `Release 1.6`_
cx-1          94e5e6f  sign-off     +194.7   0      +14.0     0           0     n/a        `Crossing repair`_
gcx-1         c1bca75  sign-off     +65.7    0      +13.8     0           0     n/a        `Crossing repair`_
cx-2          1b41449  sign-off     +199.1   0      +13.8     0           0     n/a        `Crossing repair`_
release-1.7   cd1ef33  sign-off     +199.1   0      +13.8     0           0     n/a        `Release 1.7`_
============= ======== ============ ======== ====== ========= =========== ===== ========== ======================

Synthesis slack is taken with ideal clocks and fan-out wires, before any
repair. A WNS of 0 with the worst slack in brackets means that every
endpoint meets timing. Hold at placement is with ideal clocks. Overflow is
that of the global route run inside the placement stage. From route-1 on,
slack and the DRC count are sign-off's, on extracted parasitics, and hold is
the worst at any corner. The closure runs give the routing ECO's own figures
on extracted parasitics and the router's DRC count; their filled-track timing
is in their record. The DRC column counts markers outside the rule classes
that stock blocks break. All 160 of route-3 lay between a page buffer's own
M4 pins, whose shapes the GDS stream left in the page buffer cells;
release-1.1   streams those cells empty, from the same final DEF as route-3
(the release 1.1 record corrects the earlier diagnosis of a fault of the
check). eco-raw-limit is the ECO of release 1.2 on release 1.1's final
database, with no cell of release 1.1 moved. The grade rows time the 1 GHz
grade against its 1,000 ps period; grade-trial-2 ran the flow with one
setting changed by hand (the grade record lists each trial and its
settings), and grade-final is the release clone's build of the committed
settings. The lp rows are the low-power layout at 850 MHz: each trial ran
``make low-power-final`` at four threads with the settings that the
low-power record lists, and lp-final is the release clone's build of the
committed settings at eight threads. The glp rows are the 1 GHz low-power
layout: trials tN of its record, each a ``make grade-low-power-final`` run at
eight threads with the settings that the record lists, and glp-final is the
release clone's build of the committed settings. sp-final is the ECO-ready
layout of release 1.6, whose trials sp-t1 to sp-t9 its record lists, and
irq-final the metal-only change on it; sp-t6b and irq-t6b are the two as
first released at 2a31f12 (release-1.6a, release 1.6's first release run),
before the routing ECO's second V0 check and the change's pick that keeps each kind's
reach. Their area column is left empty, as they were not measured with taps
counted. The cx rows are the crossing repair at 850 MHz on irq-final (cx-1
stopped on its equivalence fault, cx-2 released) and gcx-1 the repair at
1 GHz on glp-final, with their stages' figures for cx-1 and sign-off's for
the others.

.. _First synthesis: synth-1.rst
.. _First placement: place-1.rst
.. _First routed layout: route-1.rst
.. _Routing ECO: route-2.rst
.. _Filled-track closure: closure.rst
.. _Third sign-off: route-3.rst
.. _Release 1.1: release-1.1.rst
.. _Raw limit ECO: eco-raw-limit.rst
.. _1 GHz grade: grade-1ghz.rst
.. _Release 1.3: release-1.3.rst
.. _Low-power layout: low-power.rst
.. _Release 1.4: release-1.4.rst
.. _1 GHz low-power layout: grade-1ghz-low-power.rst
.. _Release 1.5: release-1.5.rst
.. _ECO-ready layout: spares.rst
.. _Interrupt test bit: irq-test.rst
.. _Release 1.6: release-1.6.rst
.. _Crossing repair: crossing.rst
.. _Release 1.7: release-1.7.rst
