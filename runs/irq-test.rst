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
