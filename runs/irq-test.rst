Interrupt test bit, a metal-only change (release 1.6)
=====================================================

The interrupt test bit (CTRL.IRQ_TEST) is made on the ECO-ready layout's
routed database as a metal-only change, ``ocana_cmp_irq_test``: nine spare
cells take the new logic, 24 nets are routed again, and no cell is added,
removed, moved or resized (specification, Release 1.6). The layout, irq-final,
comes from ``make irq-test-final`` at eight threads on sp-final's final
database, with the change file ``eco/irq_test/gates.tsv``. Its final DEF has
sha256 ``bffada0b...2e1a``. The same stage at four threads on sp-t2's
database gave a byte-identical DEF twice, and at eight threads the same DEF
again, so the stage repeats at either count.

.. image:: irq_test_corner.png
   :width: 640

The corner that holds the change (``make irq-test-picture``): used spares red,
nets routed again green, free spares in their colours, other cells hidden.
``irq_test_nets.png`` shows the whole die with the corner marked.

Spares used
-----------

Each gate takes the nearest free spare of its role to the centre of its
drivers and loads, in the order of the change file. From the stage's report:

===================== ========== ======================== ==========
Gate                  Role       Spare                    Distance
===================== ========== ======================== ==========
``read_current``      oai21      ``spare_ctrlcdc_oai21``  9.37 um
``read_previous``     oai21      ``spare_r4c0_oai21``     11.86 um
``write_data``        and2       ``spare_regs_and2``      4.86 um
``write_mux``         ao22       ``spare_regs_ao22``      11.85 um
``irq_next``          or2        ``spare_regs_or2``       7.93 um
``irq_test``          hclk flop  ``spare_regs_flop_hclk`` 13.59 um
``previous_next``     and2       ``spare_r6c0_and2``      18.60 um
``irq_test_true``     inv        ``spare_r6c0_inv``       10.87 um
``previous_irq_test`` hclk flop  ``spare_r5c1_flop_hclk`` 19.44 um
===================== ========== ======================== ==========

The register slave's own group (``regs``) gave five of the nine, and the
groups ``r4c0``, ``r5c1``, ``r6c0`` and ``ctrlcdc`` around it the rest. Both
hclk flops stay in chain 0 with their scan links as the base has them. The
routing ECO's wiring check found no open or broken net, check_drc no fault,
and the V0 check three V0s buried by the new routes, whose nets were routed
again.

Paths of the change
-------------------

Slack in ps on the stage's extraction, setup at SS and hold at FF:

=================================== ========== ========= ===========
End                                 Setup func Hold func Setup shift
=================================== ========== ========= ===========
``hrdata[2]``                       759.5      63.5      5,509.5
``u_regs.irq`` D                    949.0      28.5      5,699.0
``spare_r5c1_flop_hclk`` D          1,083.9    18.6      5,833.9
``spare_regs_flop_hclk`` D          1,050.7    14.0      5,800.7
=================================== ========== ========= ===========

The ``irq`` output path is the base's (register to port), within its 1,250 ps
budget, and no delay spare was needed. The whole layout's worst slacks moved
by at most 0.1 ps.

Frozen item and sign-off
------------------------

The record run (``make irq-test-signoff SIGNOFF_OPTIONS=--record``) and the
release run (``signoff run signoff/ocana_cmp_irq_test.toml --release`` at
2a31f12) both ended SIGNOFF PASS, 30 and 31 passed (release 1.6 record).
Sign-off's frozen item against sp-final's final DEF, from the record run:

======================= =========
Figure                  irq-final
======================= =========
base layers changed     0
ports, pins, pin order  0, 0, 0
outline changed         0
cells added             0
cells removed           0
cells moved             0
cells resized           0
nets rerouted           1,162
======================= =========

Sign-off counts 1,162 nets rerouted against the stage's 24 changed nets: it
counts every net whose wires differ from the base's, and the router's
search and repair moved wires of neighbouring nets in the windows that it
routed. No cell moved. The record run's other figures: setup +199.1 ps
(``func``) and +994.3 ps (``shift``) at SS, hold +13.8 ps at FF and
+38.0 ps at SS, power 55.185 mW, IR 0.52% on VDD, 38,720 placed cells,
32,275 synthesized cells in the patched copy's synthesis, mutants 100% and
85% (survivors 95, 99, 104), coverage 100% of lines and branches, and the
four faults caught (the two of the base, IRQ_TEST not reaching ``irq`` and
IRQ_TEST not read back after a write).

Own checks (``make irq-test-checks``, in the record run): rule check,
floorplan check, scan shift, four-state simulation, port skew (53.9 to
66.8 ps at FF), Vt mix, cell count, hold buffers (2,392), V0 check (0 buried
of 6,983), abstract check and filled-track timing (setup +111.1 ps, held
+70.0 ps; hold +5.2 ps at FF on ``spare_regs_flop_hclk`` D, +20.2 ps at SS)
passed. The spare-cell check failed on the reach that the change left::

  reach           FAIL MISS  farthest free logic spare 33.13 um from a functional cell, limit 25.0 um
  flop reach      FAIL MISS  farthest free spare flop 38.39 um from a register of its clock, limit 25.0 um
  used            PASS       9 spares used, 9 expected

An analysis of sp-final's DEF after the record run (a scratch script, not
committed) found that a pick that weighs the reach left behind would have
kept every logic kind within 22.1 um, with spares up to 30 um from the
gates' drawn places, but that no two of the base's four hclk spare flops can
be taken and leave every hclk register within 25 um (27.2 um at best).
The hclk reach after a change that takes two hclk flops therefore needs more
hclk spare flops in the base; sp-t7 tried that with a second group beside
the register slave and missed its own hold-buffer and cell targets.
