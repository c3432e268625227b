Release 1.6
===========

Release 1.6 is the ECO-ready layout, ``ocana_cmp_spares`` (sp-final), and
the interrupt test bit made on it as a metal-only change,
``ocana_cmp_irq_test`` (irq-final); see the spares record and the interrupt
test bit's record. It was first released at 2a31f12 (sp-t6b and irq-t6b,
below), with the base's buried V0 and the change's reach open. Both layouts
were made again since: the routing ECO now checks the V0s again after its V0
repair, and the change's stage picks spares that keep each kind's reach.
The runs of the second release were made in the working tree and in a clean
clone, with the locked originals beside them so that sign-off's ``lock`` item
was judged (sign-off printed ``signoff 1.6d``):

1. The machine's build folder was lost between sessions. At 2e9d0f8,
   ``make spares-final`` rebuilt sp-t6b from synthesis at eight threads in
   11 minutes with its final DEF's sha256 unchanged, and ``make
   irq-test-final`` rebuilt irq-t6b with its sha256 unchanged.
2. Trial sp-t9 (spares record) ran in a copy of the tree with one more rule
   in the spare stage; it was not kept.
3. At 14f829c, ``make irq-test-final`` built sp-final from synthesis and
   irq-final on it at eight threads. sp-final's cells and places are
   sp-t6b's; only routes differ.
4. A clean clone, r16, at 14f829c ran ``make final eco grade-final
   low-power-final grade-low-power-final`` from an empty build folder, since
   the routing ECO's script and stamp changed: every released final DEF
   kept its sha256 (table below). The new V0 rounds run only where a
   layout's settings ask for them, and no released layout's do. No script
   that a released level's sign-off or hand-off reads changed, so their
   whole sign-offs were not run again. In r16, ``make handoff`` and then
   ``make test-own-checks`` (with sp-final's record run as the power case's
   run) found that every case failed as it should.
5. ``make spares-signoff SIGNOFF_OPTIONS=--record`` at 14f829c ended
   SIGNOFF PASS, 29 passed, and ``spares-checks: PASS``: every own check of
   the base passed. Its recorded figures equalled sp-t6b's, so
   ``runs/signoff.csv`` did not change.
6. ``make irq-test-signoff SIGNOFF_OPTIONS=--record`` at 14f829c ended
   SIGNOFF PASS, 30 passed, and ``irq-test-checks: FAIL`` on the spare-cell
   check's flop reach alone (below). It wrote three changed figures to
   ``runs/signoff.csv`` (power 55.1856 mW, setup 0.199144 ns, wire length
   321,707 um).
7. At 975267a, the release commit, which adds these records, ``signoff run
   signoff/ocana_cmp_spares.toml --release -j 8 --out
   build/signoff_release_spares`` and then ``signoff run
   signoff/ocana_cmp_irq_test.toml --release -j 8 --out
   build/signoff_release_irq_test`` ran on the two builds, one at a time.
8. A clean clone at 975267a ran ``.ci/run`` with an empty HOME beside the
   release runs: it passed in 268 s.

====================================== =================================================================
Final DEF                              sha256
====================================== =================================================================
release 1.1, clone r16                 ``74d076dc181b013109cde2a2ee17fc6d46871dfca1f0d761b8c2f77700b69dd3``
release 1.2 (ECO), clone r16           ``a89fd4a9369bcb5d71d31b60bb5c57549db9c1686bdadd4fff7197a6a7e1b791``
release 1.3 (1 GHz grade), r16         ``62db84d1799803b5c679859b55414ce879620bb4bc18ad6b94c0dbc7681a4d8b``
release 1.4 (low power), r16           ``78aa15bfb12c4e20b4d5061b3b3bccd43e3ffe040de86e4e676a9be0c766f0de``
release 1.5 (1 GHz low power), r16     ``9283a5e5eb97a046a2c0b4edeaaff7c264a2b6413b94adef2b10c4fb7cc992a9``
release 1.6 base (sp-final)            ``e056feab96df8ff53b0ac26ee74079be654c63276ebf6722ee4b09d2794deeb2``
release 1.6 change (irq-final)         ``269109718c657c06d083d62ff40419feb3a489dc5d9dbf5473ed621421b3f8a1``
first 1.6 base (sp-t6b), 2a31f12       ``80cf782eda7a2778b547a1b51ff92c92501c403f43ad3c4f64f8e1504840f2d6``
first 1.6 change (irq-t6b), 2a31f12    ``bffada0b1a27e69ed6a3cc969671f200b5e32011f0546e11a677b67fcd732e1a``
====================================== =================================================================

The record runs
---------------

The base's, at 14f829c::

  PASS  drc          3 of 3 items passed, 1039 s
          note: 30359 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 1086 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       2 of 2 items passed, 108 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ocana_cmp_spares: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  own-checks: PASS scan-shift fourstate port-skew vt-mix cell-count hold-buffers via0-check
  spare_check: PASS
  abstract_check: PASS
  aggressor_timing: PASS WNS filled/empty ps: func_slow setup 111.1/194.7, func_slow hold 21.9/38.2,
    func_fast setup 329.4/351.0, func_fast hold 7.3/14.0, ... func_slow setup held 70.0, ...
  spares-checks: PASS

The change's, at 14f829c, which exited 2 on the spare-cell check::

  PASS  frozen       5 of 5 items passed, 126 s
  PASS  mutants      2 of 2 items passed, 1106 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       4 of 4 items passed, 207 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ocana_cmp_irq_test: 30 passed; not applicable: antenna, rebuilt, levels, record
  own-checks: PASS scan-shift fourstate port-skew vt-mix cell-count hold-buffers via0-check
  aggressor_timing: PASS WNS filled/empty ps: func_slow setup 111.7/194.7, func_slow hold 15.8/38.2,
    func_fast setup 329.4/351.0, func_fast hold 4.9/14.0, ... func_slow setup held 70.0, ...
    reach           PASS       farthest free logic spare 22.76 um from a functional cell, limit 25.0 um
    flop reach      FAIL MISS  farthest free spare flop 29.56 um from a register of its clock, limit 25.0 um
  irq-test-checks: FAIL

The miss stands in ``signoff/pending``.

The base's release run
----------------------

At 975267a it exited 0::

  PASS  drc          3 of 3 items passed, 904 s
          note: 30359 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 956 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       2 of 2 items passed, 134 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS ocana_cmp_spares: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The change's release run
------------------------

At 975267a it exited 0::

  PASS  frozen       5 of 5 items passed, 128 s
  PASS  drc          3 of 3 items passed, 1208 s
          note: 30364 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 1247 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       4 of 4 items passed, 315 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS ocana_cmp_irq_test: 31 passed; not applicable: antenna, rebuilt, levels

The first release
-----------------

At 2a31f12 the release runs of sp-t6b and irq-t6b ended SIGNOFF PASS, 30 and
31 passed, record 17 of 17 each, and CI passed in a clean clone in 500 s.
Their own checks then failed on sp-t6b's one buried V0 and on the reach that
irq-t6b left (33.13 um for the logic kinds, 38.39 um for the hclk flops);
the interrupt test bit's and the spares records give both.
