Release 1.1
===========

Release 1.1 is commit 9194b7c, the design of route-3 with the page buffers
streamed as black boxes. Its layout database is that of release 1.0: the
final DEF of a clean build of 9194b7c is byte-identical to that of a clean
build of c5f7f7a (release 1.0), so no timing, IR drop, power or rule check
figure of route-3 moves.

====================== ==================================================================
Final DEF              sha256
====================== ==================================================================
release 1.0, c5f7f7a   ``74d076dc181b013109cde2a2ee17fc6d46871dfca1f0d761b8c2f77700b69dd3``
release 1.1, 9194b7c   ``74d076dc181b013109cde2a2ee17fc6d46871dfca1f0d761b8c2f77700b69dd3``
====================== ==================================================================

What changed since release 1.0
------------------------------

* The GDS stream (``scripts/def2gds.py``) clears each page buffer cell down
  to its outline after the read. It reads every macro from its LEF abstract,
  which the standard cells need until their own layouts overwrite them; the
  page buffers have no layout, so their cells kept the abstract's pin and
  label shapes. The stream prints each black box's shapes before and after.
* The integration check also reads the hand-off GDS
  (``scripts/integration_gds.py``): the page buffer cell must hold its
  outline alone, and the eight page buffers must sit where the final DEF
  places them.
* ``make macro-pin-markers``, its script and its cases are retired, and the
  M4.S.2 row is off the pending list, which is now empty.
* ``scripts/drc_windows.py`` summarizes the windows and markers of several
  rule deck runs.

The GDS both ways
-----------------

Shapes of the cell ``fakeram_256x128`` by layer, in the GDS of a clean build
of each release, as the stream prints them (``logs/7_gds.log``)::

  def2gds: black box fakeram_256x128: before 235/0 1, 40/251 486, 40/2 269; after 235/0 1

========================== ========================= =========================
Layer                      release 1.0               release 1.1
========================== ========================= =========================
M4 pin, 40/251             486                       0
M4 label, 40/2             269                       0
Any other metal or via     0                         0
Outline, 235/0             1                         1
========================== ========================= =========================

Sign-off's notes on the page buffers:

=========== ============================================================ ============================================================
Check       release 1.0 (route-3)                                        release 1.1
=========== ============================================================ ============================================================
drc         no note of black boxes; ``rule/M4.S.2`` open, 160 markers    ``black boxes with no layout, taken as their LEF pins:
                                                                         fakeram_256x128``; no M4.S.2 marker
lvs         ``traced to their pins, and not checked inside:              ``black boxes with no layout, taken as their LEF pins:
            fakeram_256x128``                                            fakeram_256x128``
=========== ============================================================ ============================================================

Correction of the earlier M4.S.2 diagnosis
------------------------------------------

The records of route-1, route-2, closure and route-3, and the release 1.0
record, put the M4.S.2 markers down to the check: that it drew the page
buffer's LEF pins and so held the kit abstract's own 24 nm between the M4
signal and supply pins against the design. That was wrong. The pins were
drawn by the project's own stream: its reader mode produced the LEF geometry
of every macro, and the page buffer, having no layout to overwrite it, kept
486 pin shapes and 269 labels on M4. Sign-off reads the pin datatype as
metal, so to it the page buffer was a drawn macro and not a black box, and
the abstract's spacing counted as the design's. The stream's own comment
said that the page buffers stayed black boxes, and the GDS was not opened to
see whether they did. The places of the markers were read right (all 160
between a page buffer's own pins); the cause was not. Those records keep
their history; this record corrects them.

Runs
----

Both runs were made in one clean clone of 9194b7c, with ``build/`` empty at
the start and the locked originals beside the clone, so that ``lock`` is
judged.

1. ``make signoff SIGNOFF_OPTIONS=--record THREADS=8``: the flow from
   synthesis to the GDS, the hand-off views with the integration check, the
   whole sign-off run with ``--record``, and the project's own checks. It
   took 58 minutes (3,458 s) and exited 0. The recorded figures equal those
   of route-3, so ``runs/signoff.csv`` did not change.
2. ``signoff run signoff/ocana_cmp.toml --release -j 8 --out
   build/signoff_release`` in the same clone, on the layout that the first
   run built. It took 34 minutes (2,012 s) and exited 0.

Last lines of the first run's sign-off::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        36 of 36 items passed, 430 s
  PASS  lvs          7 of 7 items passed, 567 s
          note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
  PASS  drc          3 of 3 items passed, 2340 s
          note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
          note: the deck ran on 92 of the die's 459 windows; --seed draws others
          note: 30046 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 2366 s
  PASS  ir           2 of 2 items passed, 2409 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ocana_cmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults, record

and of the hand-off and the own checks in the same run::

  integration_gds: PASS 2 checks in build/handoff/ocana_cmp.gds
  integration_check: PASS 5 layout checks, 60 timing rows at slow, typical, fast, ...
  rule_check: PASS
  floorplan_check: PASS
  scan_shift_sim: PASS every chain shifts from scan_in to scan_out ... (8 chains of 1060 to 1061 flops)
  port_skew: PASS fast corner: page buffers 50.2 to 57.4 ps early (at least 50 ps), ...
  vt_mix: PASS SLVT 38 of 37621 standard cells, 0.10% against at most 28%
  hold_buffers: PASS 2867 hold buffers classified: 1011 scan, 0 page buffer outputs, ...
  via0_check: PASS none of 6802 V0s beside routed M1 has M1 past every side
  own-checks: PASS scan-shift fourstate port-skew vt-mix cell-count hold-buffers via0-check
  abstract_check: PASS
  aggressor_timing: PASS WNS filled/empty ps: func_slow setup 83.3/121.7, func_slow hold 30.2/39.1,
  func_fast setup 289.8/311.3, func_fast hold 12.4/14.3, ...

Last lines of the release run::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  drc          3 of 3 items passed, 1968 s
          note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
          note: the deck ran on 92 of the die's 459 windows; --seed draws others
          note: 30046 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 2005 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS ocana_cmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars allow no open row, and none was left: both runs end SIGNOFF
PASS on the same commit and build, and the release run's figures agree with
the recorded ones (``record``, 17 of 17). The three control mutants that
survive (95, 99 and 104) are within the mutant check's bar and stay listed in
the README.

``make test-own-checks`` ran on the main build of the same final DEF and
GDS, and every case failed as it should (19 cases). Among them, the
integration check failed once on each bad copy of the hand-off GDS that
``tests/cases/integration_gds_case.py`` writes: on the copy whose page
buffer cell carries the abstract's 486 pins and 269 labels again
(``integration_gds_pins``) with ``integration_gds: FAIL 1 of 2 checks missed
(page buffer cell empty)``, and on the copies with one page buffer moved
0.27 um or left out (``integration_gds_moved``, ``integration_gds_missing``)
with the page buffer named.

Rule deck coverage
------------------

Sign-off runs the deck on 92 of the die's 459 windows for each draw; the
clips fit a grid of 27 x 17 windows over the die's box, about 9.8 x 9.7 um
each. Beside the record run's own draw, three more were run side by
side, each in a folder of its own:
``signoff run signoff/ocana_cmp.toml --only drc --seed N -j 3`` for N = 1,
2 and 3, on the GDS of the main build, which the stream of 9194b7c wrote
from the same final DEF. ``scripts/drc_windows.py`` summarized the four
runs into ``drc-windows-1.1.txt``, with each run's windows.

=============== ======= =============== ========= ==============================
Draw            Windows drc items       Markers   In rules that stock blocks
                                                  break (not judged)
=============== ======= =============== ========= ==============================
record run      92      3 of 3 pass     30,046    16 rules
seed 1          92      3 of 3 pass     30,450    16 rules
seed 2          92      3 of 3 pass     28,328    15 rules
seed 3          92      3 of 3 pass     30,487    15 rules
union           180                     52,739    16 rules
=============== ======= =============== ========= ==============================

The four draws cover 180 of the 459 windows (one window of seed 2 holds a
single cell at the notch edge and is counted with the window below it, so
the union may be 181). About 70 windows lie wholly in the notch, which
holds no metal of the block. Every marker of the four runs is in a rule class that
stock blocks break too; none is in another class, so nothing was left to fix
in the flow. By rule, each place counted once: GATE.S.1 121, LIG.S.4-5
7,868, M1.S.2 8,004, M1.S.4-5 16, M1.S.6 29, M4.S.3 48, M4.S.4 16, M4.S.5
1,020, M5.S.5 184, M6.S.3 10, M6.S.4 2, M8.S.8 609, V0.S.1 123, V1.S.4 269,
V5.M6.AUX.2 21,142, V7.M8.AUX.2 13,278. The seed runs started while the
M4.S.2 row was still on the pending list, and each noted that nothing
failed under it.

Against release 1.0's run of the same draw, M4.S.3 fell from 353 to 30
markers and M4.S.4 from 12 to 10 with the pins gone from the page buffer
cells; those rules are in the stock classes, and were not judged either
time.
