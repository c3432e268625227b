Release 1.6
===========

Release 1.6 is the ECO-ready layout, ``ocana_cmp_spares`` (sp-final), and
the interrupt test bit made on it as a metal-only change,
``ocana_cmp_irq_test`` (irq-final); see the spares record and the interrupt
test bit's record. Its runs were made in the working tree, with the locked
originals beside it so that sign-off's ``lock`` item was judged:

1. The machine's build folder was lost between sessions. ``make
   spares-final`` rebuilt sp-final from synthesis at eight threads at
   a815971 in 11 minutes, and its final DEF kept the sha256 of the trial
   sp-t6b that the spares record names. ``make irq-test-final`` then ran the
   change's ECO stage on it, and ``make spares-handoff`` built the base's
   views (integration check PASS).
2. ``make irq-test-signoff SIGNOFF_OPTIONS=--record`` built the change's
   synthesis and views, ran the sign-off with the figures recorded in
   ``runs/signoff.csv`` and the change's own checks. The base's figures had
   been recorded by ``make spares-signoff SIGNOFF_OPTIONS=--record`` on the
   same layout (same sha256) before the build folder was lost; that run's
   log went with it.
3. ``make spares-checks`` ran the base's own checks.
4. At commit 2a31f12, which adds the recorded figures, ``signoff run
   signoff/ocana_cmp_spares.toml --release -j 8 --out
   build/signoff_release_spares`` and then ``signoff run
   signoff/ocana_cmp_irq_test.toml --release -j 8 --out
   build/signoff_release_irq_test`` ran on the two builds, one at a time.
5. A clean clone at 2a31f12 ran ``.ci/run`` with an empty HOME: it passed
   in 500 s.

The five released layouts were last rebuilt in the clone r15 at a815971,
where every final DEF kept its sha256; no stage script or setting that they
read changed after that.

====================================== =================================================================
Final DEF                              sha256
====================================== =================================================================
release 1.1, clone r15                 ``74d076dc181b013109cde2a2ee17fc6d46871dfca1f0d761b8c2f77700b69dd3``
release 1.2 (ECO), clone r15           ``a89fd4a9369bcb5d71d31b60bb5c57549db9c1686bdadd4fff7197a6a7e1b791``
release 1.3 (1 GHz grade), r15         ``62db84d1799803b5c679859b55414ce879620bb4bc18ad6b94c0dbc7681a4d8b``
release 1.4 (low power), r15           ``78aa15bfb12c4e20b4d5061b3b3bccd43e3ffe040de86e4e676a9be0c766f0de``
release 1.5 (1 GHz low power), r15     ``9283a5e5eb97a046a2c0b4edeaaff7c264a2b6413b94adef2b10c4fb7cc992a9``
release 1.6 base (sp-final)            ``80cf782eda7a2778b547a1b51ff92c92501c403f43ad3c4f64f8e1504840f2d6``
release 1.6 change (irq-final)         ``bffada0b1a27e69ed6a3cc969671f200b5e32011f0546e11a677b67fcd732e1a``
====================================== =================================================================

The change's record run
-----------------------

``make irq-test-signoff SIGNOFF_OPTIONS=--record`` exited 2, because the
spare-cell check failed on the reach that the change left::

  PASS  frozen       5 of 5 items passed, 152 s
  PASS  mutants      2 of 2 items passed, 1259 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       4 of 4 items passed, 323 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ocana_cmp_irq_test: 30 passed; not applicable: antenna, rebuilt, levels, record
  own-checks: PASS scan-shift fourstate port-skew vt-mix cell-count hold-buffers via0-check
  abstract_check: PASS
  aggressor_timing: PASS WNS filled/empty ps: func_slow setup 111.1/194.7, func_slow hold 20.2/38.1,
    func_fast setup 329.4/351.0, func_fast hold 5.2/13.9, ... func_slow setup held 70.0, ...
    reach           FAIL MISS  farthest free logic spare 33.13 um from a functional cell, limit 25.0 um
    flop reach      FAIL MISS  farthest free spare flop 38.39 um from a register of its clock, limit 25.0 um
  irq-test-checks: FAIL

The base's own checks
---------------------

``make spares-checks`` exited 2, on the V0 check::

  rule_check: PASS
  floorplan_check: PASS
  via0_check: FAIL 1 of 6981 V0s beside routed M1 have M1 past every side (37 s)
  own-checks: FAIL via0-check
  spare_check: PASS
  abstract_check: PASS
  aggressor_timing: PASS WNS filled/empty ps: func_slow setup 111.1/194.7, func_slow hold 21.9/38.2,
    func_fast setup 329.4/351.0, func_fast hold 7.3/14.0, ... func_slow setup held 70.0, ...
  spares-checks: FAIL

Both misses stand in ``signoff/pending``.

The base's release run
----------------------

It took 16 minutes and exited 0::

  PASS  drc          3 of 3 items passed, 928 s
          note: 30359 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 958 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       2 of 2 items passed, 132 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS ocana_cmp_spares: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The change's release run
------------------------

It exited 0::

  PASS  frozen       5 of 5 items passed, 346 s
  PASS  drc          3 of 3 items passed, 1789 s
          note: 30368 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 1867 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       4 of 4 items passed, 494 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS ocana_cmp_irq_test: 31 passed; not applicable: antenna, rebuilt, levels
