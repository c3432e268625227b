Release 1.2
===========

Release 1.2 is release 1.1 with the RAW_LIMIT register, made as an
engineering change on release 1.1's final database. Its runs were made in
one clean clone of the repository, with the locked originals beside it so
that sign-off's ``lock`` item was judged:

1. The clone was made at commit 6624219, and ``make signoff`` built release
   1.1 from its sources and signed it off.
2. The clone was brought forward to commit 92af11e, which adds the ECO and
   changes no input of release 1.1's stages. ``make final`` then had nothing
   to do, and the final DEF kept its sha256.
3. ``make eco``, ``make eco-handoff`` and
   ``make eco-signoff SIGNOFF_OPTIONS=--record`` built the ECO layout, its
   views and its sign-off with the figures recorded in ``runs/signoff.csv``.
4. The clone was brought forward to commit 2e4efa3, which adds those
   figures and the documents, and ``signoff run
   signoff/ocana_cmp_raw_limit.toml --release`` ran on the same build.

================================ =================================================================
Final DEF                        sha256
================================ =================================================================
release 1.1, c5f7f7a and 9194b7c ``74d076dc181b013109cde2a2ee17fc6d46871dfca1f0d761b8c2f77700b69dd3``
release 1.1, in this clone       ``74d076dc181b013109cde2a2ee17fc6d46871dfca1f0d761b8c2f77700b69dd3``
release 1.2 (ECO), in this clone ``a89fd4a9369bcb5d71d31b60bb5c57549db9c1686bdadd4fff7197a6a7e1b791``
================================ =================================================================

The ECO gave the same final DEF in the working tree as in the clone.

Release 1.1, ``make signoff``
-----------------------------

::

  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS ocana_cmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  rule_check: PASS
  floorplan_check: PASS
  own-checks: PASS scan-shift fourstate port-skew vt-mix cell-count hold-buffers via0-check
  abstract_check: PASS
  aggressor_timing: PASS WNS filled/empty ps: func_slow setup 83.3/121.7, func_slow hold 30.2/39.1,
    func_fast setup 289.8/311.3, func_fast hold 12.4/14.3, ...

Release 1.2, ``make eco-signoff SIGNOFF_OPTIONS=--record``
----------------------------------------------------------

::

  PASS  frozen       7 of 7 items passed, 386 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       1 of 1 items passed, 568 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ocana_cmp_raw_limit: 30 passed; not applicable: antenna, rebuilt, levels, record
  integration_check: PASS 5 layout checks, 60 timing rows at slow, typical, fast, tolerance 2% of the path or 3 ps
  rule_check: PASS
  floorplan_check: PASS
  own-checks: PASS scan-shift fourstate port-skew vt-mix cell-count hold-buffers via0-check
  eco-checks: PASS

Release 1.2, ``--release``
--------------------------

Run at commit 2e4efa3, the release commit (``--out
build/signoff_release_raw_limit``)::

  PASS  drc          3 of 3 items passed, 2412 s
  PASS  mutants      2 of 2 items passed, 2441 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       1 of 1 items passed, 607 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS ocana_cmp_raw_limit: 31 passed; not applicable: antenna, rebuilt, levels

The commits after 2e4efa3 change only documents and records: the README,
this record, and a table of the interface document whose layout was
malformed.

What each run does not cover is listed in the ECO's record.
