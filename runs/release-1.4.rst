Release 1.4
===========

Release 1.4 is the low-power layout of release 1.2, ``ocana_cmp_low_power``:
release 1.2's function with its page buffer clocks gated, laid out again
from synthesis at 850 MHz (see the low-power record). Its runs were made in
two clean clones of the repository, each with the locked originals beside
it so that sign-off's ``lock`` item was judged:

1. Clone r14 was made at commit ccb14ba, the last commit that changes a
   stage script or setting that releases 1.1 to 1.3 read (the tree stage's
   gated page buffers and its ``cts_options`` and ``macro_feed_root`` knobs,
   and the ``clock_leaf_layers`` knob of the clock layers). ``make
   signoff`` built release 1.1 from its sources and signed it off, ``make
   eco-signoff`` built the raw-limit ECO of release 1.2 on it and signed
   that off, and ``make grade-signoff`` built the 1 GHz grade and signed it
   off.
2. Clone r14b was made at commit f5d7231, which holds the low-power
   layout's settings as released. ``make low-power-signoff
   SIGNOFF_OPTIONS=--record`` built the layout, its views with the
   integration check, the sign-off run with the figures recorded in
   ``runs/signoff.csv``, and the layout's own checks.
3. Clone r14b was brought forward to commit 8946e17, which adds those
   figures. ``make low-power-final`` then had nothing to do, and the final
   DEF kept its sha256. ``signoff run signoff/ocana_cmp_low_power.toml
   --release -j 8 --out build/signoff_release_low_power`` ran on the
   layout's build.
4. Clone r14 was brought forward to commit eab20dc, which holds every stage
   input of release 1.4 and the low-power record. ``make final eco
   grade-final`` then had nothing to do, and the three release DEFs kept
   their sha256. ``make test-own-checks`` ran there, where release 1.1's
   views and sign-off run stand, and every case failed as it should (the
   new ones: more hold buffers than allowed, a cut-off power table).

The whole sign-off runs took turns on one lock, so that only one ran at a
time; the layout stages ran beside them.

================================ =================================================================
Final DEF                        sha256
================================ =================================================================
release 1.1, clone r14           ``74d076dc181b013109cde2a2ee17fc6d46871dfca1f0d761b8c2f77700b69dd3``
release 1.2 (ECO), clone r14     ``a89fd4a9369bcb5d71d31b60bb5c57549db9c1686bdadd4fff7197a6a7e1b791``
release 1.3 (1 GHz grade), r14   ``62db84d1799803b5c679859b55414ce879620bb4bc18ad6b94c0dbc7681a4d8b``
release 1.4 (low power), r14b    ``78aa15bfb12c4e20b4d5061b3b3bccd43e3ffe040de86e4e676a9be0c766f0de``
================================ =================================================================

The first three equal those recorded for releases 1.1, 1.2 and 1.3, so the
changes to the shared stage scripts left the released layouts as they were.
The working tree's own build of the low-power layout gave the same final DEF
as clone r14b.

Release 1.1, ``make signoff`` at ccb14ba
----------------------------------------

It took 47 minutes and exited 0::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS ocana_cmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  rule_check: PASS
  floorplan_check: PASS
  own-checks: PASS scan-shift fourstate port-skew vt-mix cell-count hold-buffers via0-check
  abstract_check: PASS
  aggressor_timing: PASS WNS filled/empty ps: func_slow setup 83.3/121.7, func_slow hold 30.2/39.1, ...

Release 1.2, ``make eco-signoff`` at ccb14ba
--------------------------------------------

It took 45 minutes and exited 0::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS ocana_cmp_raw_limit: 31 passed; not applicable: antenna, rebuilt, levels
  own-checks: PASS scan-shift fourstate port-skew vt-mix cell-count hold-buffers via0-check
  aggressor_timing: PASS WNS filled/empty ps: func_slow setup 85.4/120.8, func_slow hold 26.2/39.1, ...
  eco-checks: PASS

Release 1.3, ``make grade-signoff`` at ccb14ba
----------------------------------------------

It built the grade from synthesis, its views, the sign-off run and the
grade's own checks in 61 minutes, part of it waiting for the lock. It exited
2, as release 1.3's record run did, because the grade's one open reading of
the filled-track check fails::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS ocana_cmp_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  own-checks: PASS scan-shift fourstate port-skew vt-mix cell-count hold-buffers via0-check
  aggressor_timing: FAIL negative slack in func_slow setup with the shared clock path held; WNS filled/empty
    ps: func_slow setup 12.5/64.8, func_slow hold 22.1/39.3, ... func_slow setup held -46.7, ...
  grade-checks: FAIL

Release 1.4, ``make low-power-signoff SIGNOFF_OPTIONS=--record`` at f5d7231
---------------------------------------------------------------------------

It built the layout from synthesis, its views with the integration check,
the sign-off run and the layout's own checks in 73 minutes, part of it
waiting for release 1.2's sign-off to free the lock. It exited 2, because
one own check failed::

  integration_gds: PASS 2 checks in build/ocana_cmp_low_power/handoff/ocana_cmp.gds
  integration_check: PASS 5 layout checks, 60 timing rows at slow, typical, fast, ...
  PASS  power        4 of 4 items passed, 881 s
  PASS  drc          3 of 3 items passed, 1683 s
  PASS  mutants      2 of 2 items passed, 1705 s
          note: survivor 95 (control): ... u_gather.issue_header stuck at 1 ...
          note: survivor 99 (control): ... u_stat_cdc.dst_valid ...
          note: survivor 104 (control): ... u_lane1.u_control.input_state
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       2 of 2 items passed, 209 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ocana_cmp_low_power: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  rule_check: PASS
  floorplan_check: PASS
  scan_shift_sim: PASS every chain shifts from scan_in to scan_out in the reported order (8 chains of 1077 to 1078 flops, ...)
  fourstate_sim: PASS 1677 clk and 789 hclk cycles checked after reset acted, no unknown control output; ...
  port_skew: PASS fast corner: page buffers 52.5 to 64.3 ps early (at least 51 ps), clk insertion 198.8 ps, ...
  vt_mix: PASS SLVT 240 of 37726 standard cells, 0.64% against at most 28%
  cell_count: PASS 37726 routed standard cells, 98.8% of the planned 38201, 475 short of the plan
  hold_buffers: FAIL 2459 hold buffers, more than the 1500 allowed: 259 scan, 150 page buffer outputs, ...
  via0_check: PASS none of 6937 V0s beside routed M1 has M1 past every side (69 s)
  own-checks: FAIL hold-buffers
  abstract_check: PASS
  aggressor_timing: PASS WNS filled/empty ps: func_slow setup 123.9/152.2, func_slow hold 21.5/39.5, ...
    func_fast hold 7.4/14.4, ... func_slow setup held 101.8, ...
  low-power-checks: FAIL

The failing check stands in ``signoff/pending``; the low-power record gives
its cause and the attempts on it. The four goals are the limits'
throughput and die area and the layout's own power (at most 59.0 mW:
55.18 mW) and routed standard cells (at most 38,201: 37,726). The two faults,
a page buffer gate that never opens and the raw limit compared at or over,
were each caught by the testbench.

Release 1.4, ``--release``
--------------------------

It took 29 minutes from when it took the lock and exited 0::

  PASS  power        4 of 4 items passed, 1061 s
  PASS  ir           2 of 2 items passed, 1594 s
  PASS  drc          3 of 3 items passed, 1655 s
          note: 30503 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 1703 s
          note: survivor 95 (control): ... u_gather.issue_header stuck at 1 ...
          note: survivor 99 (control): ... u_stat_cdc.dst_valid ...
          note: survivor 104 (control): ... u_lane1.u_control.input_state ...
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       2 of 2 items passed, 232 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS ocana_cmp_low_power: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Sign-off's figures of the low-power layout: power 55.18 mW on the sustained
workload at 850 MHz (release 1.2: 69.64 mW), setup +144.4 ps in func at SS
(shift +996.1 ps), hold +13.8 ps at FF and +38.1 ps at SS, static IR drop
0.50% on VDD (3.53 mV), 32,685 synthesized and 37,726 routed standard
cells, 8 bytes a cycle. The page buffers' share of the power is an estimate
on their typical-only view.

Release 1.4 is signed off by sign-off, and every own check of its layout
passes but the hold-buffer count (2,459 against at most 1,500), which
stands in ``signoff/pending``. Release 1.2 stays the 850 MHz block that chip
integration takes.
