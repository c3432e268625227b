Routing ECO and second whole sign-off (route-2)
===============================================

Commit 8829ac3, ``make final`` from a clean build with the routing ECO stage,
then ``signoff run signoff/ocana_cmp.toml --record`` in full, both modes, every
corner. The run took 35 minutes. Later commits change no layout: a rebuild
at 4, 6 and 8 threads gave a byte-identical final DEF.

The picture of this run showed the supply grid and the routing over the
placement, which hid the units and the page buffers, and was taken out. The
pictures of route-3 show the placement by unit, the clock trunks and the
congestion.

What changed
------------

After route-1 the routing ECO stage was added. It repairs hold to a 12 ps
margin at the fast corner with extracted parasitics (2,217 buffers, all LVT)
and moves the one clock trunk that had stepped onto M4 (``clknet_3_1__f_clk``,
0.29 um between two M5 wires) back to M6, by routing it again around a short
M4 blockage that is removed afterwards. The trunk had hopped on M4 because
the M6 track it used meets a power stack's M6 landing, and the tracks beside
it are reserved or closed to trunks.

Result
------

::

    PASS  equiv, rtl, structure, crossings, lvs, routing, grid, placement, macros
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  bench, coverage, mutants, power, ir, goals
    OPEN  drc          3 of 5 items passed, 2059 s
            fail rule/M4.S.2: 194 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' [open: ...]
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ocana_cmp (not signed off): 27 passed; open: drc

================================ ================== ==================
Figure                           route-1            route-2
================================ ================== ==================
Setup slack, func SS             +129.5 ps          +129.5 ps
Setup slack, shift SS            +1,019.3 ps        +1,019.3 ps
Hold slack, FF (both modes)      +1.0 ps            +12.8 ps
Hold slack, SS (both modes)      +20.6 ps           +34.2 ps
Clock latency, skew, slew (SS)   284, 14, 26 ps     284, 14, 26 ps
Port skew                        9.1 ps             9.2 ps
Power, workload                  69.8 mW            70.1 mW
Static IR drop                   0.74%              0.74%
Placed standard cells            35,987             38,204
Router violations                0                  0
Deck markers (92 of 459 windows) 195                195
Trunk wire off M5/M6             1                  0
================================ ================== ==================

The deck's markers are the same as in route-1: 194 between the page buffers'
own pins, which ``make macro-pin-markers`` confirms (0 outside the pin bands),
and the one V0.M1.AUX.3 marker.

Own checks on this layout
-------------------------

============================ ================================================================
Check                        Result
============================ ================================================================
Rule check (routed)          PASS, every count 0 (190 trunk nets, 16,489 padded cells)
Scan shift simulation        PASS, 8 chains, all bits right at scan_out
Four-state simulation        PASS, no unknown control output after reset
Clock lead, fast corner      PASS, page buffers 57.7 to 64.5 ps early, clk insertion 183 ps
SLVT share                   PASS, 0.19% (73 of 38,204)
Routed standard cells        38,204, 76.4% of the planned 50,000
Abstract check               PASS, 516 reserved M6 and 825 reserved M7 tracks open
Page buffer pin markers      PASS, 0 of 194 outside the pin bands
Timing with filled tracks    FAIL, hold -90.4 ps (shift SS), -75.6 ps (func SS), -67.7 ps (FF);
                             setup +20.9 ps (func SS), -2.9 ps with the shared clock credit held
============================ ================================================================

The ECO's hold margin reduced the filled-track miss by about 25 ps, but the
clock root still couples 24 fF to the bus wires. That item stays open.
