Runs
====

Each row is one build of the flow from a clean checkout. Slack is in ps at
the slow corner (SS, 0.63 V, 100 C) in ``func`` with 5% OCV and the
specification's uncertainty. Before the clock tree, clocks are ideal. Area
counts standard cells, taps and macros. The record of each run gives the
paths, the diagnosis and what followed.

========== ======== ============ ======== ====== ========= =========== ===== ========== ======================
Run        Commit   Stage        WNS      TNS    Hold      Overflow    DRC   Area um2   Record
========== ======== ============ ======== ====== ========= =========== ===== ========== ======================
synth-1    882d4c4  synthesis    -4.1     -4.1   n/a       n/a         n/a   15,986     `First synthesis`_
place-1    882d4c4  placement    0 (+174) 0      +16.9     0           n/a   17,216     `First placement`_
========== ======== ============ ======== ====== ========= =========== ===== ========== ======================

Synthesis slack is taken with ideal clocks and fan-out wires, before any
repair. A WNS of 0 with the worst slack in brackets means that every
endpoint meets timing. Hold at placement is with ideal clocks. Overflow is
that of the global route run inside the placement stage.

.. _First synthesis: synth-1.rst
.. _First placement: place-1.rst
