Release 1.7
===========

Release 1.7 is the word crossing repair of both blocks that chip integration
takes: ``ocana_cmp_crossing`` (cx-2) at 850 MHz, a metal-only change of the
interrupt test bit's layout, and ``ocana_cmp_1ghz_crossing`` (gcx-1) at
1 GHz, a functional change on new cells of release 1.5's layout (crossing
record). The runs were made in the working tree, with the locked originals
beside it so that sign-off's ``lock`` item was judged (sign-off printed
``signoff 1.6d``):

1. The machine's build folder was lost between sessions. At f93dab7, ``make
   irq-test-final`` and ``make grade-low-power-final`` rebuilt sp-final,
   irq-final and glp-final from synthesis at eight threads, each with its
   final DEF's sha256 unchanged (table below).
2. At 2e4cac7 the floorplan script's comment changed. ``make crossing-final``
   and ``make grade-crossing-final`` ran the floorplan stage of the ECO-ready
   layout and of release 1.5's layout again, and each wrote the same
   database, so no later stage ran. The floorplan stages of releases 1.1 to
   1.4 were not run again, since their script changed in a comment alone.
3. cx-1's first record run at 94e5e6f failed the equivalence item on
   ``u_ctrl_cdc`` and was stopped (crossing record). cx-2 at c1bca75 passed
   ``signoff run --only equiv``.
4. ``make grade-crossing-signoff SIGNOFF_OPTIONS=--record`` at c1bca75 ended
   SIGNOFF PASS, 30 passed, and ``grade-crossing-checks: PASS``.
5. ``make crossing-signoff SIGNOFF_OPTIONS=--record`` at 1b41449 ended
   SIGNOFF PASS, 30 passed, and ``crossing-checks: FAIL`` on the spare-cell
   check's flop reach alone, which the repair left at the interrupt test
   bit's 29.56 um.
6. At cd1ef33, the release commit, which adds these records, ``signoff run
   signoff/ocana_cmp_crossing.toml --release -j 8 --out
   build/signoff_release_crossing`` and then ``signoff run
   signoff/ocana_cmp_1ghz_crossing.toml --release -j 8 --out
   build/signoff_release_1ghz_crossing`` ran on the two builds, one at a
   time.
   Both ended SIGNOFF PASS, 31 passed, with record 17 of 17::

     SIGNOFF PASS ocana_cmp_crossing: 31 passed; not applicable: antenna, rebuilt, levels
     SIGNOFF PASS ocana_cmp_1ghz_crossing: 31 passed; not applicable: antenna, rebuilt, levels

   Faults 5 of 5 and 3 of 3 were caught, ``return_keeps_held_word`` among
   them. Mutants were 100% and 85% on both, survivors 95, 99 and 104; the
   1 GHz draw's survivor 13 of the record run is killed by the reset overlap
   test's core-reset check.
7. A clean clone at cd1ef33 ran ``.ci/run`` with an empty HOME beside the
   850 MHz release run: it passed in 685 s, with the benches of both
   repaired copies (16 of 16 items each).

====================================== =================================================================
Final DEF                              sha256
====================================== =================================================================
release 1.5 (glp-final), rebuilt       ``9283a5e5eb97a046a2c0b4edeaaff7c264a2b6413b94adef2b10c4fb7cc992a9``
release 1.6 base (sp-final), rebuilt   ``e056feab96df8ff53b0ac26ee74079be654c63276ebf6722ee4b09d2794deeb2``
release 1.6 change (irq-final)         ``269109718c657c06d083d62ff40419feb3a489dc5d9dbf5473ed621421b3f8a1``
release 1.7, 850 MHz (cx-2)            ``5e3a6b91f156c39e84db4d32110110c9175b7c246041af7fc7fbdd8d27d5a0db``
release 1.7, 1 GHz (gcx-1)             ``a93e0d4c0cbfa6b12cb417c52212d547387d10f91fb55eb9da347010da3192fe``
first 850 MHz trial (cx-1)             ``8bd47bc7c7a4304b60f635d781ea9bf43ca3d600cea0e8bb5eca2e79bb445699``
====================================== =================================================================
