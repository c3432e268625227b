Interrupt test bit, a metal-only change (release 1.6)
=====================================================

The interrupt test bit (CTRL.IRQ_TEST) is made on the ECO-ready layout's
routed database as a metal-only change, ``ocana_cmp_irq_test``: nine spare
cells take the new logic, 22 nets are routed again, and no cell is added,
removed, moved or resized (specification, Release 1.6). The layout, irq-final,
comes from ``make irq-test-final`` at eight threads on sp-final's final
database at 14f829c, with the change file ``eco/irq_test/gates.tsv``. Its
final DEF has sha256 ``26910971...f8a1``. The first version of the stage,
which took the nearest spare of each kind, made irq-t6b on sp-t6b (DEF
``bffada0b...2e1a``); its figures are given below where they differ. The same
stage at four threads on sp-t2's database gave a byte-identical DEF twice, and
at eight threads the same DEF again, so the stage repeats at either count.

.. image:: irq_test_corner.png
   :width: 640

The corner that holds the change (``make irq-test-picture``): used spares red,
nets routed again green, free spares in their colours, other cells hidden.
``irq_test_nets.png`` shows the whole die with the corner marked.

Spares used
-----------

Each gate, in the order of the change file as its known drivers and loads
allow, takes the nearest free spare of its role to the centre of its drivers
and loads that is not the last free spare of its role within 25 um of some
functional cell, or of some register of its clock for a flop (specification,
Release 1.6). From the stage's report, with irq-t6b's nearest picks beside:

===================== ========== ======================== ======== =========================== ========
Gate                  Role       Spare                    Distance irq-t6b (nearest)           Distance
===================== ========== ======================== ======== =========================== ========
``read_current``      oai21      ``spare_ctrlcdc_oai21``  9.37 um  ``spare_ctrlcdc_oai21``     9.37 um
``read_previous``     oai21      ``spare_r6c0_oai21``     31.39 um ``spare_r4c0_oai21``        11.86 um
``write_data``        and2       ``spare_r4c0_and2``      22.90 um ``spare_regs_and2``         4.86 um
``write_mux``         ao22       ``spare_ctrlcdc_ao22``   6.63 um  ``spare_regs_ao22``         11.85 um
``irq_next``          or2        ``spare_ctrlcdc_or2``    19.44 um ``spare_regs_or2``          7.93 um
``irq_test``          hclk flop  ``spare_regs_flop_hclk`` 26.18 um ``spare_regs_flop_hclk``    13.59 um
``previous_next``     and2       ``spare_r6c0_and2``      29.08 um ``spare_r6c0_and2``         18.60 um
``irq_test_true``     inv        ``spare_r6c0_inv``       10.87 um ``spare_r6c0_inv``          10.87 um
``previous_irq_test`` hclk flop  ``spare_r6c0_flop_hclk`` 1.32 um  ``spare_r5c1_flop_hclk``    19.44 um
===================== ========== ======================== ======== =========================== ========

The pick passed over the register slave's own and2, ao22 and or2, each the
last of its kind within 25 um of some cell at the L's left edge, and took
spares of the groups ``ctrlcdc``, ``r4c0`` and ``r6c0`` around it, so the
gates sit up to 31.4 um from their drivers and loads against 19.4 um. For the
second hclk flop every free one was the last within reach of some hclk
register; ``spare_r6c0_flop_hclk`` left the fewest beyond it (19 of 312). Both
hclk flops stay in chain 0 with their scan links as the base has them. The
stage's wiring check found no open or broken net, check_drc no fault, and the
V0 check no V0 buried by the new routes (irq-t6b: three, routed again).

Paths of the change
-------------------

Slack in ps on the stage's extraction, setup at SS and hold at FF:

=================================== ========== ========= =========== ===================
End                                 Setup func Hold func Setup shift irq-t6b setup, hold
=================================== ========== ========= =========== ===================
``hrdata[2]``                       732.2      67.2      5,482.2     759.5, 63.5
``u_regs.irq`` D                    932.1      50.2      5,682.1     949.0, 28.5
``spare_r6c0_flop_hclk`` D          1,087.5    16.3      5,837.5
``spare_regs_flop_hclk`` D          1,024.7    29.2      5,774.7     1,050.7, 14.0
``spare_r5c1_flop_hclk`` D (irq-t6b)                                 1,083.9, 18.6
=================================== ========== ========= =========== ===================

The longer wires cost the change's paths 17 to 27 ps of setup out of more than
700 ps, and the worst hold at FF of the change is 16.3 ps against the stage's
10 ps target, so no delay spare was needed. The ``irq`` output path is the
base's (register to port), within its 1,250 ps budget. The whole layout's
worst slacks did not move.

Frozen item and sign-off
------------------------

The record run (``make irq-test-signoff SIGNOFF_OPTIONS=--record`` at
14f829c) ended SIGNOFF PASS, 30 passed; the release run's figures are in the
release 1.6 record. Sign-off's frozen item against sp-final's final DEF, from
the record run, with irq-t6b's against sp-t6b (first record run):

======================= ========= =======
Figure                  irq-final irq-t6b
======================= ========= =======
base layers changed     0         0
ports, pins, pin order  0, 0, 0   0, 0, 0
outline changed         0         0
cells added             0         0
cells removed           0         0
cells moved             0         0
cells resized           0         0
nets rerouted           339       1,162
======================= ========= =======

Sign-off counts 339 nets rerouted against the stage's 22 changed nets: it
counts every net whose wires differ from the base's, and the router's search
and repair moved wires of neighbouring nets in the windows that it routed
(irq-t6b, whose V0 repair routed nets again for three buried V0s, moved 1,162). No cell
moved. The record run's other figures: setup +199.1 ps (``func``) and
+994.3 ps (``shift``) at SS, hold +13.8 ps at FF and +37.2 ps at SS, power
55.186 mW, IR 0.52% on VDD, 38,720 placed cells, 32,275 synthesized cells in
the patched copy's synthesis, DRC 0 beyond the stock classes (30,364 stock
markers), mutants 100% and 85% (survivors 95, 99, 104), coverage 100% of
lines and branches, and the four faults caught (the two of the base,
IRQ_TEST not reaching ``irq`` and IRQ_TEST not read back after a write).

Own checks (``make irq-test-checks``, in the record run): rule check,
floorplan check, scan shift, four-state simulation, port skew (53.9 to
66.8 ps at FF), Vt mix, cell count, hold buffers (2,392), V0 check (none of
6,984 buried), abstract check and filled-track timing (setup +111.7 ps, held
+70.0 ps; hold +4.9 ps at FF and +15.8 ps at SS, both on
``spare_r6c0_flop_hclk`` D, the value before a write, whose D comes from the
and2 of its own group) passed. The spare-cell check failed on the hclk flop
reach that the change left::

  reach           PASS       farthest free logic spare 22.76 um from a functional cell, limit 25.0 um
  flop reach      FAIL MISS  farthest free spare flop 29.56 um from a register of its clock, limit 25.0 um
  used            PASS       9 spares used, 9 expected

19 of the 312 hclk registers lie beyond 25 um of the two hclk flops left
(``spare_r4c0_flop_hclk`` and ``spare_r5c1_flop_hclk``), the farthest
``u_regs.hresp`` at 29.56 um. On irq-t6b the nearest-spare pick had left
33.13 um for the logic kinds (and2) and 38.39 um for the hclk flops. An
analysis of sp-t6b's DEF (a scratch script, not committed) found that no two
of the base's four hclk flops can be taken with every hclk register left
within 25 um (27.2 um at best, taking ``r4c0`` and ``r6c0``); the pick, which
takes the flop that leaves the fewest registers beyond the reach, took
``regs`` first, since it kept the reach by itself, and then had no pair
that kept it. Meeting the flop reach after this change needs more hclk flops
in the base. Two bases with more (sp-t7, and sp-t9 with an hclk flop in each
hclk register's three nearest groups, on which the same change met the flop
reach at 23.92 um) missed the base's hold-buffer and cell targets (spares
record), so the miss stays open in ``signoff/pending``.
