Ocana-CMP design review
=======================

The plan of Ocana-CMP, now written up in *Ocana-CMP specification*, was
reviewed before design work by reviewers who had no part in it and had only
the requirements and the plan. They worked concrete cases through it and
reported only the faults that they could show. Rows R1 to R14 are those
faults. Rows S1 to S3 came from a second review of the plan. Every fix below
is part of the specification.

The last column names the bench run or flow run that must show each fix. It
does not say that the run has passed, and the status of each run is kept in
the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 7 36 30 22

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - high
     - The dictionary load enable had no valid, reset or preset term. In an
       idle gap T still holds the last tuple, nothing hits it in full, and
       all entries shift, so the next page is coded against a dictionary
       that the decoder does not have. A page ending in a repeated tuple
       opens only entry 0's gate at the preset load, and a synchronous reset
       cannot reach entries whose gates stay closed.
     - Entry i loads on reset, on the preset load, or when T is valid and no
       entry 0 to i-1 hit in full. T carries a valid bit from R2, and reset
       and preset load select the preset constants.
     - test=gaps, test=boundary and test=core_reset, checked against the
       reference model's decoder. Gate simulation from random and all-ones
       starts in the first whole sign-off run.
   * - R2
     - high
     - Pages were cut every 256 beats whatever ``s_axis_tlast`` said. A host
       packet ending at beat 199 made every later page straddle two packets,
       each with a valid CRC over mixed data, until reset. A core reset in
       mid-page did the same.
     - A page ends at beat 255 or at ``s_axis_tlast``, whichever comes first.
       A short page is padded with zero beats, extra beats up to
       ``s_axis_tlast`` are dropped, and both cases set the framing flag.
     - test=framing (early, late and missing ``s_axis_tlast``) and
       test=core_reset (reset in mid-page), each followed by clean pages
       that must come out aligned
   * - R3
     - medium
     - A finished page's length, CRC and raw flag had nowhere to wait. With
       back-to-back incompressible pages the lane starts its next page before
       the gather sends the header, which would then carry the next page's
       CRC.
     - The results are stored with each output buffer, two sets per lane,
       and freed with it.
     - test=boundary (back-to-back incompressible pages) and
       test=backpressure (a lane finishes a second page before the first is
       sent)
   * - R4
     - medium
     - A core reset in mid-packet dropped ``m_axis_tvalid`` without
       ``m_axis_tlast``, and the receiver, not in reset, merged the cut
       packet with the next page.
     - The first beat after every core reset is an abort header (ABORT,
       LENGTH 0, ``m_axis_tlast``). S1 adds ``m_axis_tuser``.
     - test=core_reset, with the reset while ``m_axis_tready`` is low in
       mid-packet
   * - R5
     - medium
     - A fabric reset alone during a control or counter handshake could
       leave the core with a mix of old and default bits, or complete the
       next transfer on a stale acknowledge.
     - After its own reset a side starts a transfer only when the other
       side's synchronized toggle shows it idle. A source reset leaves the
       held word and its toggle alone while a transfer may be open, and
       cleared values cross as an ordinary update. The control bits now
       cross as one word (S2).
     - test=fabric_reset (``hresetn`` in each phase of the counter
       handshake, and an AHB access in the first ``hclk`` cycle after it)
       and test=core_reset (the same for ``rst_n``, with a stream transfer
       in the first cycle after it)
   * - R6
     - medium
     - In ``shift`` the two clocks form one group, and the functional paths
       from ``hclk`` to ``clk`` flops were timed for hold between a small and
       a large tree, missing by about 150 to 200 ps.
     - The functional crossings keep their exceptions in ``shift``, because
       their D inputs are not selected while ``scan_en`` is 1. Only scan
       paths are timed across the domains, through ``DLLx1`` lockup latches.
     - First clock tree (fast-corner hold in ``shift``), and the scan shift
       simulation through every chain
   * - R7
     - high
     - Lane 1 did not fit the south-east leg with its four buffers. Macros of
       5,618 um\ :sup:`2`, channels of 1,606 um\ :sup:`2` and about
       2,300 um\ :sup:`2` of logic in a leg of about 9,450 um\ :sup:`2` made
       84% there against 48% overall.
     - The leg holds only lane 1's four buffers, upright and flush with its
       south edge. Lane 1's dictionary, coder and packer sit in the east part
       of the elbow, and the gather moves west.
     - Placement stage (layout picture, region utilization, congestion map)
   * - R8
     - medium
     - Macros rotated in pairs put the 267 M4 pins of two macros into one
       84 um channel, which needed 73% of its horizontal tracks before
       registers, clock and power.
     - The macros stand upright, each pin edge facing the logic that uses it.
     - Placement stage (congestion map and global-route overflow around the
       macros)
   * - R9
     - medium
     - The SRAMs' early clock was given as 60 ps at the slow corner. The tree
       shrinks to about 0.58 of that at the fast corner, and 35 ps there
       misses the macros' 50 ps hold on all 1,104 inputs.
     - The offset is at least 50 ps at the fast corner (about 85 ps at the
       slow one), and hold into the macros is checked at the fast corner
       right after the tree is built.
     - First clock tree (fast-corner hold on the macro inputs, and the
       hold-buffer count)
   * - R10
     - medium
     - The locked limit of 100,000 cells lets synthesis reach 150,000 cells
       against a plan of 50,000.
     - No change to the limit, which is a ceiling against runaway synthesis
       at twice the planned size. The planned 50,000 is tracked by the
       project's count of routed standard cells (taps, fill and decap
       aside), and ``DICT_DEPTH`` is set from the first synthesis.
     - First synthesis (cell count and depth decision), and the routed
       instance count of the first whole sign-off run
   * - R11
     - medium
     - Reserved tracks counted from the block's own first track meet the
       chip's NAND buses only if the block's origin has the right phase, and
       nothing handed to integration stated it.
     - Die width and height are multiples of 0.32 um (five tracks), the
       integration notes give the origin rule, and the LEF abstract
       obstructs M6 and M7 everywhere but the reserved tracks.
     - Routed rule check, and a check of the abstract's M6 and M7
       obstructions against the reserved tracks
   * - R12
     - low
     - The kit's SRAM model ORs a write into the old word and starts
       unknown. A reused buffer reads back the OR of two pages, and
       four-state runs go unknown.
     - ``cmp_sram_256x128`` has a write-through model, used by the project's
       simulations and as sign-off's macro model.
     - test=workload, test=random +seed=1 and test=random +seed=2 (each
       buffer reused for many pages), and the four-state simulation
   * - R13
     - low
     - The dictionary loop budget understated its gates. The compares and
       full-hit AND take about 140 ps and the 64-entry prefix OR about
       180 ps at SS in LVT, not 70 and 120.
     - Budget corrected to 585 ps. The loop keeps about 550 ps of margin.
     - Placement stage (placed timing of the loop at the slow corner, with
       scan flops, clock gates, OCV and uncertainty)
   * - R14
     - high
     - Rails every 0.27 um against reserved M6 tracks every 0.32 um (offset
       0.016 um, pitch 0.064 um, every fifth) put the M6 landing of a stack
       on 12 of every 32 rails within spacing of a reserved track, for
       example rail 6 at y = 1.620 um against the track at 1.616 um. With
       only rails, stacks and straps those rails float and fail the grid, IR
       and unconnected-supply checks.
     - Stacks rise only from clear rails, with their M7 landings between the
       reserved M7 tracks. Blocked rails are joined by M3 jumpers to the
       nearest clear rail of the same net, 0.54 um away. The positions are
       derived in the specification (section "Power grid").
     - Floorplan stage (check_power_grid on every supply net), routed rule
       check, and the IR drop of the first whole sign-off run
   * - S1
     - high
     - The abort beat after a core reset could complete a cut packet as a
       valid one. A page of LENGTH 2,048 is cut after its header and 127
       payload beats. The abort beat, with ``m_axis_tlast``, lands as payload
       beat 128, where both the length and the last-beat position are right,
       and a page with a wrong last beat is stored.
     - The output stream carries ``m_axis_tuser``, high only on the abort
       beat, and the receiver drops any open packet when it sees it.
     - test=core_reset
   * - S2
     - high
     - Control bits crossing on separate synchronizers could give a page a
       setting that software never wrote (00 to 11 seen as 01 for a page).
       After a core reset alone, the first page could start before the
       control bits had passed the synchronizers.
     - The control word crosses whole under a toggle handshake, and after a
       core reset ``s_axis_tready`` stays low until the current word has
       arrived.
     - test=registers (two bits changed at once), test=core_reset (first
       page after the reset), and the crossing check of the first whole
       sign-off run
   * - S3
     - medium
     - Timing is signed off with the reserved tracks empty, but in the chip
       they carry switching buses asynchronous to ``clk``. A hold path with
       1 ps of slack whose capture clock trunk runs on M6 beside a reserved
       track can fail.
     - Clock trunks keep off the M6 tracks beside reserved ones and the
       leaf nets stay on M2 to M5. The routing ECO pads hold a second time on
       parasitics extracted with the reserved tracks filled, the scan chains
       run through each clock gate's flops before moving on, and the page
       buffers take their clock below the root buffer's net, whose long wire
       would otherwise count in full on their paths. The runs and figures are
       in the closure record of the runs folder.
     - Routed rule check (trunks beside reserved tracks) and the timing run
       with the reserved tracks filled (``make aggressor-timing``), which
       passes in func and shift at SS and FF.

Surviving mutants
-----------------

Rows M95, M99 and M104 are control mutants of the sign-off draw that no bench
run catches. Where no port can show a mutant, a proof on a miter of the design
and the mutant stands in for the test. The proofs start from the power-up
reset, hold ``scan_en`` low and leave every other input free, take ``clk`` and
``hclk`` as one clock and the page buffers as black boxes whose pins are
compared, and run by ``make mutant-proofs``.

.. list-table::
   :header-rows: 1
   :widths: 5 7 36 30 22

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - M95
     - none
     - The gather loads its final beat address in every cycle, not only
       with a header. The address is read only while a packet is sent, and
       the head page's length and raw flag hold from its header until its
       ``out_done``, so no output changes.
     - None needed. The mutant is equivalent to the design from reset.
     - Induction of depth 1 on the miter, with invariants of the lanes,
       the gather and the distributor: passed (base case and step). The
       equivalence checker gave no answer.
   * - M99
     - low
     - The counter crossing never marks its snapshot as received, so the
       core sends it again after every handshake. A changed value can then
       wait for a snapshot in transit. A bounded search of the miter found
       a read of STATUS, 43 cycles after power-up, that shows BUSY in the
       design and not in the mutant.
     - None. The delay stays within the 8 ``clk`` plus 8 ``hclk`` cycles
       that the specification allows for a snapshot, so no test written
       from the specification can fail the mutant.
     - Survivor. The bounded search is the task that must fail in
       ``make mutant-proofs``, and it does.
   * - M104
     - none
     - Lane 1 writes FREE where its buffer 0 enters FILL. The two states
       differ only in the lane's busy flag, and the distributor is busy for
       as long as the buffer fills, so STATUS.BUSY and every output stay the
       same.
     - None needed. The mutant is equivalent to the design from reset.
     - Induction of depth 1 on the miter, with invariants of the lanes,
       the gather and the distributor: passed (base case and step). The
       equivalence checker gave no answer.

Release 1.2: raw limit
----------------------

The ECO plan of release 1.2 (the register, the crossing, the compare and its
timing, the cell estimate, placement, clock and scan hook-up and hold), now
in the specification's section on release 1.2, was reviewed before the patch
was written by a reviewer who had no part in it and had only the
requirements and the plan. Rows E1 to E7 are the faults that the reviewer
showed, and rows E8 to E10 are cases that the reviewer found untested.

.. list-table::
   :header-rows: 1
   :widths: 5 7 36 30 22

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - E1
     - high
     - Chains 1 and 2 hold only ``clk`` flops. The 22 ``hclk`` flops that
       chain 0 cannot take, inserted in their middle after a flop of their
       own clock, would need a latch at the entry (``clk`` to ``hclk``) as
       well as the one planned at the exit, and without it shift fails once
       the two trees are skewed by the half cycle that the plan allows.
     - The ``hclk`` flops open chains 1 and 2, right after ``scan_in``, and
       one ``DLLx1`` lockup latch clocked by ``hclk`` follows them in each
       chain.
     - The scan shift simulation of the ECO netlist through all eight
       chains (``make eco-checks``), and sign-off's timing of shift.
   * - E2
     - medium
     - New flops placed near ``u_ctrl_cdc`` are likely to be inserted after
       a synchronizer stage. Behind a first stage, that stage would drive a
       scan input besides its second stage, which sign-off's crossing check
       rejects.
     - No group is inserted after a synchronizer's first stage, at any
       point of a chain.
     - Sign-off's crossing check on the ECO netlist.
   * - E3
     - medium
     - Thirteen or 26 more clock pins on one leaf change that leaf's delay
       for every sink it has, port registers and page buffer inputs among
       them, so port skew and the 50 ps page buffer lead move.
     - The new flops spread over the nearest leaves of their branch, at most
       four on a leaf and no leaf more than three sinks above the fullest of
       its clock. Port skew and the lead are checked again on the ECO
       layout.
     - ``make eco-checks`` (port skew at both corners), sign-off's clock and
       slack checks.
   * - E4
     - medium
     - A path into a sink of a slower leaf, with a few picoseconds of hold
       slack and a net that the ECO did not change, is outside a repair held
       to the new and changed nets. Timing with the reserved tracks filled
       must also be checked on the ECO layout.
     - The data nets into the sinks of every leaf that took new flops are
       repaired too. The ECO stage repairs hold with the reserved tracks
       filled, and the filled-track timing check runs on its layout.
     - The ECO stage's report, ``make eco-checks`` (timing with the reserved
       tracks filled).
   * - E5
     - medium
     - The 374-cell estimate is the difference of two syntheses that share
       logic. A patch that shares nothing with release 1.1 takes about 430
       cells before any hold buffer, which leaves about 320 of the 748
       allowed for hold buffers and lockup latches.
     - None to the estimate, which is the synthesized delta by definition.
       The patch was synthesized on its own (450 cells) and the count of
       each kind of added cell is recorded against the bound.
     - Sign-off's goal on ``cells_added``, and the ECO's run record.
   * - E6
     - medium
     - Nothing proves the synthesized patched copy equal to the patched RTL,
       register matching needs the new flops to carry synthesis's names, and
       ``SDFH`` has only QN, so a patch on ``done_over`` written for Q would
       invert the lane's raw decision.
     - Sign-off's rtl check compares the ECO netlist with the patched RTL,
       and its equivalence check with the resynthesized copy. The new flops
       take the names of the resynthesized netlist, and the patch reads and
       drives QN.
     - Sign-off's equiv and rtl checks on the ECO netlist.
   * - E7
     - low
     - The word crossing table still gave ``u_ctrl_cdc`` 2 bits, the plan
       said the lane limits load some 250 cycles before coding ends (at
       least 1,024), and the chain order in the integration notes goes stale.
     - The specification and the integration notes were updated with the
       ECO.
     - None (documents).
   * - E8
     - medium
     - Untested: two pages in one lane with limits 4,096 and 1,500 where the
       first codes to 2,000 bytes. The first must go coded, so the compare
       must use the limit of the slot that the finishing page came from.
     - The compare selects the limit by the packer's ``write_slot``, the
       slot of the finishing page.
     - test=raw_limit, a change in mid-traffic checked page by page against
       the model.
   * - E9
     - medium
     - Untested: a RAW_LIMIT write alone must set CTRL_PENDING until the core
       holds the value, and a change around a page boundary must reach only
       pages framed after it arrives.
     - None needed in the plan. The crossing starts a transfer on any change
       of its 15-bit word.
     - test=raw_limit (mid-traffic change and pending flag).
   * - E10
     - medium
     - Untested: reads of RAW_LIMIT right after each reset, and that no page
       is taken after a core reset with the core's cleared limit of 0.
     - None needed in the plan. The core takes no page until the crossing
       delivers the current word.
     - test=raw_limit (accesses in the first cycle after each reset, core
       and fabric resets in mid-traffic).

Release 1.3: 1 GHz grade
------------------------

The grade's plan, the specification's section on the 1 GHz grade, was
reviewed after the placed trial and before closure by a reviewer who had no
part in it and had only the requirements, the specification and the kit's
Liberty. The reviewer worked path budgets at SS and FF, the SLVT share and
its leakage, hold at FF, the page buffer lead, port skew and the reserved
tracks through it. Rows G1 to G10 are the faults that the reviewer showed.

.. list-table::
   :header-rows: 1
   :widths: 5 7 36 30 22

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - G1
     - high
     - With the tracks filled, a port path loses the whole coupling of its
       register's clock, since the far end keeps its routed time. The trial
       lost 136 ps on ``s_axis_tready``. A 70 ps margin sized on register
       paths leaves such a path near -66 ps.
     - The port paths are timed as the check times them, with their far
       ends held. With the 70 ps tree margin every output port met with the
       tracks filled in every later run (``s_axis_tready`` then had 530 ps
       inside, see G8). No separate fix was needed for them.
     - Filled-track timing check, func at SS, on the grade's final layout
   * - G2
     - high
     - Input ports lose hold with the tracks filled, because the capture
       clock is slowed and the chip's launch is not. Each picosecond of hold
       padding at FF costs about 1.85 ps of setup at SS, so a pad sized
       without a measurement can break setup.
     - The pad is sized from the filled check of the second trial: the
       worst port end missed hold by 7.8 ps at FF, and only ends behind the
       stream inputs missed. The ECO pads those 341 registers alone, by
       32 ps through their hold uncertainty during its repair; padding every
       input register by 40 ps instead cost 41 ps of setup and 3,000 cells,
       and was dropped.
     - Filled-track timing check, hold at FF and SS
   * - G3
     - medium
     - Hold into the page buffers at FF is tighter than the bare lead
       suggests: 50 ps of hold, 55 ps with the derate and 63 ps with the
       uncertainty, against the lead plus a clock-to-Q of about 26 ps. The
       plan also gave the lead at SS as 85 ps in one place and 95 ps in
       another.
     - The 55 ps target at FF is kept, and hold into the page buffers is
       repaired and checked at FF on its own (the routing ECO's repair and
       sign-off). 95 ps is the tree stage's target at SS; 85 ps was a
       release 1.1 figure and is not part of the grade's plan.
     - Port skew check (lead at FF at least 50 ps) and sign-off hold at FF
   * - G4
     - medium
     - The plan said the port registers sit within a few picoseconds of the
       mean clock arrival, with no limit, while the input stream's class
       lost 75 ps from placement to the tree.
     - The class's loss is the tree's insertion into the registers'
       clock-to-output and OCV, not an offset from the mean: the tree report
       put the port registers within 2.8 ps of the mean at SS and 4.6 ps at
       FF. The port skew check reports the offset on the final layout; no
       limit is added, because the port budgets themselves are signed off.
     - Port skew check at SS and FF; sign-off port budgets
   * - G5
     - medium
     - The 70 ps margin is applied at the tree stage, before routing, and
       nothing keeps it through routing and the hold repairs.
     - The routing ECO repairs setup again on the routed layout's extracted
       parasitics, to 65 ps, before its hold repair. Routing had taken up to
       25 ps of the tree stage's margin from one run to the next.
     - Routed WNS with the tracks empty in the run table
   * - G6
     - medium
     - The dictionary loop budget does not match the trial: the logic is
       about 150 ps over the 585 ps of the release budget, and the tree took
       137 ps from the loop, not 20 ps. A full SLVT swap of the compare cone
       would take about 5,400 cells, over the 4,000-cell budget.
     - The plan's table is corrected to the measured figures. The repair
       swaps only the cells on failing paths, and the loop met with the
       margin in every run, so no class needed the full cone.
     - Path classes report of the final layout; Vt mix check
   * - G7
     - medium
     - The plan gave 16.0 GB/s for one block; the block takes 8 bytes a
       cycle, so 8.0 GB/s at 1 GHz, and 16.0 GB/s is the pair of engines.
     - Corrected in the specification. Throughput is a cycle count and does
       not change with the clock.
     - Bench workload run (8.000 bytes a cycle)
   * - G8
     - low
     - The plan listed ``s_axis_tready`` with the output stream's 410 ps,
       while it goes to the host DMA, whose budget leaves 530 ps.
     - The constraints already give it the input stream's 470 ps; the
       plan's table was wrong and is corrected.
     - Sign-off port budgets on the grade's constraints
   * - G9
     - low
     - The plan's leakage figures were wrong (12.3 nW against 77.6 nW for a
       NAND2x1 at SS, not 15 nW), and its 82 mW was the release figure
       scaled by the clock, holding none of the grade's changes.
     - Corrected. Power and IR are taken from sign-off on the grade's
       routed layout at 1 GHz.
     - Sign-off power and IR on the grade's layout
   * - G10
     - low
     - A second grade needs its own sign-off configuration, views that say
       which grade they are, the grade's clock insertion at SS and FF, and
       its port minimum delays.
     - The grade has its own sign-off configuration and limits, and builds
       its views into its own folder. The cell keeps the name ``ocana_cmp``,
       because the function and ports are release 1.2's; the integration
       notes tell the two grades' views apart by folder and give the grade's
       insertion delays and minimum delays.
     - Grade sign-off; integration check on the grade's views

Release 1.4: low-power layout
-----------------------------

The plan for the low-power layout, the specification's section on release
1.4, was reviewed after the first trials and before closure by a reviewer who
had no part in it and had the requirements, the section, the patched RTL, the
kit's Liberty and the tree stage's scripts. The reviewer worked the clock
gate's enable timing against the page buffer's early clock at SS, the lead at
FF through a gate, the first and last cycle of a gate, the gates in shift and
capture, a core reset in the middle of a page, and each hold-buffer cause and
its fix. Rows P1 to P9 are the faults that the reviewer showed. The cases
found handled were the enable setup at SS (the longest enable path arrives
about 500 ps after the edge against about 1,200 ps required) and hold at FF
(more than 90 ps), exactly one edge per enabled cycle, shift and capture,
the reset, the power arithmetic and the lead measured behind the gate.

.. list-table::
   :header-rows: 1
   :widths: 5 7 36 30 22

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - P1
     - high
     - The clock branch of the stream-input registers parts their launch
       clock from the page buffers' capture clock, which they write
       128 bits at a time into four macros, so the trunks' coupling that the
       branch leaves out of the port paths reappears as hold on the page
       buffer inputs. The branch's single trunk was also long.
     - Measured on trial lp-t2: the page buffer input class grew from 719 to
       899 and the port class did not shrink (868), because the branch's
       one trunk took 62 ps of wire delay at FF and 78 ps with the tracks
       filled. With its buffers spaced 20 um along the way (trial lp-t8)
       the port class grew to 1,058 and the total from 2,459 to 2,971. The
       branch went back out, and the port class stays open (hold-buffer
       row in ``signoff/pending``).
     - Hold buffers by class on each trial (low-power record)
   * - P2
     - high
     - The lead at FF keeps release 1.2's method, which left 0.2 to 0.5 ps
       of margin. Lane 1 already used the largest gates and led by only
       50.9 to 54.5 ps at FF after the tree, because its feed is a long wire
       that shrinks less at FF than the registers' cells.
     - The tree's long wires are buffered every 50 um (the tree builder's
       distance between buffers), so lane 1's feed is mostly cells: 56.9 to
       60.3 ps at FF after the tree on trial lp-t5, and 52.5 to 64.3 ps on
       the final layout. The own check holds this layout to at least 51 ps
       at FF, so the margin over the macro's 50 ps hold must exceed release
       1.2's 0.5 ps.
     - Port skew check at FF on the final layout (bound 51 ps)
   * - P3
     - medium
     - The branch is cut at FF only, and cells scale about 1.77 from FF to
       SS against 1.59 for the tree, so the branch registers could sit 15 to
       35 ps after the mean at SS.
     - The branch went back out (P1). The port registers of the final
       layout sit on the tree, within 19.2 ps of the mean at SS and 13.5 ps
       at FF.
     - Port skew check at SS and FF on the final layout
   * - P4
     - medium
     - The leaf nets are already held to M2 to M5, so the M2 to M4 trial
       removes little. The dictionary's hold buffers sit where neighbouring
       entries' gates hang on different leaf nets (50 of 126 links), not on
       the leaf nets' coupling.
     - The M2 to M4 trial was dropped. On trial lp-t5 the worst such link
       (entries 9 to 10 of lane 1) had 34 ps of skew between the two
       entries' clocks, with the branches parting below the third level.
       Each run of eight entries' gates now has one feed buffer, hung one
       level above the leaf net that fed most of them, so that neighbours
       share a feed except at 7 boundaries in each lane.
     - Hold buffers by class on each trial and the final layout
   * - P5
     - medium
     - The 14.8 mW saving, the lead at FF and hold into the page buffers rest
       on the page buffer's typical-only abstract view, which charges clock
       power on every edge, and the plan did not mark them as estimates.
     - Marked as estimates in the specification, the run record, the
       integration notes and the README, with the caveat that a production
       SRAM whose clock power already falls while disabled gains less.
     - Documents
   * - P6
     - medium
     - The hold-buffer budget was thin (about 1,384 against 1,500), the page
       buffer inputs and the crossings had no fix, and the branch could move
       buffers between classes.
     - All five classes are listed with their cause and fix, the lane 1
       feed of P2 being the fix for the page buffer inputs, and each trial
       is counted by class. The final layout holds 2,459, over the target,
       and the miss is listed with its figures.
     - Hold buffers by class on each trial and the final layout
   * - P7
     - low
     - Ordering the leaves by a serpentine of their centroids puts leaves
       from different branches side by side, and about 360 links must cross
       leaves at the least.
     - The leaves are ordered by a depth-first walk of the tree, nearest
       subtree first, so that consecutive leaves are siblings where they
       can be.
     - Scan shift simulation and the links across leaves reported by the
       tree stage
   * - P8
     - low
     - The re-stitch stopped in the tree stage for want of the scan
       procedures, so it had never run.
     - The tree stage's step sources the scan procedures, and the re-stitch
       traces clocks with both corners loaded.
     - Tree stage log of every trial
   * - P9
     - low
     - The plan's port-class figures did not add up: the 74 to 78 ps of
       routed hold slack already hold the six buffers, and the routing ECO
       repairs in a reading where the ports' reference register moves with
       the early parasitics.
     - The mechanism is restated: with the tracks filled, the ECO's repair
       moves the reference register's clock earlier (by about 15 ps at FF)
       and the capture clock later (by about 30 ps), so each data bit needs
       about six buffers. The specification is corrected.
     - Filled-track path reports of trials lp-t2 and lp-t5

Release 1.5: 1 GHz grade of the low-power layout
------------------------------------------------

The plan for the 1 GHz grade of the low-power layout, the specification's
section on release 1.5, was reviewed during its trials by a reviewer who had
no part in it. The reviewer had the requirements, the plan and the sections
that it builds on, the grade's constraints, the layout's settings and tree
stage, the gated RTL, the kit's Liberty and the reports of trials t1 to t5.
Trials t1, t2, t3c (page buffers on a tapped branch with repeaters) and t5
(page buffers fed by a copy of their feed net's driver) were routed, and t4
(each driver beside its feed net's driver, as planned) stopped after the
tree. Figures from the reviewer's own timing of a trial's extracted
parasitics are marked as such. The reviewer worked the held reading on lane
1's CRC-32, the page buffer gate enables at SS, the page buffer lead at FF,
hold at FF with the reserved tracks filled, shift through the gated page
buffers, IR drop, and the plan's power and hold-buffer arithmetic. Rows L1 to
L5 are the faults that the reviewer showed. The cases found handled were the
gate enables (+238.7 ps at SS on t3c against the plan's +230 ps, through
gates with 59 to 97 ps of setup time, and +99.0 ps with the tracks filled for
the enable that lost most on t5), hold at FF with the tracks filled and the
ports' far ends held (+12.7, +3.6 and +9.1 ps on t2, t3c and t5), the pad on
port-launched paths alone (on t1's routed layout it left 342 ends under the
12 ps margin against 802, 345 of them scan links, with the old scope), shift
(setup +816.1 ps on the 1,000 ps crossing bound, and hold at FF the same as
in functional mode, because ``scan_en`` holds every gate open and one tree
clocks both modes), IR drop (about 0.65% estimated, release 1.3's 0.75%
scaled by the fall from 0.58% to 0.50% that the gates gave release 1.4,
against 3%) and the power arithmetic (21.52 mW x 0.81 = 17.43 mW saved, so
76.31 - 17.43 + 0.03 + 0.37 = 59.3 mW estimated on the abstract page buffer
model, against 64.9 mW). Trial t2 met the hold-buffer target with 2,300.

.. list-table::
   :header-rows: 1
   :widths: 5 7 36 30 22

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - L1
     - high
     - On t3c, lane 1's CRC-32 (``u_lane1.u_reader.word[0]`` into
       ``u_lane1.u_crc.remainder[19]``) has +54.7 ps of setup with the
       tracks empty, +13.7 ps filled and -32.7 ps held, so the held reading
       loses 87.4 ps. The shared path from the clock port through
       ``clkbuf_7_5_0_clk`` takes 46.5 ps of it (launch 29.9 ps later,
       capture 16.6 ps earlier), at most 7.6 ps on any one stage. The
       unshared clock takes 14.7 ps and the data path 26.2 ps, 16.6 ps of it
       the launch flop's clock-to-output. On t2 the held path (lane 0's
       CRC-32) lost at least 90.0 ps. The plan's 45 to 60 ps rests on
       release 1.4's 43 ps, a difference of two worst slacks at 850 MHz and
       so only a lower bound, and on trial 12's +49.1 ps, which was timed
       with the tracks empty.
     - The specification now plans about 90 ps of empty setup. The ECO's
       setup repair to 100 ps (t9) left lane 1's CRC-32 at +93.4 ps and the
       reading at -15.8 ps, and the feeds that took the most loss off the
       shared path (t3c, t5) broke lane 1's lead. The final layout,
       glp-final, meets the reading at +12.5 ps, its CRC-32 at +109.2 ps
       empty and its worst held path (lane 1's coder pick, +93.8 ps empty)
       losing 81.3 ps. A setup pad on the CRC-32 registers was not tried.
     - ``make grade-low-power-aggressor-timing`` on the final layout (setup
       with the shared clock path held), path classes of the final layout
   * - L2
     - high
     - With each lane's page buffer driver beside its feed net's driver
       (t4), lane 1's page buffers led their registers by only 36.5 to
       49.6 ps at FF after the tree, against the stage's 63 ps and the
       routed 51 ps, and the trial stopped. Their lead at FF was 0.39 to
       0.47 of their lead at SS, against 0.60 for the tree, which marks the
       129 to 156 um of wire that the change moves, unbuffered, onto the page
       buffers' own branch (release 1.4, row P2). The change gains little in
       the held reading, because the shared path's loss is spread over its
       stages. Trial t3c, with a tapped branch, lost 87.4 ps against at least
       90.0 ps on t2.
     - Dropped after t4. The final layout keeps the driver at the middle of
       its page buffers: 56.0 to 65.6 ps at FF routed. A branch with
       repeaters every 50 um (t3c) gave lane 1 no more lead, since each
       repeater costs what the earlier feed gains.
     - Port skew own check at FF on the final layout (at least 51 ps)
   * - L3
     - high
     - The tree stage puts each page buffer's gate 1.5 um beside the macro's
       clock pin, but its repair and legalization move lane 1's gates. In
       t5's tree database all four stand at x = 242.1 um, 3.4, 24.1, 51.6
       and 79.0 um from their pins, while lane 0's stay within 3 um of
       theirs. Lane 1's routed leads at FF follow the distance, 56.5, 49.8,
       40.6 and 28.2 ps (reviewer's timing of t5). On t3c they were 5.2 to
       33.8 ps (reviewer's timing), with 640 to 1,510 ohms of wire behind
       three of lane 1's gates against 190 to 280 ohms in lane 0. The plan
       judges the lead after the tree only, where t5 read 59.4 to 61.8 ps,
       while the same stage's report after repair and legalization read
       -0.3 to 56.7 ps.
     - The gates moved only when lane 1 took the largest gate, ICGx8DC,
       which has no room beside its page buffers. Setting them dont_touch
       (t6) did not stop the move, locking them after legalization (t7)
       kept them at the far spot, and locking them on a row before it (t10,
       t11) failed the placement check. In the final layout lane 1's gates
       are ICGx4 and ICGx5 and stay beside their pins. Each trial is judged
       by the lead after legalization and routed.
     - The tree stage's report after repair and legalization, and the port
       skew own check at FF on the final layout
   * - L4
     - medium
     - The routing ECO repairs setup to 65 ps and then hold, and nothing
       restores setup afterwards. Its setup fell from +75.4 to +28.6 ps on t5
       and from +46.0 to +10.1 ps on t1. The worst path on t5,
       ``m_axis_tready`` into ``u_gather.slots[1]``, carries a hold buffer of
       21.7 ps at SS on this stream-input path, where the 32 ps pad applies.
       The plan's +60 to +65 ps for the output stream, and the empty setup
       that its held reading needs, both assume that setup survives the hold
       repairs.
     - The ECO's hold repairs keep a setup margin of 65 ps
       (``eco_hold_repair_options``). On t5's routed layout that kept
       +67.1 ps against +28.5 ps, with hold at FF met as before. On t12 the
       hold repairs without it took the output stream to +19.0 ps; the
       final layout's ECO ends at +66.6 ps with 2,154 hold buffers.
     - The routing ECO's report, and path classes of the final layout
   * - L5
     - low
     - The plan's classes (500 scan, 250 page buffer inputs, 800 ports and
       1,000 other, 2,550 in all) leave out release 1.3's 305 page buffer
       outputs, which its run record put down to a lead at FF of 56.3 to
       64.1 ps. The plan raises the lead after the tree to 63 ps, which works
       toward more of them, and gives no reason for the class to vanish.
     - Listed in the run record by trial. The final layout takes none at
       leads of 56.0 to 65.6 ps at FF; t9, with leads up to 68.5 ps, took
       464.
     - make hold-buffers on each trial and on the final layout

Release 1.6: ECO-ready layout and the interrupt test bit
--------------------------------------------------------

The plan for the ECO-ready layout and the interrupt test bit, the
specification's section on release 1.6, was reviewed by a reviewer who had no
part in it. The reviewer had the requirements, the plan and the sections that
it builds on, CTRL.IRQ_TEST in *Ocana-CMP interface*, the spare stage and its
settings, the RTL patch and the change file of the interrupt test bit, the ECO
stage, the kit's Liberty, release 1.4's final layout and sign-off power
table, and the base's first trial. That trial was placed, clocked and routed,
and its routing ECO stopped (row C1). Timing figures marked as the reviewer's
come from the trial's tree-stage database, with the change connected to the
spares that the ECO stage's rule picks and with placement parasitics, so they
are estimates. The
cases found handled were these:

- Timing of the change (reviewer's timing). The ``irq`` port keeps +1,042.0 ps
  of setup against its 1,250 ps budget and +60.8 ps of hold at FF, since its
  register and output path are unchanged. The read-back into ``hrdata[2]``
  falls from +782.2 to +715.4 ps at SS (66.8 ps more delay, against the plan's
  150 ps) and holds +72.2 ps at FF. ``hwdata[2]`` into the IRQ_TEST flop has
  +1,023.0 ps of setup and +34.6 ps of hold, and into the ``irq`` register
  +962.9 and +55.5 ps. The worst new hold path is ``hresetn`` into the previous
  IRQ_TEST flop at +28.2 ps. The flop-to-flop paths hold +58.3 ps (IRQ_TEST
  into previous IRQ_TEST), +81.6 ps (into its own D) and +98.1 ps (into
  ``irq``), with more than 2,160 ps of setup. The spare gates take 18.9 to 21.2
  ps each at FF with their wire, against the plan's 15 ps.
- Mapping. On the tree-stage database the nearest-spare rule takes the oai21,
  ao22 and or2 of group ``ctrlcdc``, the hclk flop, inv and oai21 of ``r4c0``,
  the hclk flop and and2 of ``regs`` and the and2 of ``r5c0``. The new nets add
  about 175 um of wire from driver to load (longest 29.1 um, the previous
  IRQ_TEST's next state into the ao22), and the taps onto the base's nets add
  about 87 um.
- Clock and reset. The IRQ_TEST flop is on ``clkbuf_leaf_3_hclk``, the previous
  IRQ_TEST flop on ``clkbuf_leaf_1_hclk`` and ``u_regs.irq`` on
  ``clkbuf_leaf_2_hclk``, with capture latencies at FF of 74.1, 73.3 and 73.9
  ps, and the hclk registers spread over 2.6 ps at FF after the tree. Both and2
  gates take ``hresetn`` after its input buffer, so both flops load 0 in reset
  as the RTL's synchronous reset does.
- Scan. The four hclk spare flops stand at positions 1, 138, 213 and 248 of
  chain 0's 316 hclk flops, ahead of its one lockup latch, so they add no clock
  change. The chains hold 1,085 and 1,084 flops. The IRQ_TEST flop is first on
  chain 0, between ``scan_in[0]`` and ``u_regs.raw_limit[6]``, and the change
  keeps its QN on the scan net, so it stays in the chain and shift is as
  before.
- Four-state simulation. While ``hresetn`` is low, both and2 gates and the ao22
  give 0 whatever the flops hold, and each oai21 passes the base's read value
  while its CTRL select is off. An unknown QN before the first edge therefore
  reaches no output or register, and an unknown scan input is not selected
  while ``scan_en`` is low. Free spares give known outputs from their ties.
- Density. Nine groups stand in lane 0's dictionary and 14 in lane 1's. The
  cell area in a 10 um square around each rises by 1.1 to 3.0 points, to at
  most 63.7%, and the two dictionary areas rise from 50.1% to 50.4% and from
  55.2% to 55.8%. The dictionary's latency at SS after the tree stage's repair
  is 344.3 to 376.5 ps against release 1.4's 342.5 to 376.6 ps, and the tree
  stage inserts 82 hold buffers against 87.
- Routing of the change. The reserved tracks are on M6 and M7 and the trunks on
  M5 and M6, while the new nets are at most 29 um long in the corner at x 5 to
  27 um and y 85 to 106 um. M1 to M4 serve them, and a spare under a trunk
  keeps its pin access. The reviewer did not route them.
- Power and IR drop. On release 1.4's sign-off power table an ungated SDFHx1
  takes 0.97 uW on clk and 0.50 uW on hclk, so the 59 spare flops take about
  0.055 mW. The 12 logic spares of a group leak about 9.5 nW and a flop 2.6 nW,
  about 0.9 uW in all (the plan gives 2 uW). The tree has 409 buffers against
  release 1.4's 554 at the same stage, so about 55.3 mW is expected against
  56.0 mW, and 0.1% more power leaves release 1.4's IR drop of 0.50% as it is.
- Count and share. The trial holds 947 spares in 74 groups, 2.7% of its 35,138
  functional cells after the tree, within 1.5% to 3%. After routing it has
  35,054 functional cells and 118 hold buffers against release 1.4's 35,267 and
  235, and the routing ECO's first hold repair inserted 773 buffers against
  791. The final counts were not reached.

The filled-track readings, the final cell and hold-buffer counts and the
change's own routing were not worked, because the routing ECO stopped. The
trial's routing also left one trunk net (``clknet_5_2_0_clk``) with M4 wire at
(57.8, 69.7) um in lane 0's dictionary, where release 1.4 had none, but no
spare lies within 9.8 um of it, so it is not laid to the spares. Rows C1 to C7
are the faults that the reviewer showed.

.. list-table::
   :header-rows: 1
   :widths: 5 7 36 30 22

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - C1
     - high
     - One TIELOx1 drives all 24 or 25 inputs of its group, and the router
       closes rings of wire through the pins of the tied cells. After routing,
       the wiring check finds 47 faults, every one a loop on a tie net (38 of
       the 74). The routing ECO routes them again in three rounds and then
       stops on the same 38 nets after its first hold repair, so the base has
       no final layout and the change has no start. The ECO stage's own wiring
       check would meet the same rings on every tie net that it routes again.
     - The rings close on M1 through two or more inputs of one cell, so they
       carry no signal and open nothing. The wiring repair now reports a loop on
       a net driven by a tie cell and leaves it, and routes again every other
       fault as before (the released layouts had no loop). The base's routing
       ECO then passed with 62 loops on 52 tie nets reported, and sign-off's
       routing, LVS and DRC items read the layout with them.
     - Wiring check of the base's routing ECO (sp-t2), the ECO stage's wiring
       check on the change, sign-off's routing and LVS items
   * - C2
     - high
     - The spare stage holds the free logic cells and the tie nets
       (dont_touch), and the hold is kept in the database (the tree-stage and
       routed databases of the trial). The database refuses to connect a pin of
       a held cell and to disconnect a pin from a held net. The ECO stage
       clears neither, so it stops at its first connection. Connecting the
       change on the tree-stage database in memory failed in both ways until
       the hold was cleared on the seven logic spares taken and on the tie
       nets.
     - Done as proposed: the ECO stage releases the hold on the spares that it
       takes and on their groups' tie nets, connects them, and holds them again.
     - The ECO stage's report on the base's final layout, and sign-off's
       equivalence and frozen items on the change
   * - C3
     - high
     - The reach argument fails between the page buffers and at the notch.
       Steps 3 and 4 measure coverage from the grid points, while a group lands
       at the nearest free run that fits. The rows between the page buffers are
       6.37 um wide, and a group is 5.45 um wide with no flop, 6.91 um with one
       and 8.37 um with two, so every group with a flop whose point falls
       between page buffers is placed around them. Group ``r8c7`` lands 83.9 um
       from its point, ``r8c10`` (whose point lies in the notch) 72.1 um,
       ``r0c11`` 61.2 um, ``r8c5`` 53.8 um, ``r7c5`` 53.5 um and ``r6c5`` 46.5
       um. After the tree stage, 2,302 to 2,378 of the 35,138 functional cells,
       by kind, lie farther than 25 um from the nearest logic spare of that
       kind, at worst 61.4 um. Of the 2,345 beyond a tie cell, 1,916 lie
       between lane 0's page buffers and 411 between lane 1's. Of 8,305 clk
       registers, 550 have no clk spare flop within 25 um, at worst 64.4 um
       (``u_lane0.u_packer.word_count[0]``). The hclk flops reach every hclk
       register within 18.1 um.
     - Each group is now a block of three rows about 2.5 um wide, which fits the
       channels, and coverage is measured from the placed blocks' centres to
       row places sampled over the whole L, not to the first placement's
       cells. Every group holds a clk flop. On sp-t2 the farthest logic spare
       of any kind is 20.1 um from a functional cell and the farthest spare
       flop 19.4 um from a register of its clock.
     - Spare-cell check (reach and flop reach) on the base's final layout
   * - C4
     - medium
     - The spare flops stay free for the tree builder, so the repairs may size
       them. The tree stage's repair resized ``spare_r4c0_flop_hclk`` (the flop
       that the change takes for IRQ_TEST) and ``spare_r8c5_flop_clk`` to
       SDFHx2, while the plan's mix and the spare-cell check require SDFHx1.
       Each later repair can do the same, or swap a flop to SLVT.
     - The flop role takes any SDFH drive of the LVT set, as the specification
       now says, because holding a flop from the tree stage on would stop the
       repairs from buffering its scan link. An SLVT swap would still fail the
       check.
     - Spare-cell check (names and masters) on the base's final layout
   * - C5
     - low
     - The base keeps every target of release 1.4, which includes at most 1,500
       hold buffers, and also sets its own at most 2,459. The 2,459 and the
       37,726 functional cells are release 1.4's exact counts with no margin,
       although release 1.4's run record puts a difference of 28 hold buffers
       (2,431 against 2,459) within the spread between runs.
     - The base's hold-buffer target is its own, at most 2,459, which replaces
       release 1.4's 1,500 for this layout, and no bound is widened. sp-t2 had
       2,494 and sp-t3 2,491, 402 of them in front of the page buffers, whose
       gate a spare block had pushed away. With that place kept free of
       spares, sp-final has 2,392 (226 in front of the page buffers) and
       37,650 functional cells.
     - make hold-buffers and the cell count on the base's final layout
   * - C6
     - low
     - The plan says that ``hwdata[0]`` and ``hwdata[1]`` meet hold in the base
       with their input buffers alone. In release 1.4's final layout all three
       bits carry hold buffers of the routing ECO. ``hwdata[0]`` into
       ``u_regs.ctrl[0]`` passes ``hold3507`` (9.9 ps) and holds +22.7 ps,
       ``hwdata[1]`` passes ``hold5034`` (10.7 ps) before its input buffer, and
       ``hwdata[2]`` into ``u_regs.raw_limit[2]`` passes two (19.2 ps) and
       holds +26.6 ps, +7.4 ps without them. The new paths meet the 10 ps
       target because of their two spare gates (reviewer's timing, +34.6 and
       +55.5 ps), and the ECO stage times them with the tracks empty, while
       release 1.4's routing ECO repaired hold with the tracks filled.
     - The reason is corrected in the specification. The change's paths are
       timed with the tracks filled by the filled-track check on the change's
       layout, in every reading.
     - ECO stage's paths report, and the filled-track timing of the change
   * - C7
     - low
     - The plan's table of the change names eight logic spares (two each of
       inv, ao22, and2 and or2), with the read-back on inv, ao22 and or2. The
       change file uses seven: one inv, two and2, one ao22, one or2 and two
       oai21 around the existing inverter in front of ``hrdata[2]``'s output
       buffer. The path from ``hwdata[2]`` to the ``irq`` register runs on
       about 70 um of wire against the plan's 60 um.
     - The specification's table now gives the change file's nine spares.
     - Equivalence of the change with the resynthesized patched copy, and the
       ECO stage's report of the spares used

Release 1.7: word crossing repair
---------------------------------

The plan for the word crossing repair, the specification's section on
release 1.7 with its Word crossings section, was reviewed by a reviewer who
had no part in it, after the first layouts were made and sign-off's
equivalence had found the fault of cx-1 (the control word's return taken
from ``hresetn`` instead of its inverse, fixed in cx-2). The reviewer had the
requirements, the plan, the RTL patch, both change files, the testbench
patch, the ECO stage, the synthesized netlists and the start and changed
DEFs of cx-2 and gcx-1, and worked the cases from the DEFs. The cases found
handled were these:

- Gates. In both layouts each change file's nets are what the plan says: the
  settle count's inverted outputs give "count at 15", ``_17076_`` and
  ``net14`` carry the fabric reset and ``hresetn``, ``net2207`` and
  ``net2090`` the core reset inverted, and the enable copies are the AND
  terms of ``!src_rst && start``. After the change the old enables feed only
  the new ORs, and the new enables feed every held bit, the request and the
  force flag.
- Other loads. The force flag's AO21 ORs in the source reset, and the request
  passes an OA33 that forces 0 at the count of 15 in reset, so neither reads
  the enable in reset, in reachable and unreachable states alike.
- Timing of the rule. A cycle model of the counter crossing at the bench's
  clock phases reproduces the test's windows without the repair (fabric
  resets of 7 to 11 cycles at 850 MHz, 6 to 10 at 1 GHz) and 0 with it. No
  capture can overlap a load of the held copy at clock ratios of 2.1 and 2.5,
  because a destination that leaves reset before its acknowledge follows
  clears the count first.
- New cells. The seven cells at 1 GHz stand on rows with no overlap, with no
  foreign M1 in their footprints, and only fill was taken out (34) or put
  back (14).

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - Row
     - Severity
     - Finding
     - Fix or answer
     - Shown by
   * - X1
     - medium
     - The stage's report counts only the nets that the change touched (16).
       The router also changed wires of other nets in the windows that it
       worked in: at 850 MHz 148 nets with wire or via changes and 334 with
       small M1 patches changed, spread over the die, and at 1 GHz 38 and 14,
       one of them a clock leaf net. Nothing in the stage holds untouched
       routing.
     - The run record gives both counts, the stage's and sign-off's frozen
       count of nets rerouted. Timing, the wiring check and the routing rules
       run again on the whole layout in the stage and in sign-off, and they
       cover these changes.
     - Sign-off's frozen and routing items and the DRC item
   * - X2
     - low
     - The held copy now also changes in the settled reset, where the request
       may already be 0 and the acknowledge not yet, so "changes only while
       the source is idle" rests on the source's word staying at its reset
       value in reset.
     - The Word crossings section says so.
     - Bench reset overlap test; equivalence
   * - X3
     - low
     - The control sweep's parity at the return depends on the offset, since
       the fabric sends again while the core shows no valid word, and the
       bench never checks the parity that it reached.
     - Both parities fail without the repair across the offsets (run
       record), and the preambles were read once in a scratch bench. The
       weakness is listed in the run record.
     - Bench reset overlap test without the repair
   * - X4
     - low
     - The bench compares few bits of the word: FORCE_RAW of the control word
       and PAGES_IN and BUSY of the counter word. Mistakes on other held bits
       rest on equivalence.
     - Listed in the run record. Equivalence proves every held bit.
     - Sign-off's equivalence item
   * - X5
     - low
     - The new-cells comparison leaves every filler master aside, decap cells
       included, and does not bound how far a new cell lands from its target.
       The plan said "within 6 um" where the stage takes 6 um across and 3 um
       up or down.
     - The layout has no decap cells, and the stage reports each new cell's
       distance (at most 0.85 um). The specification gives the window as the
       stage takes it.
     - ECO stage's report; sign-off's placement item
