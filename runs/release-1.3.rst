Release 1.3
===========

Release 1.3 is the 1 GHz grade of release 1.2, ``ocana_cmp_1ghz``: release
1.2's function laid out again from synthesis with the core clock at
1,000 ps (see the grade's record). Its runs were made in one clean clone of
the repository, with the locked originals beside it so that sign-off's
``lock`` item was judged:

1. The clone was made at commit 3f8e88f. ``make signoff`` built release 1.1
   from its sources and signed it off, and ``make eco-signoff`` built the
   raw-limit ECO of release 1.2 on it and signed that off.
2. The clone was brought forward to commit 504710e, which adds the grade's
   settings and changes no input of release 1.1's or the ECO's stages.
   ``make grade-signoff SIGNOFF_OPTIONS=--record`` built the grade, its views
   and its sign-off with the figures recorded in ``runs/signoff.csv``, and
   ran the grade's own checks.
3. The clone was brought forward to commit f9f0522, which adds those
   figures. ``make final eco`` then had nothing to do, and both release
   DEFs kept their sha256. ``signoff run signoff/ocana_cmp_1ghz.toml
   --release -j 8 --out build/signoff_release_1ghz`` ran on the grade's
   build.

================================ =================================================================
Final DEF                        sha256
================================ =================================================================
release 1.1, in this clone       ``74d076dc181b013109cde2a2ee17fc6d46871dfca1f0d761b8c2f77700b69dd3``
release 1.2 (ECO), in this clone ``a89fd4a9369bcb5d71d31b60bb5c57549db9c1686bdadd4fff7197a6a7e1b791``
release 1.3 (1 GHz grade)        ``62db84d1799803b5c679859b55414ce879620bb4bc18ad6b94c0dbc7681a4d8b``
================================ =================================================================

The first two equal those of releases 1.1 and 1.2. Trial 4 of the grade
record, run by hand on the working tree's routed layout, gave the same
routing ECO figures as the clone's make run of the grade.

``.ci/run`` passed in 709 s in a clean clone of f9f0522 with an empty
``HOME``.

Release 1.1, ``make signoff`` at 3f8e88f
----------------------------------------

It took 70 minutes and exited 0::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS ocana_cmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  rule_check: PASS
  own-checks: PASS scan-shift fourstate port-skew vt-mix cell-count hold-buffers via0-check
  abstract_check: PASS
  aggressor_timing: PASS WNS filled/empty ps: func_slow setup 83.3/121.7, func_slow hold 30.2/39.1, ...

Release 1.2, ``make eco-signoff`` at 3f8e88f
--------------------------------------------

It took 82 minutes and exited 0::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS ocana_cmp_raw_limit: 31 passed; not applicable: antenna, rebuilt, levels
  own-checks: PASS scan-shift fourstate port-skew vt-mix cell-count hold-buffers via0-check
  aggressor_timing: PASS WNS filled/empty ps: func_slow setup 85.4/120.8, func_slow hold 26.2/39.1, ...
  eco-checks: PASS

Release 1.3, ``make grade-signoff SIGNOFF_OPTIONS=--record`` at 504710e
-----------------------------------------------------------------------

It built the grade from synthesis, its views with the integration check,
the sign-off run and the grade's own checks, in 58 minutes. It exited 2,
because one own check failed::

  integration_gds: PASS 2 checks in build/ocana_cmp_1ghz/handoff/ocana_cmp.gds
  integration_check: PASS 5 layout checks, 60 timing rows at slow, typical, fast, ...
  PASS  drc          3 of 3 items passed, 2350 s
          note: 29756 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 2410 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ocana_cmp_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  rule_check: PASS
  floorplan_check: PASS
  scan_shift_sim: PASS every chain shifts from scan_in to scan_out in the reported order (8 chains of 1077 to 1078 flops, ...)
  fourstate_sim: PASS 1677 clk and 789 hclk cycles checked after reset acted, no unknown control output; ...
  port_skew: PASS fast corner: page buffers 56.3 to 64.1 ps early (at least 50 ps), clk insertion 171.4 ps, ...
  vt_mix: PASS SLVT 945 of 39766 standard cells, 2.38% against at most 28%
  cell_count: PASS 39766 routed standard cells, 79.5% of the planned 50000, 10234 short of the plan
  hold_buffers: PASS 4312 hold buffers classified: 1847 scan, 305 page buffer outputs, 296 page buffer inputs, ...
  via0_check: PASS none of 7471 V0s beside routed M1 has M1 past every side (75 s)
  own-checks: PASS scan-shift fourstate port-skew vt-mix cell-count hold-buffers via0-check
  abstract_check: PASS
  aggressor_timing: FAIL negative slack in func_slow setup with the shared clock path held; WNS filled/empty
    ps: func_slow setup 12.5/64.8, func_slow hold 22.1/39.3, func_fast setup 180.5/198.7, func_fast hold
    9.8/14.4, ... func_slow setup held -46.7, ...
  grade-checks: FAIL

The failing reading is listed in ``signoff/pending``; the grade record gives
its cause and the attempts on it.

Release 1.3, ``--release`` at f9f0522
-------------------------------------

It took 43 minutes and exited 0::

  PASS  ir           2 of 2 items passed, 2384 s
  PASS  drc          3 of 3 items passed, 2521 s
          note: 29756 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 2550 s
          note: survivor 95 (control): ... u_gather.issue_header stuck at 1 ...
          note: survivor 99 (control): ... u_stat_cdc.dst_valid ...
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS ocana_cmp_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off's figures of the grade: setup +71.8 ps in func at SS (shift
+829.3 ps), hold +14.1 ps at FF and +38.7 ps at SS, static IR drop 0.75% on
VDD (5.25 mV), power 76.3 mW in the sustained workload at 1 GHz, 32,713
synthesized cells, 8 bytes a cycle.

