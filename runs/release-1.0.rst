Release 1.0
===========

Release 1.0 is commit c5f7f7a, the design of route-3. Both release runs were
made from one clean checkout of it, with ``build/`` empty at the start:

1. ``make signoff SIGNOFF_OPTIONS=--record THREADS=8``: the flow from
   synthesis to the GDS, the hand-off views with the integration check, the
   whole sign-off run with ``--record``, and the project's own checks. It
   took 51 minutes and exited 0. Its record is route-3.
2. ``signoff run signoff/ocana_cmp.toml --release -j 8`` in the same
   checkout, on the layout that the first run built. It took 35 minutes and
   exited 1.

Last lines of the first run's sign-off::

  OPEN  drc          3 of 4 items passed, 1984 s
          fail rule/M4.S.2: 160 of 'Min. horizontal spacing between M4 : 40nm' ...
  PASS  mutants      2 of 2 items passed, 2041 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN ocana_cmp (not signed off): 26 passed; open: drc; not applicable: lock,
  frozen, antenna, rebuilt, levels, faults, record

and of its own checks::

  own-checks: PASS scan-shift fourstate port-skew vt-mix cell-count hold-buffers via0-check
  abstract_check: PASS
  aggressor_timing: PASS WNS filled/empty ps: func_slow setup 83.3/121.7, ...
  macro_pin_markers: PASS, 0 M4.S.2 markers outside the pin bands

Last lines of the release run::

  FAIL  drc          3 of 4 items passed, 2018 s
          fail rule/M4.S.2: 160 of 'Min. horizontal spacing between M4 : 40nm' ...
          [open: tool: every marker lies between an M4 signal pin ...]
  PASS  mutants      2 of 2 items passed, 2068 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL ocana_cmp (not signed off): 27 passed; failed: drc; not applicable:
  lock, frozen, antenna, rebuilt, levels, faults

The release bars allow no open row, so the M4.S.2 ``tool:`` row, which the
record run reports as open, fails the release run. Every other check
passes, and the recorded figures agree with the run (``record``, 17 of
17). ``lock`` was not applicable because the clean checkout stands alone,
without the folder of the locked originals; the limits file of the
repository is the locked one.

The block is therefore not signed off. The open row is a fault of the
check: the kit's abstract of the page buffer puts its own M4 signal and
supply pins 24 nm apart against a 40 nm rule, and no wire of the block is
involved. ``make macro-pin-markers`` finds 0 of the 160 markers outside
those pin bands.
