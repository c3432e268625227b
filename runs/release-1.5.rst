Release 1.5
===========

Release 1.5 is the 1 GHz grade of the low-power layout,
``ocana_cmp_1ghz_low_power``: release 1.4's function laid out again from
synthesis at 1 GHz on release 1.3's constraints (see the record of the 1 GHz
low-power layout). Its runs were made in two clean clones of the repository,
each with the locked originals beside it so that sign-off's ``lock`` item
was judged:

1. Clone r15 was made at commit 15fee4e and brought forward to f25fb91 and
   then to 62139a9, the last commit that changes a stage script that
   releases 1.1 to 1.4 read (the routing ECO's wiring check and its repair,
   the tree stage's feed copy knob, the ECO's hold repair options, the
   stitch's rule at clock changes). At 15fee4e ``make final``, ``make
   eco``, ``make grade-final`` and ``make low-power-final`` built the four
   released layouts from synthesis, at f25fb91 ``make low-power-final``
   rebuilt the one layout whose stitch changed, and at 62139a9 the four
   targets ran again the stages whose inputs had changed. Each time the final
   DEFs kept their sha256. The floorplan check, whose reading
   of settings files changed, passed on the release 1.1, 1.3 and 1.4 layouts
   there. No script that a released level's sign-off run or hand-off reads
   changed, so their whole sign-offs were not run again.
2. Clone r15b was first made at commit c02ae4c. Its first ``make
   grade-low-power-signoff SIGNOFF_OPTIONS=--record`` reached sign-off's
   crossings item, which failed (``u_ctrl_cdc.u_valid_sync.stage1`` fed a
   scan lockup latch), and the run was stopped. After the stitch fix, a
   second run at f25fb91 stopped in the routing ECO on 1,796 spacing faults
   left by the wiring repair, and was stopped too. At 3f0ae6c, which holds
   the layout's settings as released, ``make grade-low-power-signoff
   SIGNOFF_OPTIONS=--record`` built the layout, its views with the
   integration check, the sign-off run with the figures recorded in
   ``runs/signoff.csv``, and the layout's own checks.
3. Clone r15b was brought forward to commit e8ea2c0, which adds those
   figures and this record. ``make grade-low-power-final`` then had nothing to do, and the
   final DEF kept its sha256. ``signoff run
   signoff/ocana_cmp_1ghz_low_power.toml --release -j 8 --out
   build/signoff_release_1ghz_low_power`` ran on the layout's build.

The whole sign-off runs took turns on one lock, so that only one ran at a
time; the layout stages ran beside them.

================================== =================================================================
Final DEF                          sha256
================================== =================================================================
release 1.1, clone r15             ``74d076dc181b013109cde2a2ee17fc6d46871dfca1f0d761b8c2f77700b69dd3``
release 1.2 (ECO), clone r15       ``a89fd4a9369bcb5d71d31b60bb5c57549db9c1686bdadd4fff7197a6a7e1b791``
release 1.3 (1 GHz grade), r15     ``62db84d1799803b5c679859b55414ce879620bb4bc18ad6b94c0dbc7681a4d8b``
release 1.4 (low power), r15       ``78aa15bfb12c4e20b4d5061b3b3bccd43e3ffe040de86e4e676a9be0c766f0de``
release 1.5 (1 GHz low power), r15b ``9283a5e5eb97a046a2c0b4edeaaff7c264a2b6413b94adef2b10c4fb7cc992a9``
================================== =================================================================

The first four equal those recorded for releases 1.1 to 1.4, so the changes
to the shared stage scripts left the released layouts as they were. The
working tree's own build of the 1 GHz low-power layout gave the same final
DEF as clone r15b.

Release 1.5, ``make grade-low-power-signoff SIGNOFF_OPTIONS=--record`` at 3f0ae6c
---------------------------------------------------------------------------------

It built the layout from synthesis, its views with the integration check,
the sign-off run and the layout's own checks in 60 minutes and exited 0::

  integration_gds: PASS 2 checks in build/ocana_cmp_1ghz_low_power/handoff/ocana_cmp.gds
  integration_check: PASS 5 layout checks, 60 timing rows at slow, typical, fast, ...
  PASS  crossings    5 of 5 items passed, 743 s
  PASS  power        4 of 4 items passed, 1760 s
  PASS  drc          3 of 3 items passed, 2138 s
          note: 30572 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 2197 s
          note: survivor 95 (control): ... u_gather.issue_header stuck at 1 ...
          note: survivor 99 (control): ... u_stat_cdc.dst_valid ...
          note: survivor 104 (control): ... u_lane1.u_control.input_state
  PASS  ir           2 of 2 items passed, 2299 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       2 of 2 items passed, 226 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ocana_cmp_1ghz_low_power: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  rule_check: PASS
  floorplan_check: PASS
  scan_shift_sim: PASS every chain shifts from scan_in to scan_out in the reported order (8 chains of 1077 to 1078 flops, ...)
  fourstate_sim: PASS 1677 clk and 789 hclk cycles checked after reset acted, no unknown control output; ...
  port_skew: PASS fast corner: page buffers 56.0 to 65.6 ps early (at least 51 ps), clk insertion 198.9 ps, ...
  vt_mix: PASS SLVT 1223 of 37369 standard cells, 3.27% against at most 28%
  cell_count: PASS 37369 routed standard cells, 94.0% of the planned 39765, 2396 short of the plan
  hold_buffers: PASS 2154 hold buffers classified: 226 scan, 0 page buffer outputs, 92 page buffer inputs, ...
  via0_check: PASS none of 7019 V0s beside routed M1 has M1 past every side (66 s)
  own-checks: PASS scan-shift fourstate port-skew vt-mix cell-count hold-buffers via0-check
  abstract_check: PASS
  aggressor_timing: PASS WNS filled/empty ps: func_slow setup 34.1/66.6, func_slow hold 25.4/38.9, ...
    func_fast hold 11.5/14.0, ... func_slow setup held 12.5, ...
  grade-low-power-checks: PASS

The sign-off figures: setup +65.4 ps in ``func`` at SS (``m_axis_tready``
into the gather) and +819.3 ps in ``shift``, hold +13.8 ps at FF and
+38.5 ps at SS, power 58.897 mW, static drop 0.58% on VDD and 0.66% on VSS,
32,585 synthesized cells, 8.0 bytes a cycle. The four goals are the limits'
throughput and die area and the layout's own power (at most 64.9 mW) and
routed standard cells (at most 39,765: 37,369). The two faults, a page buffer
gate that never opens and the raw limit compared at or over, were each caught
by the testbench. The mutants are 30 of 30 and 17 of 20 control mutants, the
survivors 95, 99 and 104 as in release 1.4's draw, whose proofs ``make
low-power-mutant-proofs`` ran on the same gated copy. A ``via0_check: FAIL``
line earlier in the log is the routing stage's listing of the one V0 that the
ECO then routes round, not an own check.

Release 1.5, ``--release`` at e8ea2c0
-------------------------------------

It took 40 minutes from when it took the lock and exited 0::

  PASS  crossings    5 of 5 items passed, 406 s
  PASS  power        4 of 4 items passed, 1541 s
  PASS  ir           2 of 2 items passed, 2087 s
  PASS  drc          3 of 3 items passed, 2178 s
  PASS  mutants      2 of 2 items passed, 2194 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       2 of 2 items passed, 216 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS ocana_cmp_1ghz_low_power: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Continuous integration
----------------------

``.ci/run`` passed in a clean clone of e8ea2c0 with an empty HOME in
765 s, beside the release run. It now also checks the 1 GHz low-power
layout's locked limits and design file; its function is release 1.4's copy,
which CI already runs.
