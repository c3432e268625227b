First routed layout and whole sign-off (route-1)
================================================

Commit fa11c65, ``make final`` (clock tree, routing, fill and GDS) on the
placement of that commit, then ``signoff run`` in full, both modes, every
corner, on a copy of the final DEF, GDS and synthesized netlist. The run
took 37 minutes and 8.9 GB.

The picture of this run showed the supply grid and the routing over the
placement, which hid the units and the page buffers, and was taken out. The
pictures of route-3 show the placement by unit, the clock trunks and the
congestion.

Result
------

Sign-off passed 27 checks and failed two::

    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  crossings    5 of 5 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    FAIL  drc          3 of 5 items passed
            fail rule/M4.S.2: 194 of 'Min. horizontal spacing between M4 : 40nm'
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...'
            note: the deck ran on 92 of the die's 459 windows
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for ocana_cmp

========================== ====================== ======================
Figure                     func                   shift
========================== ====================== ======================
Setup slack, SS            +129.5 ps              +1,019.3 ps
Setup slack, FF            +310.8 ps              +1,093.0 ps
Hold slack, FF             +1.0 ps                +1.0 ps
Hold slack, SS             +20.6 ps               +19.5 ps
========================== ====================== ======================

Clock latency 284 ps at SS, skew 14 ps, clock slew 26 ps, port skew 9 ps.
Power 69.8 mW on the workload (51.4 mW of it the eight page buffers at
their stated 4 mW plus Liberty), static IR drop 0.74% (5.2 mV). Placed
cells 35,987, die 263.68 x 164.80 um.

Diagnosis
---------

Every one of the 194 M4.S.2 markers lies 0.024 um or 0.048 um from the west
edge of a page buffer, between one of its M4 signal pins (0 to 0.024 um from
its edge) and one of its own M4 supply pins (from 0.048 um). The kit's
abstract of ``fakeram_256x128`` puts them 24 nm apart, and the deck draws
the black box's pins. No wire of the design is involved, so the item stands
in the pending list as a fault of the check, with a count of those markers
as the own check that stands in.

The V0.M1.AUX.3 marker lies on a router patch of M1 over a cell's V0 at
(57.53, 41.71). It stays open.

Hold at the fast corner read +1.0 ps in sign-off against +0.4 ps in the
flow. The routing ECO stage added after this run repairs hold to a 12 ps
margin (2,217 buffers) and clears the one clock trunk that had stepped onto
M4, which the rule check had counted.

The record check needs a first run with ``--record``, which the next whole
run makes.

Own checks on this layout
-------------------------

================================ ==================================================
Check                            Result
================================ ==================================================
Rule check (routed)              one trunk net with a 0.29 um M4 jog, others 0
Scan shift simulation            8 chains, 8,487 flops, all bits right at scan_out
Four-state simulation            no unknown control output after reset
SRAM clock lead, fast corner     54 to 73 ps (at least 50 required)
SLVT share                       0.7%
Routed standard cells            35,340 before the ECO, 70.7% of the planned 50,000
Timing with filled tracks        hold -97 ps (func SS), -119 ps (shift SS): fails
================================ ==================================================

Timing with the reserved tracks filled adds a wire on each of the 1,339
reserved tracks to a copy of the layout and times the coupling to them at
twice its value for setup and none for hold. The clock root,
``clknet_0_clk``, runs 256 um on M6 two tracks from a reserved one and
carries 23.8 fF of coupling to the bus wires, mostly from crossings, so the
capture clock of many hold paths slows by far more than their margin. The
bound is pessimistic (every bus wire switches against every victim edge),
but no margin of the current tree covers it. It stays open.
