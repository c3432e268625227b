Closure of timing with the reserved tracks filled
=================================================

Route-2 met timing on its own parasitics but failed the filled-track check
(``make aggressor-timing``): with a bus wire on every reserved M6 and M7
track, coupling doubled on late paths and cancelled on early ones, hold
missed by up to 90.4 ps in shift at SS, and setup by 2.9 ps in func at SS
once the shared clock path was held to its routed credit. This record gives
the diagnosis and the runs that closed it. Each run rebuilt the layout
from the stage that its change touched, and each was judged by the check at
the commit named.

Diagnosis (route-2)
-------------------

The check was extended to time the 20 worst paths of each scene and check
once with the couplings of a single class of victim net kept, and once with
none (``AGGRESSOR_DIAGNOSIS=20``). The classes are the clock root (the port
net and the root buffer's net), the trunks (root to the last buffer), the
leaves (last buffer to the sinks) and data. Lines from the report, slack in
ps, each class column being that class's share of the loss::

  func_fast hold       empty  filled   none   root  trunk   leaf   data  credit
  u_distributor.data[106]/D  17.6  -67.7   20.3  -46.3  -19.9  -22.0    0.0  0.0/0.0
      from s_axis_tdata[106]
  shift_slow hold
  u_lane1.u_packer.shifted[97]/SI  36.8  -90.4  17.4  -60.4  -45.6  -1.7  0.0  0.0/0.0
  func_slow setup
  u_gather.slots[2]/D        125.0   20.9  129.8  -60.4  -41.5   -0.7   -6.2  0.0/0.0
      from m_axis_tready
  sum over the 20 worst func_slow hold paths: root -1398.1, trunk -839.1,
      leaf -747.5, data 0.0

Findings:

- Every one of the 20 worst hold paths in each scene started at a port, and
  the loss sat on the clock alone: the root net ``clknet_0_clk`` (24 fF of
  coupling, 256 um of M6 two tracks from a reserved one and 79 um of M5) gave
  46 to 60 ps, the trunks 20 to 46 ps, and one leaf net that ran 88 um beside a
  reserved M6 track (17 fF) up to 36 ps. Data nets gave nothing to hold.
- The worst register-launched hold paths ran from registers into the page
  buffers' inputs (-41.6 ps at FF). The page buffers took their clock from the
  root net itself, so the root's wire to the first level lay after the
  branch point and earned no credit (root share -72 ps).
- Method check, shared path: a hold check launches and captures on one edge,
  and the timer credited the coupling on the shared clock path in full
  (credit equal in the empty and filled layouts on register paths). Setup
  spans two edges, so the check already held the setup credit to its routed
  value, which gave the -2.9 ps.
- Method check, ports: port budgets count from a register pin inside the
  block (the mean clock arrival), which stands for the chip's register at
  the far end. The check moved that reference with the block's own coupled
  clock, early for hold and late for setup, so a port path carried the
  coupling twice. The bus wires over the block don't reach the chip's clock,
  so each port's arrival or required time is now held at its routed value.
  Both readings are reported. Re-read this way, route-2 misses hold by
  44.2 ps at FF and 51.4 ps in shift at SS.

Runs
----

Slack in ps. Filled figures hold the ports' far ends at their routed times,
with the reading that moves them in brackets. Empty figures are the ECO's
own extraction, within 3 ps of sign-off's.

=========== ======= ======================================= ======================= ============ ========= ========= =======
Run         Commit  Change                                  Filled hold, SS / FF    Filled setup Setup     Hold      Hold
                                                            / shift SS              held, SS     SS        FF        buffers
=========== ======= ======================================= ======================= ============ ========= ========= =======
route-2     8829ac3 none                                    -43.2 / -44.2 / -51.4   -2.9         +125.0    +12.9     3,295
                                                            (-75.6 / -67.7 / -90.4)
closure-1   befcd72 clock leaves on M2 to M5                -38.8 / -41.6 / -47.4   +24.3        +126.3    +12.9     3,303
                                                            (-53.5 / -56.2 / -87.9)
closure-2   297efa9 ECO repairs hold on filled parasitics   -0.5 / +8.0 / -0.5      +23.1        +113.3    +12.8     7,033
                                                            (-0.5 / -9.2 / -0.5)
closure-3   458ce0c scan chains stitched by clock gate      +15.1 / -10.0 / +15.1   +26.4        +124.8    +11.0     4,982
                                                            (-17.1 / -32.0 / -17.1)
closure-4   f0bba8b filled repair repeated until met        +22.0 / +11.8 / +22.0   +27.0        +109.1    +13.8     5,501
                                                            (+16.8 / 0.0 / +16.8)
closure-5   54d05c3 page buffer clocks fed below the root   +25.2 / +9.5 / +25.2    +3.3         +127.6    +13.8     2,981
                                                            (+18.5 / +8.5 / +18.5)
closure-6   47f11c0 ECO routes the nets that bury a V0      +25.2 / +9.5 / +25.2    +3.3         +127.6    +13.8     2,981
                                                            (+18.5 / +8.5 / +18.5)
closure-7   94a7259 page buffer feed chosen by the FF lead  +30.2 / +12.4 / +30.2   +30.7        +121.7    +14.3     2,867
                                                            (+28.9 / +2.1 / +28.9)
=========== ======= ======================================= ======================= ============ ========= ========= =======

closure-1
  The leaf nets moved below M6 (``set_routing_layers -clock M2-M5``, the
  trunks still held to M5 and M6), which took the leaves' share of the worst
  paths from 36 ps to 2 ps and fixed setup, but the root and trunks alone still
  cost 70 to 80 ps on the port paths. Clock nets with M6 beside a reserved
  track fell from 40 to 7.

closure-2
  The root's coupling cannot be removed while the trunks stay on M5 and M6:
  the M5 wire crosses every reserved M6 track, the M6 wire lies under every
  reserved M7 track, and two tracks is the farthest that M6 can run from a
  reserved track. The ECO therefore repairs hold a second time on the filled
  parasitics. One round left one end at -0.5 ps at SS, and the buffers went
  mostly to the page buffers (982 on their outputs, 1,068 on their inputs),
  whose clock branched off the root.

closure-3
  The hold-buffer breakdown of route-2 put 2,646 of 3,295 buffers on scan
  links, 2,022 of them between dictionary entries, each behind its own clock
  gate: such a link crosses clock branches, and 5% OCV on the unshared
  branches costs a buffer. Stitching each gate's flops as one stretch of the
  serpentine cut the scan buffers placed before the ECO from 879 to 115, and
  setup after routing rose from +126.4 to +157.9 ps. One round of filled repair left 13 ends short,
  because the detailed routes of its buffers differ from their global routes.

closure-4
  The filled repair repeats until no end misses (up to three rounds), and
  met after the second. The check passed, but the page buffer paths still
  took 2,050 buffers, and setup on the routed parasitics fell to +109.1 ps.

closure-5
  The page buffers' drivers are fed from the first-level net instead of the
  root net, so the root's long wire is shared with the registers. The lead
  held at 83 to 103 ps at SS and 47 to 63 ps at FF, page buffer outputs need
  no hold buffer (996 in closure-4) and their inputs 300 (1,345), the ECO
  added 2,684 cells (5,161) and met the filled check in one round, and setup
  returned to +127.6 ps. The held setup margin (+3.3 ps, on
  ``u_lane1.out_data[82]``) is the thinnest figure of the check.

closure-6
  Not a timing change: the ECO routes again the three nets whose pin access
  buried a cell's V0 in M1 (rule V0.M1.AUX.3), and the filled-track figures
  stayed as they were. A whole sign-off run of this layout from a clean
  checkout passed every check but the rule deck's M4.S.2 (a fault of the
  check), yet the project's clock lead check failed: the first two page
  buffers of lane 1 led their registers by 46.1 and 47.5 ps at FF, under the
  50 ps that the specification sets for hold into the page buffers.

closure-7
  Below the root net no feed reaches the 55 ps aimed at FF for lane 1, and
  the choice had then gone by the slow corner alone. It now goes by the
  shortfall at FF, over eight feeds, and a page buffer's own buffer may be
  BUFx12f. The leads came to 50.2 to 57.4 ps at FF, and the page buffer
  inputs took 209 hold buffers (300 in closure-6). This is the layout that
  was signed off (route-3).

Not done: shields on the tracks beside the trunks were not tried, because
the lateral coupling to a reserved track two tracks away is only part of the
root's coupling, and the crossings on M5 and M7 would stay. The ECO repairs
in the stricter reading, so its port buffers (796 in closure-5) are more than
the check needs.
