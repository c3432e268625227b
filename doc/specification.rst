Ocana-CMP specification
=======================

Ocana-CMP is the page compressor of an enterprise SSD controller, and the
controller carries two of them between host DMA and the flash buffer manager.
Pages of 4 KiB arrive on a 128-bit AXI4-Stream and are coded one page at a time
by two identical lanes with the partial-match, move-to-front dictionary scheme
of "The X-MatchPRO 100 Mbytes/second FPGA-Based Lossless Data Compressor"
(Section 2). Each page leaves on a second 128-bit AXI4-Stream as one packet,
in the order in which it arrived, with a header that holds its length, CRC-32
and raw flag. A page whose code would exceed 4 KiB is sent raw. A 32-bit
AHB-Lite slave gives you control, status, counters and an interrupt.

The block is one flat level, ``ocana_cmp``, closed in ASAP7 at 850 MHz with
eight SRAM macros under the yield team's manufacturability rules. The ports,
the page and code formats, the registers and what each reset does at the
ports are specified in *Ocana-CMP interface*. This document describes how the
block is built, clocked, tested and laid out. The faults found in the plan,
with their fixes, are listed in *Ocana-CMP design review*.

Data flow
---------

Pages are dealt to the lanes in turn, page 2k to lane 0 and page 2k+1 to
lane 1, and the gather takes them back in the same turn, so packets leave in
arrival order. Within a lane, pages are coded in the order in which they were
filled. Both turn counters return to lane 0 on a core reset.

The distributor frames each page by the rules of *Ocana-CMP interface*
(section "Input stream") and writes its beats, one per cycle, straight into a
free input buffer of the lane whose turn it is. It samples the core's copy of
CTRL when it takes the first beat of a page, and the page carries that sample
and its framing flag to the lane. The lane codes the page into an output
buffer. The gather sends a header beat built from the page's stored results,
then the payload from the output buffer, or from the input buffer for a raw
page.

The distributor and the gather each move one 16-byte beat per cycle, which is
twice what the two lanes consume together. The lanes therefore set the
throughput.

.. list-table::
   :header-rows: 1
   :widths: 18 20 8 54

   * - Instance
     - Module
     - Clock
     - Function
   * - ``u_core_reset``
     - ``cmp_reset_sync``
     - clk
     - Synchronizes ``rst_n`` into the core reset
   * - ``u_distributor``
     - ``cmp_distributor``
     - clk
     - Input register slice, page framing, lane turn, buffer writes
   * - ``u_lane0``, ``u_lane1``
     - ``cmp_lane``
     - clk
     - Page reader, dictionary search and update, match coder, packer,
       CRC-32 and four page buffers
   * - ``u_gather``
     - ``cmp_gather``
     - clk
     - Page order, header beat, payload reads, output register slice
   * - ``u_stats``
     - ``cmp_stats``
     - clk
     - Page and byte counters, busy flag
   * - ``u_ctrl_cdc``
     - ``cmp_word_cdc``
     - both
     - CTRL word from ``hclk`` to ``clk``
   * - ``u_stat_cdc``
     - ``cmp_word_cdc``
     - both
     - Counter snapshot from ``clk`` to ``hclk``
   * - ``u_regs``
     - ``cmp_regs``
     - hclk
     - AHB-Lite slave, register map, interrupt

Each lane holds four page buffers, ``u_ibuf0`` and ``u_ibuf1`` for input and
``u_obuf0`` and ``u_obuf1`` for output. Each is a ``cmp_sram_256x128`` wrapper
around one ``fakeram_256x128`` macro named ``u_macro``. SRAM, clock gate and
synchronizer cells appear only inside the wrappers ``cmp_sram_256x128``,
``cmp_clock_gate`` and ``cmp_sync``. The floorplan and power grid scripts find
units, macros and dictionary entries by querying these names, and a change to
them must be made in the scripts too.

Lane pipeline
-------------

A lane takes one 4-byte tuple per cycle through the stages below.

======= ===========================================================================
Stage   Work
======= ===========================================================================
R0      Reads one 128-bit word of the input buffer every fourth cycle
R1      Registers the word beside the macro
R2      Selects the tuple into the tuple register T, updates the CRC-32
S       Compares T with every entry, updates the dictionary, registers the match masks
C1      Picks the best match and registers its location, match type and literal bytes
C2      Forms the code word (at most 33 bits) and its length
P1      Shifts the code word into a 128-bit accumulator
P2      Writes each full accumulator word to the output buffer
======= ===========================================================================

R1 exists because the macro's read data is valid only in the cycle after the
read. Tuple k of a word is bits [32k+31:32k], and R2 feeds the same four bytes
into the CRC, which thus covers the page as padded, byte 0 first. The best
match in C1 is the entry with the most matching bytes, and of those the lowest
location. The code words are those of *Ocana-CMP interface* (section "Code
words").

The packer counts the bits of the page. Once the count passes 32,768 bits it
marks the page raw and writes nothing more to the output buffer. A page that
carries FORCE_RAW is marked raw from its first tuple. The lane still reads
the whole of a raw page, because the header's CRC comes from R2.

The packer has its own clock gate, open in reset and while a code word, a
buffer write or the final flush of a page is pending.

Dictionary search and update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The dictionary holds ``DICT_DEPTH`` entries of 32 bits in scan flops. Entry 0
is the front, and locations are 6 bits at any depth. In stage S each entry
is compared with T byte by byte. The four byte-equal bits of an entry are
registered as its match mask for C1, and their AND is the entry's full hit. Because
a tuple enters the dictionary only when no entry matches it in full, no two
entries are ever equal and at most one entry hits in full.

Entry i loads in a cycle in which its load enable is high:

.. code-block:: text

    load[i] = rst | preset_load | (t_valid & ~(full_hit[0] | ... | full_hit[i-1]))

For entry 0 the OR term is empty and ``load[0] = rst | preset_load | t_valid``.
In reset and at a preset load, every entry loads its preset constant.
Otherwise entry 0 loads T and entry i loads entry i-1. After a full hit at
location j, entries 0 to j load and entries j+1 and up keep their values,
which moves the hit entry to the front. After any other tuple every entry
loads. The dictionary then shifts by one and the last entry is lost.

Each entry has its own ``cmp_clock_gate``, whose enable is ``load[i]``. An
entry that holds is not clocked. Its flops need no hold multiplexer, only the
choice between the preset constant and the entry in front of it. Because
``rst`` is part of the enable, the synchronous reset reaches every entry
whatever state its flops power up in. The clock gate is a latch-based ICG.
``load[i]`` must settle before the rising edge of ``clk``, and the gate's setup
time is part of the loop budget.

T carries a valid bit from R2, which is high only for a tuple of a page. An
idle lane therefore never shifts its dictionary, even though T still holds
the last tuple of the previous page.

The path from T and the entries through the byte compares, the full-hit AND
and the prefix OR of the full hits to ``load[i]`` at the clock gates is the
only single-cycle loop in the design. Its budget is given under `Timing
budgets`_. T is copied once for each group of 16 entries (four copies at
depth 64) and synthesis keeps the copies. Each copy drives 16 entries rather
than all of them.

The preset load is asserted in the cycle in which the last tuple of a page is
in S. That tuple's own update is replaced by the preset, which no later tuple
of its page needs, and the first tuple of the next page, one cycle behind,
searches the preset. If no page follows, the dictionary holds the preset
until one arrives.

Throughput
~~~~~~~~~~

Each lane codes one tuple (4 bytes) per cycle, and the two lanes take 8 bytes
per cycle while both are coding. A page is 1,024 tuples. The preset load
costs no cycle, and the coder and packer flush the last word of a page while
the next page enters S. The lane may leave S idle for at most 8 cycles
between the last tuple of one page and the first tuple of the next, which
covers the buffer hand-over and the refill of R0 to R2. A lane thus codes a
page in at most 1,032 cycles, and the block sustains at least

.. code-block:: text

    8 x 1,024 / 1,032 = 7.94 bytes per cycle

This is about 6.75 GB/s at 850 MHz. The dictionary depth does not change it.

The feed keeps up. The distributor fills a page in 256 cycles, a quarter of
the time a lane takes to code one. With two input buffers per lane the next
page is therefore full before the lane needs it. The gather sends at most 257
beats per page, two pages per 1,032 cycles, which is half the output
port's rate, so with two output buffers per lane a free one is always
waiting.

The workload run (test=workload) measures the rate at the input over at least
16 pages in steady state, with the input always valid and the output always
ready, and prints it as the line ``FIGURE throughput_bytes_per_cycle N``. The
specification's limit is 7.9 bytes per cycle, and it applies to the rate over
the whole run. Over long runs the lanes take 1,024 cycles a page and the rate
is 8.0 bytes per cycle. A window of 16 pages that mixes raw and coded
pages reads lower, because a raw page holds its input buffer until it is
sent.

Page buffers
------------

Each buffer is 256 words of 128 bits with a single port. An input buffer holds
one page as 256 beats. An output buffer holds the code of one page, at most
256 words, because a page whose code passes 32,768 bits goes raw. The states
below give each buffer one user at a time, and no buffer is ever asked for
two accesses in one cycle. A lane starts a page only when the page is full in an
input buffer and one of its output buffers is free.

.. list-table:: Input buffer states
   :header-rows: 1
   :widths: 12 40 48

   * - State
     - User
     - Next state
   * - free
     - none
     - filling, when the distributor starts a page in it
   * - filling
     - distributor, one beat per cycle
     - full, when beat 255 is written
   * - full
     - none
     - coding, when the lane starts the page
   * - coding
     - lane reader, one word every fourth cycle
     - free when the page's results are stored, or held for a raw page
   * - held
     - gather, reading the raw payload
     - free, when the gather has sent the page

A short page is padded with zero beats that the distributor writes into the
buffer while ``s_axis_tready`` is low. A held raw page is therefore the page
as padded.

.. list-table:: Output buffer states
   :header-rows: 1
   :widths: 12 40 48

   * - State
     - User
     - Next state
   * - free
     - none
     - written, when the lane starts a page with it
   * - written
     - packer, then none while the page waits for the gather
     - sending, when the page is at the head of its lane and the gather
       takes it
   * - sending
     - gather, reading the coded payload
     - free, when the gather has sent the last beat

A raw page also takes an output buffer, because its results are stored with
that buffer, but the gather reads its payload from the held input buffer.

When a page ends, its results are stored with its output buffer, two sets
per lane, and freed with it. They cannot stay in the lane's working
registers, because the lane is already coding the next page when the gather
sends the header.

=========== ===== ===================================================================
Result      Bits  Source
=========== ===== ===================================================================
length      13    Packer's byte count of the code, or 4,096 for a raw page
CRC         32    CRC-32 from R2 after the last tuple
raw         1     Packer overflow, or the page's FORCE_RAW sample
framing     1     Framing flag from the distributor
=========== ===== ===================================================================

The gather adds the 16-bit sequence number when it builds the header. Data
from a lane's buffer reaches the gather two cycles after the read request,
one cycle in the macro and one in the register beside it. A small skid FIFO
in the gather absorbs that latency. No data is lost when ``m_axis_tready``
goes low, and the port runs at one beat per cycle while it is high.

Clocks and resets
-----------------

========== =================== ==================================================================
Clock      Period              Drives
========== =================== ==================================================================
``clk``    1.176 ns (850 MHz)  Every flop and macro but those of ``hclk``
``hclk``   2.5 ns (400 MHz)    ``u_regs`` and the fabric side of ``u_ctrl_cdc`` and ``u_stat_cdc``
========== =================== ==================================================================

The two clocks are asynchronous in functional mode (``func``). In scan shift
(``shift``) the tester drives both at 10 ns as one clock group. Flops and
clock buffers are LVT.

The block has one clock gate for each dictionary entry, ``2 x DICT_DEPTH`` in
all, and one for each lane's packer. Clock nets from the root to the last
buffer level are trunks and route on M5 and M6 only. The page buffers are
clocked earlier than the registers around them, by at least 50 ps at the fast
corner (about 85 ps at the slow one). The macro's hold time is 50 ps at all
corners, and without the offset each of its 138 inputs would need several hold
buffers. The tree shrinks to about 0.58 of its slow-corner delay at the fast
corner, which is why the offset is specified at the fast corner. Hold into
the macros is checked at the fast corner right after the tree is built.

Core reset
~~~~~~~~~~

``rst_n`` is asynchronous and active low. ``u_core_reset`` passes it through
two ``clk`` flops to the active-high core reset ``rst``, which all core flops
use synchronously, because ASAP7 scan flops have no asynchronous reset. The
core is in reset from the second ``clk`` edge after ``rst_n`` falls until the
second edge after it rises. ``clk`` must therefore run while you reset the
core. In test mode ``rst`` follows ``rst_n`` directly, without the
synchronizer.

In reset the distributor drops its framing state and holds ``s_axis_tready``
low, all buffers become free, T's valid bit is cleared and the dictionaries
load their presets. The buffers' contents are not cleared, and nothing reads
them before they are written again. The gather clears its sequence number,
holds ``m_axis_tvalid`` low and queues the abort beat (with ``m_axis_tuser``
high), which it sends first when the reset ends. The counters in ``u_stats``
return to 0. On the core side of ``u_ctrl_cdc`` the CTRL copy returns to 0 and
is marked not valid, and the distributor holds ``s_axis_tready`` low until a
current CTRL value has arrived. The register slave keeps working.

Fabric reset
~~~~~~~~~~~~

``hresetn`` is synchronous to ``hclk`` and is used as it arrives, as on
AHB-Lite. It returns ``u_regs`` to its reset values, clears the counter copies
and resets the fabric side of both crossings. While it is low the slave takes
no transfer. Pages in the core are untouched, and the core receives the reset
value of CTRL as an ordinary update and applies it from its next page.

The outcome of each reset at the ports, and of an access in the first cycle
after it, is given in *Ocana-CMP interface* (section "Resets").

Word crossings
~~~~~~~~~~~~~~

Two words cross between the clock domains, each whole, under a toggle
handshake in its own ``cmp_word_cdc``.

=============== ======= ============== =====================================================
Instance        Width   Direction      Word
=============== ======= ============== =====================================================
``u_ctrl_cdc``  15      hclk to clk    RAW_LIMIT and CTRL (PAUSE, FORCE_RAW); 2 bits before release 1.2
``u_stat_cdc``  161     clk to hclk    BUSY and the five counters of ``u_stats``
=============== ======= ============== =====================================================

The CTRL bits cross as one word because bits on separate synchronizers can
arrive in different cycles. A write that changes both bits (00 to 11) could
then reach a page as 01, a setting that software never wrote.

The source side keeps a held copy of the word, a request toggle and a flag
that forces one transfer. The destination side keeps the delivered word, an
acknowledge toggle, a valid flag and a flop that records whether it is in
reset. The request, the acknowledge, the valid flag and the reset state each
cross on a ``cmp_sync``. The held word crosses unsynchronized.

The source is idle when its request equals the synchronized acknowledge.
When it is idle and the word differs from the held copy, or the destination
shows no valid word, or the force flag is set, the source loads the held copy
and flips the request on the same edge. When the destination sees the
synchronized request differ from its acknowledge, it copies the held word,
sets its valid flag and flips the acknowledge. The held copy changes only
while the source is idle, or while both sides are settled in reset, where the
source's word stays at its reset value, so it is stable whenever the
destination captures it. The source reports a pending transfer until the destination holds its
current word, and this is STATUS.CTRL_PENDING for the control word. The
synchronized reset state of the CTRL crossing's destination is
STATUS.CORE_RESET.

The constraints treat the toggles, the valid flag and the reset state as
synchronizer crossings, and the held word as data qualified by the
synchronized request. The held word's paths are bounded by a maximum delay of
one destination clock period, with clock latency ignored and no hold check.
The request takes at least two destination edges to pass its synchronizer,
so the word is settled before it is captured.

Three rules make a reset of either side alone safe:

* A reset of the source clears neither the held copy nor the request while
  the destination is running, because a transfer may be open and the
  destination may be capturing the word. The reset only sets the force flag.
  Only when both sides have been in reset for 15 source cycles does the
  source return its request to the idle value, and on the same edge it loads
  the held copy with its word, which by then is the source's reset value
  (CTRL 0 with RAW_LIMIT 4,096, or counters of 0 with BUSY 0). Where the
  request was 1, the return is a transfer of that value, so a destination
  that leaves reset before the return arrives captures the reset value and
  never the word from before the reset. The wait lets a toggle that was in
  flight settle on both sides first; without it, resets that start and end
  close together let the source see itself idle while the destination is
  still capturing. Fifteen cycles
  cover the synchronizers both ways for clock ratios up to about 4:1, which
  holds for ``clk`` and ``hclk``. This clearing gives a four-state simulation
  of the RTL a defined start, so both resets must overlap by at least 32
  ``hclk`` cycles at power-up. There the count of those cycles
  (``settle_count``) starts at 0, because its unknown condition takes the
  else branch. In a four-state simulation of the netlist the count has no
  reset and stays unknown, the request is never cleared, and
  ``s_axis_tready`` is unknown after the power-up reset. The
  integration notes (Resets and test pins) say what such a simulation needs.
  The silicon is not affected.
* A side leaving reset starts a transfer only once the other side's
  synchronized toggle shows it idle, so no transfer completes on a stale
  acknowledge. A source reset's cleared values, the reset CTRL value or
  counters of 0, then cross as an ordinary update.
* While the destination is in reset it follows the request with its
  acknowledge, which absorbs any transfer, and clears its word and valid
  flag. The source sees the valid flag low and sends its current word again
  once the destination is running.

After a core reset the core therefore holds CTRL 0, not valid, until a word
sent after it entered reset arrives, and ``s_axis_tready`` stays low until
then. After a fabric reset the counter copies read 0 until the next snapshot,
which comes within two transfers of at most 8 ``clk`` plus 8 ``hclk`` cycles
each once the core is out of reset. No side ever captures a mixed word.

Test
----

The block has full scan in eight chains of equal length, within one flop.
Plain flops are swapped for ``SDFH`` scan flops after the floorplan, and the
chains are stitched by location after a first global placement, from
``scan_in[7:0]`` to ``scan_out[7:0]``. The scan ports stand in the RTL with
``scan_out`` tied low, and the flow connects them. The resulting chain order
and lengths are given in the integration notes.

``SDFH`` has only a QN output. Each flop inverts the data that it shifts, and
the functional output is the complement of the stored bit. The stitching
and the scan shift simulation account for the inversion.

In ``shift`` both clocks come from the tester as one group. Wherever a chain
passes between a ``clk`` flop and an ``hclk`` flop, a ``DLLx1`` lockup latch
is placed after the launching flop and clocked by its clock. The two clock
trees may then be skewed by up to half a shift cycle. Only the scan paths are
timed across the two domains. The functional crossings keep their exceptions
in ``shift``, because their D inputs are not selected while ``scan_en`` is 1.

Every ``cmp_clock_gate`` has its test enable tied to ``scan_en``, and shift
clocks all flops, the dictionary entries included. With ``test_mode`` high,
``rst`` follows ``rst_n`` without the synchronizer, and the tester controls
the core reset in the cycle it chooses. No chain ends on the first stage of a
synchronizer, because ``scan_out`` would then be a second load on that stage,
and sign-off's crossing check rejects a first stage that drives anything but
the second. The SRAMs are not scanned.

Manufacturability rules
-----------------------

The yield team's rules are applied by the project's scripts to the installed
kit, without changing the kit, and checked on the routed layout. Tracks are
counted from the block's first track of each layer. The M6 tracks (horizontal)
lie at y = 0.016 + 0.064k um and the M7 tracks (vertical) at
x = 0.016 + 0.064k um. A reserved track is one with k mod 5 = 0, that is at
0.016 + 0.32m um.

.. list-table::
   :header-rows: 1
   :widths: 22 45 33

   * - Rule
     - How the flow applies it
     - How it is checked
   * - Clock nets from the root to the last buffer level route on M5 and M6
       only, pin access aside
     - Once the tree is built, the trunk nets get a routing layer range of M5
       to M6. The leaf nets, from the last buffer to the flops and clock
       gates, are free. Trunks also keep off the M6 tracks beside reserved
       ones (k mod 5 = 1 or 4).
     - Routed rule check: no trunk wire off M5 and M6 beyond the stacks and
       short segments that reach a cell pin
   * - One site of padding on each side of scan flops and of cells with five
       or more signal pins
     - Placement padding on the masters that a Liberty query of signal pins
       finds, and on all scan flops, set before global placement and kept
       through detailed placement and any later legalization
     - Routed rule check: every padded instance has one site on each side
       that holds nothing but fill
   * - Every fifth M6 and M7 track is reserved for the NAND channel buses
     - Routing obstructions on all reserved tracks from the floorplan on.
       The power grid keeps its stacks and landings off them (see `Power
       grid`_), and pins use M4 and M5.
     - Routed rule check: no signal, clock or power metal on a reserved track
   * - The chip's buses must line up with the reserved tracks
     - Die width and height are multiples of 0.32 um (five tracks). The
       integration notes give the rule for the block's origin, and the LEF
       abstract obstructs M6 and M7 everywhere but the reserved tracks.
     - Outline check in CI, and a check of the abstract's M6 and M7
       obstructions against the reserved tracks

The routed rule check must report zero in each of its three counts, and no
exception is allowed.

Floorplan
---------

Outline
~~~~~~~

The die is an L. Its bounding box is W wide and H tall with W = 1.6 H, and
the north-east notch, 0.4 W by 0.45 H, is left to the NAND ECC decoder. The L
therefore covers 0.82 W H = 1.312 H\ :sup:`2`. Utilization is 48%, counted as
standard cells, taps and macros over the area of the L, so

.. code-block:: text

    H = sqrt((cell area + macro area) / (0.48 x 1.312))

rounded up to a multiple of 0.32 um, with W and the notch rounded to the same
grid. The first estimate of 5,500 um\ :sup:`2` of cells gives the outline
below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - First estimate
     - First synthesis (synth-1)
   * - Standard cells
     - 5,500 um\ :sup:`2`
     - 5,598 um\ :sup:`2`, each flop counted as its scan flop
   * - Macros (eight, 16.72 x 84 um)
     - 11,236 um\ :sup:`2`
     - 11,236 um\ :sup:`2`
   * - Area of the L at 48%
     - 34,867 um\ :sup:`2`
     - 35,615 um\ :sup:`2`, taps included
   * - Bounding box
     - 261.12 x 163.20 um
     - 263.68 x 164.80 um
   * - Notch
     - 104.32 x 73.60 um
     - 105.60 x 74.24 um
   * - South-east leg
     - 104.32 x 89.60 um
     - 105.60 x 90.56 um
   * - Utilization over the L
     - 47.9%
     - 48.3% after placement

The floorplan stage computes the outline from the synthesized netlist by the
formula above, allowing for the taps, so the outline follows the cell area
until RTL freeze, when it is fixed. The macros take about a third
of the L.

Regions and macros
~~~~~~~~~~~~~~~~~~

A macro is 84 um tall, more than half the die height, so an upright macro
fits only once in any column, and the leg (about 90 um tall) takes upright
macros only flush with its south edge.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Contents
   * - West arm, north part
     - Lane 0's four buffers, upright and flush with the north edge, with
       their pin edges toward lane 0's logic beside and below them.
       ``u_regs`` at the west edge.
   * - Elbow (south part of the west arm)
     - ``u_distributor`` at the west edge, ``u_gather`` at the south edge
       west of centre, and lane 1's dictionary, coder and packer in the east
       part next to the leg
   * - South-east leg
     - Lane 1's four buffers, upright and flush with the south edge, pins
       facing west toward lane 1's logic

The macros stand upright because each has its 267 signal pins on one 84 um
edge on M4, and those pins need the full length of that edge's tracks. Each
pin edge faces the logic that uses it, across a channel for pin access.
Macros rotated in facing pairs would put the pins of two macros into one
channel and leave too few tracks there for the registers, clock and power.

The leg holds lane 1's buffers and nothing more. With lane 1's logic in the
leg too, the leg would be filled to about 84% against 48% overall, so that
logic sits in the east part of the elbow and the gather moves west of
centre. Each lane's dictionary is one compact placement region with T at its
centre, and the coder and packer on the side toward the lane's output
buffers.

Pins
~~~~

No pin is placed on the notch edges. West pins use M4 and south pins M5, and
no pin lies on a reserved track.

.. list-table::
   :header-rows: 1
   :widths: 12 10 66 12

   * - Edge
     - Layer
     - Ports, from south to north on the west edge
     - Pins
   * - West
     - M4
     - Input stream, in the south half next to the distributor
     - 131
   * - West
     - M4
     - AHB-Lite (``hsel`` to ``hresp``) and ``irq``
     - 87
   * - West
     - M4
     - ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
     - 22
   * - South
     - M5
     - Output stream, under the gather
     - 132

Signals route on M1 to M7, and power on M8 and M9.

Power grid
~~~~~~~~~~

The grid uses M1 and M2 rails along the cell rows, M8 and M9 straps, and via
stacks between them. The SRAMs join it by a macro grid from their M4 power
pins. Rails lie every 0.27 um and alternate between VDD and VSS, so the
rails of one net are 0.54 um apart.

A stack that rises from a rail lands on M6 at the rail's y. The landing is one
wire wide in y (0.032 um) and needs the M6 spacing of 0.032 um to the
reserved track's wire, so its centre must lie at least one M6 pitch
(0.064 um) from the reserved track's centre. The reserved M6 tracks repeat
every 0.32 um starting at 0.016 um, and the rails repeat every 0.27 um. Since
32 x 0.27 = 27 x 0.32 = 8.64 um, the pattern repeats every 32 rails. Rail n
lies at 0.27n um, which is 0.01 x (27n mod 32) um above a multiple of
0.32 um, and because 27 and 32 have no common factor the 32 rails of a repeat
take each offset from 0.00 to 0.31 um once. A rail is blocked when its offset
lies less than 0.064 um from 0.016 um, which holds for the offsets 0.00 to
0.07 um (eight rails) and 0.28 to 0.31 um (four rails). About 12 of every 32
rails therefore cannot raise a stack. With the first rail at the die's south
edge these are rails 0, 5, 6, 7, 12, 13, 18, 19, 20, 25, 26 and 31 of each
repeat. Rail 6, for example, lies at y = 1.620 um and the reserved track at
1.616 um.

Two rails of the same net are two rows (0.54 um) apart, which moves the
offset by 0.22 um, or by 0.10 um the other way round the 0.32 um repeat. The
same-net neighbours above and below a rail therefore have offsets 0.10 um on
either side of its own. The blocked window is only 0.128 um wide and cannot
hold two offsets 0.20 um apart, so at most one of a blocked rail's two
same-net neighbours is blocked as well, and the other is a clear rail
0.54 um away. The grid follows these rules:

* Stacks rise only from clear rails, that is rails whose centre is at least
  0.064 um from the nearest reserved M6 track.
* Each blocked rail is joined by short M3 jumpers, at intervals along the
  rail, to the nearest clear rail of the same net, 0.54 um away. Without
  them a blocked rail would float.
* A stack's M7 landing lies on an M7 track with k mod 5 = 2 or 3, two
  pitches or more from each reserved M7 track.
* The macro grid's stacks obey the same M6 and M7 rules, measured from the
  centre of each M4 power pin of the macro.

The grid script computes the blocked rails from the actual row and track
coordinates rather than from the list above, and the rules hold for any
outline. The specification's limit for static IR drop is 3% on each rail,
with 4 mW for each SRAM. That share is the block's own, and the chip's grid
above the block adds its drop separately.

Reserved tracks in timing
~~~~~~~~~~~~~~~~~~~~~~~~~

Timing is signed off with the reserved tracks empty, but in the chip they
carry switching NAND buses that are asynchronous to ``clk``. A hold path with
a few picoseconds of slack whose capture clock trunk runs on M6 beside a
reserved track can fail once a bus switches beside it. Two rules follow.
Clock trunks are kept off the M6 tracks next to a reserved track
(k mod 5 = 1 or 4). Setup and hold of the routed design are also checked at
both corners with parasitics extracted from a copy of the layout whose
reserved M6 and M7 tracks are filled with wires, against the same limits.
This second check is ``make aggressor-timing``, and its results are kept in
the run records.

Timing budgets
--------------

Timing is signed off at SS, 0.63 V, 100 C for setup and at the fast corner
for hold, with 5% OCV, 35 ps of setup uncertainty and 8 ps of hold
uncertainty. The SRAM has a typical view only. It takes a 10% derate, and
any figure that rests on it is an estimate. All figures below are estimates
at the slow corner against the 1,176 ps period unless stated.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Path
     - Budget
   * - Dictionary loop
     - Clock-to-Q 55, T broadcast 60, byte compares and full-hit AND 140,
       prefix OR of the full hits 180, valid and reset terms 30, enable wire
       50, clock gate setup 40, skew 30. The sum is 585 ps. After the 35 ps
       of setup uncertainty about 556 ps remain, and the 5% OCV on the path
       (about 29 ps) still leaves more than 500 ps.
   * - SRAM read to the R1 register
     - Clock-to-Q 240 with the derate, wire 60, setup 30, so 330 ps. The
       macro's early clock (about 85 ps) adds to this path's margin.
   * - Registers to the SRAM inputs
     - The early macro clock takes about 85 ps from these paths (address,
       write data and enables)
   * - Input stream
     - 470 ps outside, so 670 ps inside to a register at the pin
   * - Output stream
     - 590 ps outside, so 550 ps inside from a register at the pin
   * - AHB-Lite (2,500 ps period)
     - 1,250 ps outside, so about 1,215 ps inside. The address phase is
       registered and ``hrdata`` is formed from the registered address phase.
   * - Hold into the SRAMs (fast corner)
     - The macro clock leads by at least 50 ps, which covers the macro's
       50 ps hold time without hold buffers on its inputs

The loop's figures for the compares and the prefix OR are those for LVT
gates at SS. The placed timing of the loop, with scan flops, clock gates, OCV
and uncertainty in, is recorded in the run records.

Size
----

``DICT_DEPTH`` sets the size and may be 48 to 64. It is planned at 64, and
the throughput does not depend on it. At depth 64 synthesis is estimated at
22,000 to 26,000 cells, of which about 4,100 are dictionary flops, 2,900
other flops and 15,000 to 19,000 gates. The routed design adds buffers, hold
cells and the clock tree.

The plan is about 50,000 instances, counted as the standard cells of the
routed design without taps, fill and decap. The count is taken at the first
synthesis, and ``DICT_DEPTH`` is set within 48 to 64 to come nearest to it. If
depth 64 still falls short, the depth stays at 64 and this specification
records the measured count against the planned 50,000 with the reason. The
design is neither padded nor cut to reach a size. The locked limit of 100,000
cells is a ceiling against runaway synthesis, twice the planned size, and
not the plan.

At depth 64 the first synthesis gave 32,207 cells, and placement 34,129
standard cells without taps. The dictionaries take about 8,500 cells each,
far more than the estimate, because every entry flop carries its compare
and shift logic. With the clock tree, hold buffers and repair,
the routed count came to 38,204 standard cells after the routing ECO of
route-2 and to 37,621 in route-3, so the design falls short of the planned
50,000 even at the largest depth. ``DICT_DEPTH`` therefore stays at 64, and
the plan is corrected to the routed count. The run records give the figures.

SLVT cells are at most 28% of all cells, and LVT is unrestricted.

Measured figures, among them the cell count and area, the outline at RTL
freeze, utilization, slack, the hold-buffer count, IR drop and the measured
throughput, are kept in the run records and not in this document.

Release 1.2: raw limit
----------------------

Release 1.2 adds the RAW_LIMIT register of *Ocana-CMP interface*, a largest
coded length that firmware will store coded. It is made as an engineering
change (ECO) on release 1.1's signed-off layout. ``make`` alone still
rebuilds release 1.1 from the frozen sources in ``rtl/``, ``model/`` and
``tb/``. The change to them is kept as patches in ``eco/raw_limit/``, which
``make eco-source`` applies to a copy, and ``make eco`` runs the ECO stage on
release 1.1's final database.

Logic
~~~~~

============================================ ============================================================
Unit                                         Change
============================================ ============================================================
``u_regs``                                   ``raw_limit`` (13 bits, reset 4,096) at word index 10, and
                                             ``previous_raw_limit`` for a read that meets a write; the
                                             address decode accepts index 10 and the read mux returns it
``u_ctrl_cdc``                               Word width 2 to 15: ``{raw_limit, CTRL}``, so the limit
                                             crosses with CTRL and CTRL_PENDING covers it
``u_distributor``                            ``raw_limit_seen`` and ``raw_limit``, sampled exactly as
                                             ``force_raw_seen`` and ``force_raw`` at a page's first beat
``u_lane0`` and ``u_lane1`` (``u_control``)  ``raw_limit`` for each buffer slot, taken at the end of the
                                             fill with ``force_raw``; the compare
                                             ``done_length > raw_limit[done_slot]`` joins ``done_raw``
============================================ ============================================================

The compared length is the packer's ``done_length``, the coded length in
bytes rounded up, which is the LENGTH that the coded packet would carry. It
never exceeds 4,096 unless ``done_over`` is set, which already sends the page
raw, so a limit of 4,096 or more changes nothing. A page over its limit
follows the path of a page over 4,096 bytes: ``done_raw`` sets the raw flag,
a LENGTH of 4,096 and the hold of the input buffer, and the gather and
RAW_PAGES are unchanged.

The compare sits in the cycle in which ``page_done`` is seen, between the
packer's ``done_length`` flops and the ``result_length``, ``result_raw`` and
``input_state`` flops of the lane control. It adds a 13-bit magnitude compare
(about five gate levels) and a 2:1 select of the slot's limit in front of the
existing OR into ``done_raw``. Both ends are ``clk`` flops of the same lane,
placed within about 10 um of each other, so the path keeps several hundred
picoseconds of the 1,176 ps period at the slow corner. The raw limit flops of
the lanes load only at the end of a fill, at least 1,024 cycles before the page can
finish coding, so their paths into the compare are not critical in function,
although they are timed as ordinary single-cycle paths.

Synthesis of the patched copy with the frozen script gives 32,573 standard
cells against release 1.1's 32,199, a delta of 374 cells, of which 130 are
flops. That delta is the plan's cell estimate for the ECO, so the ECO may add
at most 748 cells. The patch logic written against the frozen names (see
below) shares no logic with release 1.1 and takes 458 cells, which leaves
about 290 for hold buffers and lockup latches.

Netlist change
~~~~~~~~~~~~~~

The frozen synthesis renames most internal nets of a changed netlist, so the
change is not taken from a comparison of the two netlists. It is written
instead as a patch netlist against names that synthesis keeps: register
instances, ports and the pins of named registers. The patch holds the 130 new
flops with their input logic, and logic that gives each changed register or
port its new function from its old input net:

* ``read_phase``, ``write_phase``, ``read_previous``, ``hreadyout`` and
  ``hresp`` of ``u_regs`` also accept word index 10.
* ``hrdata[12:0]`` also carries RAW_LIMIT, and ``hrdata[1]`` also carries a
  changed raw limit as CTRL_PENDING during a STATUS read.
* ``held[1:0]``, ``request`` and ``resend`` of ``u_ctrl_cdc`` also start a
  transfer when only the raw limit has changed.
* The loads of each lane's ``done_over`` flop, which feed nothing but
  ``done_raw``, read ``done_over | over_limit`` instead. The scan input fed by
  that flop keeps the flop's own output.

Sign-off's equivalence check then compares the ECO netlist, register by
register, with the synthesized patched copy.

Placement, clocks and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~

No cell of release 1.1 moves. Each new cell is placed on free sites near the
pins that it connects to, in place of the fill cells there, with the one-site
padding of scan flops and of cells of five or more signal pins kept. The new
flops sit beside the registers of their unit: ``u_regs`` at the west edge,
the crossing near ``u_ctrl_cdc``, the distributor's near ``force_raw`` and
each lane's near its ``force_raw`` flops.

Each new flop is clocked from a nearby leaf buffer of its own branch
(``u_regs`` and ``held`` on the free-running ``hclk``, the crossing's
``dst_word``, the distributor and the lane control on the free-running
``clk``). The tree builder filled each leaf to about 21 sinks, so no leaf
takes more than four new sinks or ends more than three above the fullest
leaf of its clock, and the new flops spread over many leaves. The added load
moves the delay of each such leaf a little for the sinks that it has, so the
data nets into those sinks are repaired for hold with the new nets, and
port skew and the page buffer clock lead are checked again on the ECO
layout.

The new flops are swapped to ``SDFH`` and stitched into the eight chains so
that the lengths still differ by one flop at most (16 or 17 new flops in each
chain). Each group is inserted after a chain flop of its own clock near its
place, never after a synchronizer's first stage, whose only load must stay
its second stage. The ``hclk`` flops that chain 0's ``hclk`` section cannot
take open chains 1 and 2, right after ``scan_in``, each followed by a
``DLLx1`` lockup latch into ``clk``. No chain end changes, so none ends on a
synchronizer's first stage.

Hold and routing
~~~~~~~~~~~~~~~~

Setup and hold are repaired on the new and changed nets alone, and on the
data nets into the sinks of a leaf that took new flops, with every cell of
release 1.1 held as it is. Hold takes the 12 ps margin of release 1.1's
routing ECO, and is repaired again with the reserved tracks filled, to 4 ps.
The fill cells are taken out while the ECO works, because the repair finds
no room in filled rows, and are put back under their own names and places
except where a new cell covers them. The crossing's new ``held`` to ``dst_word`` paths keep the maximum
delay exception of the CTRL word and get no hold check. Only the new and
changed nets are routed, incrementally, with the M6 and M7 reserved tracks and
the M5 and M6 clock trunks kept, and fill is put back in the gaps that the
new cells leave. The plan's figure for nets routed again is about 900, the
nets that the change list and the repair touch. The router may also move the
wires of neighbouring nets where it makes room, which sign-off counts too.

Release 1.3: 1 GHz grade
------------------------

Release 1.3 is a faster speed grade of release 1.2, named ``ocana_cmp_1ghz``:
the same function with the core clock ``clk`` at 1 GHz. The block's two
lanes together take 8 bytes a cycle, so it carries 8.0 GB/s, and the
controller's two engines 16.0 GB/s, against 13.6 GB/s at 850 MHz. The
grade keeps the outline, the L and its notch, the eight page buffers and
their places, the pins and their sides, the manufacturability rules, the
reserved tracks, the M5 and M6 trunks, the padding and every other target
of the block. It is a new implementation, not an ECO: synthesis, scan,
floorplan, power grid, placement, clock tree, routing, the routing ECO, fill
and extraction all run again, on the grade's own constraints and settings in
``grade/1ghz/`` and in its own build folder. Releases 1.1 and 1.2 keep their
inputs and their layouts.

Source
~~~~~~

The grade's source is release 1.2's: release 1.1's ``rtl/``, ``model/`` and
``tb/`` with the raw-limit patches applied to a copy of its own. No RTL change
is planned. A change would be made only where a path report shows that no
physical fix closes a path class, as a patch applied after the raw-limit
patches, and would pass the testbench unchanged.

Constraints
~~~~~~~~~~~

The grade's functional constraints are the block's with ``clk`` at 1,000 ps.
Port budgets stay absolute delays, so the input stream keeps
1,000 - 470 = 530 ps inside the block (495 ps after the setup uncertainty)
and the output stream 1,000 - 590 = 410 ps (375 ps). Two more numbers change,
each for the same reason: the core reset into its first synchronizer stage
and the fabric to core crossings are each bounded to one core period (see
`Word crossings`_), which is now 1,000 ps, in the functional constraints and,
for the crossings, in the shift constraints too. Nothing else differs.

Path classes at 1 GHz
~~~~~~~~~~~~~~~~~~~~~

Figures are slack at SS in ``func``, with 5% OCV and 35 ps of setup
uncertainty, against the 1,000 ps period. A trial placed on the release
floorplan with the block's flow (run grade-trial-1 in the run records) met
every class with ideal clocks; after the clock tree, with the tree's
insertion delay at each clock gate, the classes below read as the middle
column. The last column is the plan for the grade.

.. list-table::
   :header-rows: 1
   :widths: 20 30 14 36

   * - Class
     - Budget at 1 GHz
     - Trial, placed / tree
     - Planned fix
   * - Output stream: ``m_axis_tready`` into the gather, and the gather to
       ``m_axis_*``
     - 410 ps inside the block, 375 ps after uncertainty, from or to a
       register near the south pins
     - +12.1 / +34.5
     - The placer already keeps the gather beside the south pins and no path
       report gives a reason to move a pin or a macro. Sizing and SLVT on the
       cone of ``m_axis_tready`` through the tree stage's repair, to the
       repair margin below.
   * - Input stream: ``s_axis_*`` into the distributor, and ``s_axis_tready``
     - 530 ps inside, 495 ps after uncertainty
     - +135.5 / +60.4
     - None beyond the repair. Hold: see below.
   * - Dictionary loop: search tuple through the compares and the prefix OR
       into the 128 entry clock gates
     - 965 ps after uncertainty. The placed trial shows about 735 ps of
       logic, over the release budget of 585 ps, and the tree takes another
       137 ps from it, because each entry's clock gate stands above its leaf
       buffers and checks its enable that much before the flops' edge
     - +183.6 / +46.9
     - Sizing and SLVT in the compare and prefix-OR cone; the gates stay LVT.
   * - Counters: the 32-bit counters of ``u_stats``
     - One 32-bit increment and its enable in a cycle
     - +101.7 / +30.6
     - Sizing and SLVT on the carry chain.
   * - CRC-32: the remainder update of each lane
     - 128 bits into 32 in a cycle, through the reader's select
     - +75.2 / +47.1
     - Sizing and SLVT on the XOR tree.
   * - Match coder and packer
     - Priority pick of the match location and the packer's shift
     - +84.7 / +33.6
     - Sizing and SLVT.
   * - Page buffer access: registers into the page buffers and the page
       buffers' read data into the R1 registers
     - Clock-to-Q 240 ps with the macro's 10% derate, wire and setup; the
       page buffer's early clock (the tree stage's 95 ps target at SS) helps
       the read and costs the writes
     - +273.3 / +163.3
     - None. The lead is kept for hold (see below).
   * - Word crossings
     - Bounds of one core period (1,000 ps) into the core and one fabric
       period (2,500 ps) into the fabric, without clock latency
     - +258.1 / +265.0
     - None.
   * - AHB-Lite register port (``hclk``, 2.5 ns)
     - 1,250 ps outside, about 1,215 ps inside
     - +744.7 / +802.8
     - None.

With the reserved tracks filled
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Timing with a bus wire on every reserved M6 and M7 track is a target of the
grade as of the block, and it binds first at 1 GHz. The trunks, held to M5
and M6, run under every reserved M7 track and across every reserved M6
track, so the bus wires' coupling, doubled on late paths, slows the clock of
every register. Between two of the block's registers the shared part of the
tree cancels much of it; on a port path the far end is the chip's register,
whose clock the bus wires do not reach, and nothing cancels. On the first
routed trial (grade-trial-1, the block's flow with its repair margin of
10 ps) setup lost 53 to 58 ps on register paths and up to 136 ps on
``s_axis_tready`` with the tracks filled, and the worst end missed by
23.3 ps. The plan answers each part at its cause:

- Setup of register paths: the tree stage's setup repair aims at 70 ps
  instead of 10, the measured loss of register paths plus the uncertainty
  of the estimate, and the routing ECO repairs setup again to 65 ps before
  its hold repair, because routing takes back up to 25 ps of the tree
  stage's margin. These are repair margins, not constraints: sign-off still
  times at 1,000 ps.
- Hold of the input stream: the capture clock is slowed and the launch at
  the chip's register is not, so the routing ECO pads the registers behind
  ``s_axis_*`` and ``m_axis_tready`` (341 of them) by 32 ps of hold beyond
  its 12 ps margin, through their hold uncertainty during that repair
  alone. The worst such end missed by 7.8 ps at FF without it.
- The routing ECO's second hold repair on filled parasitics stays as in the
  block.

The check's strictest reading, setup with the shared clock path held to its
routed credit, is not met by these margins: the trunks' coupling costs a
register path 95 to 115 ps in that reading, about half of it on the
first-level clock net, which also carries the feeds of both lanes' page
buffers (about 280 um of M5 and M6). Moving the feeds off that net cut its
share from about 59 to 33 ps but left lane 1's page buffers under the
50 ps lead at FF. The grade's run record gives the attempts, and the miss
is listed as open.

Vt budget
~~~~~~~~~

Flops, latches, clock gates, lockup latches and the tree's buffers stay LVT
from placement on, so the clock network is LVT throughout. SLVT goes only to
logic, by the repair's threshold swaps on the setup-critical cones of the
classes above. The budget is 10% of the standard cells, about 4,000 of the
39,000 that the trials route, against the specification's limit of 28%.
SLVT leaks about six times as much as LVT at SS (a NAND2x1 with both inputs
high: 77.6 nW against 12.3 nW in the kit's Liberty) and about ten times at
TT, so 4,000 SLVT cells would add about 0.26 mW at SS. Sign-off's power and IR
figures come from the grade's own routed netlist at 1 GHz, so they hold this
leakage, the upsizing and the added hold cells. The trials took 2 to 3% (run
records).

Hold, clock lead, ports and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Hold at FF: the upsizing makes data faster at FF. The routing ECO repairs
  hold to 12 ps at FF (target 10 ps), and again to 4 ps with the tracks
  filled, as in the block.
- Page buffer clock lead: the page buffers keep the block's feed choice and
  its lead targets, 95 ps at SS and 55 ps at FF, so that the lead at FF stays
  at least 50 ps over the macro's 50 ps hold time.
- Port skew: the tree builder's balance keeps the port registers within a
  few picoseconds of the mean clock arrival, from which the port budgets
  count; the own check reports it on the routed layout.
- Power and IR: the page buffers' stated 32 mW does not scale with the
  clock, so scaling release 1.2's 69.6 mW by the clock overstates the grade.
  The static drop (0.58% in release 1.2) was expected near 0.7%, well within
  3% per rail. Both are taken from sign-off on the grade's routed layout
  (76.3 mW and 0.75%, release 1.3).

Release 1.4: low-power layout
-----------------------------

Release 1.4 is release 1.2's function laid out again for power and area, named
``ocana_cmp_low_power``, at 850 MHz on release 1.2's constraints and limits.
It keeps the outline, the L and its notch, the pins, the page buffers and
their places, the reserved tracks, the M5 and M6 trunks, the padding and
every target of release 1.2, and adds three of its own: at most 59.0 mW on
the sustained workload (15% below release 1.2's 69.6 mW), at most 1,500 hold
buffers (half of release 1.2's 2,984), and fewer routed standard cells than
release 1.2's 38,202. The page buffer clock lead at FF must clear 50 ps by
more than release 1.2's 0.5 ps. Like the 1 GHz grade, it is a new
implementation from synthesis, in its own build folder and with its own
settings in ``low_power/``, and releases 1.1 to 1.3 keep their layouts.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``make power-breakdown`` splits a sign-off run's power by group, on the
activity of the sustained workload that sign-off simulates on the final
netlist. On release 1.2's sign-off run it gives:

=================================== ======= ======= =======
Group                               Count   mW      Share
=================================== ======= ======= =======
Page buffers, stated in the limits  8       32.000  46.0%
Page buffer clock pins              8       18.299  26.3%
Page buffers, rest of Liberty       8       1.142   1.6%
Clock tree buffers                  365     3.667   5.3%
Clock gates                         130     0.242   0.3%
Register clock pins                 8,620   7.149   10.3%
Registers, other pins               8,620   2.788   4.0%
Hold buffers                        2,984   0.308   0.4%
Other logic                         26,103  4.041   5.8%
Total                                       69.637
=================================== ======= ======= =======

The groups add up to sign-off's 69.637 mW exactly. The page buffer's Liberty
view charges 1.345 pJ on each rising and each falling clock edge, whatever
``ce_in`` holds, so each macro takes 2.29 mW at 850 MHz from its clock pin
alone. Yet each is enabled on a fraction of the cycles: the page reader
reads every fourth cycle and a lane writes one 128-bit word per four tuples.
On the workload ``ce_in`` is high 25.3% and 23.4% of the cycles on the
input buffers and 12.7% to 14.8% on the output buffers, 19.0% on average.
The 32 mW stated share is fixed by the limits and no layout change
reaches it.

Planned fixes
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 16 22 22 20

   * - Fix
     - Estimated saving
     - Timing cost
     - Hold cost
     - Scan and test
   * - Page buffer clock gates: each macro's clock passes an ICG that opens
       exactly when the macro is enabled
     - 18.3 mW x (1 - 0.19) = 14.8 mW, less about 0.05 mW for the eight
       gates, so about 54.9 mW in all
     - The enable now sets up at the gate's clock pin, which arrives with
       the page buffer's lead (95 ps at SS) and ahead of the macro by the
       gate's own delay. The enables are decoded from registered state and
       had more than 90 ps of slack at the tree stage.
     - The lead at FF now runs through the gate. The gate replaces the
       macro's own clock buffer, and its size (ICGx2 to ICGx8DC) trims the
       lead as the buffer's did.
     - ``scan_en`` opens the gate in shift, as for the dictionary's gates,
       so the macros see every shift edge exactly as in release 1.2.
   * - Tree with its long wires buffered every 50 um
     - Most of the port class (852) and of the page buffer inputs (209);
       a little clock power for the added buffers
     - The tree is deeper, so the insertion delay rises (about 50 ps at
       SS) and the port budgets, which count from it, move with it
     - Less coupling left unshared between launch and capture
     - None
   * - Scan chains stitched in the order of the tree's leaves
     - About 800 hold buffers
     - None: a shift path has 10 ns
     - Removes the cause of the scan class (below)
     - Chains keep their count, lengths within one flop, the one lockup
       latch and the synchronizer rule
   * - One feed buffer for each run of eight dictionary entries' gates
     - Most of the dictionary's 712
     - The entries' latency stays at the leaf level, one buffer above the
       leaf net that fed most of the run
     - Neighbouring entries share their feed
     - None

Hold-buffer causes
~~~~~~~~~~~~~~~~~~

Release 1.2's 2,984 hold buffers fall into four classes, and each has a
cause in the layout rather than in the constraints:

- Ports, 852, of which 807 on ``s_axis_tdata``. With their buffers in
  place these paths keep 74 to 78 ps of hold slack on the routed
  parasitics, which is what the routing ECO's repair with the reserved
  tracks filled takes from them. In that repair the coupling on the tree's
  long trunks is doubled on the capture clock of the distributor's data
  register (about 30 ps later at FF) and dropped on the register that the
  port budgets count from (about 15 ps earlier), so each data bit needs
  about six buffers.
- Scan, 1,077. Of 8,606 chain links, 7,021 join flops on the same leaf net
  and only 31 of them carry a buffer, while 1,585 join two leaf nets and
  about 1,000 carry one. The chains are stitched again after the tree, leaf
  by leaf, so that only about 320 to 420 links cross between leaves.
- Other, 833, of which 712 on the dictionary's entry-to-entry shift. The
  tree builder clusters each entry's gate with the flops around it, about
  three gates to a leaf net, so half of the neighbouring entries sit on
  different branches, with up to 30 ps of skew between them; with the
  tracks filled, the coupling on the part of the tree that the two entries
  do not share is doubled on the capture clock and dropped on the launch.
- Page buffer inputs, 209, on the write paths of lane 1's output buffers,
  whose lead is the smallest. Their feed crosses most of the die on one
  trunk, so the lead shrinks at FF and with the tracks filled.
- Crossings, 13, on the core reset's first stage and the scan links of the
  crossing flops.

Every class but the crossings comes back to the same cause: long clock
wires whose coupling to the bus wires is not shared by the launch and the
capture clock. The plan attacks it twice, at the structure of the tree and at
the order of its sinks:

- Buffer the tree's long wires (the tree builder's distance between
  buffers, 50 um), so that each trunk segment is short and its coupling
  shows up as a small change of a buffer's load rather than as the wire's
  own delay. This serves the ports, the page buffer inputs and the lead of
  lane 1 at once, and it is a setting that the 1 GHz grade could take.
- Stitch the scan chains in the order of the tree's leaves, by a walk of the
  tree, so that a link crosses leaves about 320 to 420 times in all.
- Give each run of eight dictionary entries one feed buffer for their
  gates, so that neighbours share a feed except at 7 boundaries in each
  lane, against about 25 with the tree builder's clusters.

A first attempt at the port class, a clock branch for the stream-input
registers from the clock port, was tried and dropped (review row P1): it
parts the data registers' launch clock from the page buffers' capture
clock, which they write 128 bits at a time, so the hold buffers moved to the
page buffer inputs and the port class did not shrink.

The plan expected about 2,984 less 800 (scan) and most of the ports' 852
and the dictionary's 712, with the page buffer inputs shrinking with the
lead. The classes are counted on every trial by ``make hold-buffers``, and
the low-power record gives what each fix achieved.

Hold margins, port minimum delays and every other constraint stay as in
release 1.2.

Clock gates in test
~~~~~~~~~~~~~~~~~~~

In shift, ``scan_en`` is high and opens every gate, the page buffers' too, so
each macro sees every shift edge. Its enable and write inputs then follow
the chains' contents, as they did in release 1.2 without a gate, so a shift
can write a page buffer. The page buffers are not scanned and hold no state
that a test relies on. In capture, ``scan_en`` is low and each gate follows
its enable as in functional operation. A gate's latch is transparent while
the clock is low, so an enable that settles before the rising edge opens the
gate for that edge, and a read or write on the first cycle after a gate
opens sees its edge like any other. A core reset in the middle of a page
clears the lane's control on its first edge, which still completes an access
that was pending, as in release 1.2, and every macro enable then stays low,
so the gates stay closed.

The saving of the gates, the lead at FF and hold into the page buffers are
estimates on the page buffer's typical-only abstract view. That view charges
its clock power on every edge, enabled or not, so the gates save 14.8 mW on
this model. A production SRAM whose clock power already falls while it is
disabled would gain less from them.

Release 1.5: 1 GHz grade of the low-power layout
------------------------------------------------

Release 1.5 is release 1.4's function laid out again at 1 GHz, named
``ocana_cmp_1ghz_low_power``: release 1.2's source with the page buffer clock
gates of release 1.4, on the 1 GHz grade's constraints and limits (release
1.3). It keeps the outline, the L and its notch, the pins, the page buffers
and their places, the reserved tracks, the M5 and M6 trunks, the padding and
every target of release 1.3, and it must close the reading that release 1.3
left open: setup with the reserved tracks filled and the shared clock path
held to its routed credit. Its own targets are at most 64.9 mW on the
sustained workload (15% below release 1.3's 76.3 mW), at most 3,000 hold
buffers (release 1.3: 4,312), fewer routed standard cells than release 1.3's
39,766, and a page buffer lead at FF of at least 51 ps. It is a new
implementation from synthesis in ``build/ocana_cmp_1ghz_low_power``, with
its settings in ``grade/1ghz_low_power/``, and releases 1.1 to 1.4 keep
their layouts.

Source and constraints
~~~~~~~~~~~~~~~~~~~~~~

The source is release 1.4's copy: release 1.1's ``rtl/``, ``model/`` and
``tb/`` with the raw-limit patches and then the clock gate patch. No RTL
change is planned. The constraints are the grade's files, ``grade/1ghz/``,
unchanged: 1,000 ps, 35 ps of setup and 8 ps of hold uncertainty, 5% OCV and
10% on the page buffer, and port budgets counted from the register at the
mean clock arrival.

Path classes with the buffered tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4's tree, buffered every 50 um, raised the insertion delay at SS
by 51 ps at 850 MHz (268.4 to 319.2 ps, mean over the registers). At 1 GHz
release 1.3's tree had 272.9 ps, so about 325 ps is expected. The budgets
move with it as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Class
     - Effect of the deeper tree and the gates
     - Expected at SS, after the ECO
   * - Input and output stream
     - The budgets count from the register at the mean arrival, so the
       insertion itself cancels. Each port path keeps the OCV on the whole
       insertion (5% late on the reference, 5% early on the capture), about
       33 ps at 325 ps against 27 ps in release 1.3, and the capture
       register's distance from the mean. Every branch that moves the mean,
       such as the dictionary's feed buffers, moves every port path with it.
     - Output stream +60 to +65 ps (release 1.3: +64.8), input stream
       about +70 ps
   * - Page buffer gate enables
     - The enable is decoded from registered state and sets up at the
       gate's clock pin, which arrives with the lead, 95 ps ahead of the
       registers at SS, less the ICG's setup. At 850 MHz the enables kept
       +408.4 ps, and 176 ps come off at 1 GHz.
     - About +230 ps
   * - CRC-32
     - Registers on both ends, so the insertion cancels. The OCV on the
       unshared branches stays as in release 1.3.
     - +60 to +65 ps (release 1.3: +65.9)
   * - Dictionary loop
     - Each entry's gate checks its enable one stage above the leaf, as in
       release 1.3. A feed buffer between the tree and a run of gates adds
       its own delay to the gates' clock and to the entries' registers.
     - About +100 ps, if the feed buffer adds no more delay than the leaf
       buffer it replaces
   * - Counters, match coder and packer, page buffer access, crossings,
       register port
     - As release 1.3
     - As release 1.3

With the reserved tracks filled, release 1.3 lost 95 to 115 ps on a register
path in the held reading, about half on the first-level net that also
carried both lanes' page buffer feeds. Release 1.4's tree took the same
reading from +32.3 ps (release 1.2) to +101.8 ps at 850 MHz, a loss of about
43 ps from its empty setup, and the grade's trial 12 with the same span
reached +49.1 ps after routing with the tracks empty. The plan first
expected a loss of 45 to 60 ps. Measured on the trials, register paths lose
87 to 100 ps from their empty setup in this reading (review row L1), about
46 ps of it on the shared clock path, so they need about 90 ps of empty
setup, more than the repair margins of release 1.3 leave on lane 1's CRC-32.

Power and hold buffers
~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's sign-off run splits as release 1.4's did (``make
power-breakdown``): 32.000 mW stated for the page buffers, 21.520 mW on their
clock pins, 4.455 mW in 410 tree buffers, 8.339 mW on 8,618 register clock
pins, 0.455 mW in 4,312 hold buffers. With each page buffer clocked only on
the cycles that enable it (19.0% on average on the workload), the gates save
21.52 x 0.81 = 17.4 mW, less about 0.03 mW for the eight gates. The deeper
tree adds about 0.4 mW, as 0.31 mW did at 850 MHz. The estimate is about
59 mW against 64.9 mW.

Release 1.3's 4,312 hold buffers were 1,847 scan, 305 page buffer outputs,
296 page buffer inputs, 14 crossings, 811 ports and 1,039 other. Release
1.4's fixes act on the same classes: stitching the chains in the tree's
order took release 1.4's scan class from 1,057 to 237, and the dictionary
feed runs took its entry-to-entry shift from 927 to 530. Two more buffers
come from the grade's own settings. The 32 ps pad behind the stream inputs
is an uncertainty on the clock pins of 341 registers, so it pads the scan
links into those registers and the gather's own paths as well as the port
paths, and the ECO's setup repair to 65 ps leaves more short paths at FF.
The plan expects about 500 scan, 250 page buffer inputs, 800 ports and
1,000 other, 2,500 to 2,800 in all.

Settings
~~~~~~~~

The layout's settings source release 1.3's and release 1.4's files as they
stand, and set only what differs:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Setting
     - Here
     - Reason
   * - Flops, latches and clock gates LVT from placement (1.3)
     - kept
     - The clock network stays LVT, and the flops' clock-to-Q is the same
       at every stage.
   * - Setup repaired to 70 ps after the tree and to 65 ps in the routing
       ECO (1.3)
     - kept
     - The register paths need about 60 ps of empty setup for the held
       reading, and routing takes back up to 25 ps between the stages.
   * - 32 ps hold pad on the 341 registers behind the stream inputs (1.3)
     - changed
     - Kept at 32 ps on the paths from the stream inputs, which it stands
       for, and taken off the paths from registers into the same registers
       for that repair. On a routed trial the pad put 802 ends at FF under
       the margin, 345 of them scan links, and on the port paths alone 342.
       Those paths are then held to the ECO's usual 12 ps like every other.
   * - Tree buffered every 50 um (1.4)
     - kept
     - It is the fix for the held reading.
   * - Dictionary gates fed in runs of eight (1.4)
     - changed
     - Kept, with a BUFx12f feed in place of the BUFx4. At 1 GHz the BUFx4
       took 54 ps at SS with a 65 ps slew on its eight gates, so the 4,096
       dictionary registers were clocked 30 ps after the rest, which moved
       the mean arrival and left the output stream 10 ps.
   * - Scan chains stitched again in the tree's order (1.4)
     - kept
     - The scan class is the largest of release 1.3. The stitch now keeps
       a synchronizer's first stage off the flop before a clock change, where
       the lockup latch would be a second load of it (sign-off's crossings
       item failed on the first run).
   * - ECO hold repairs free to take setup down to 0 ps (1.3)
     - changed
     - They keep 65 ps, the ECO's setup margin. Free, they took the output
       stream from +73.0 to +19.0 ps on a trial, which then missed with the
       tracks filled (review row L4).
   * - Page buffer feeds from the tree net that gives the lead, driver at
       the middle of the group (1.2)
     - kept
     - Hung from the middle, the drivers make two upper tree nets 129 and
       156 um long against about 40 um for the tree's own spans, on the
       shared clock path of most register pairs, where with the tracks
       filled they carry the most coupling of any clock net. Feeding each
       group from a copy of its feed net's driver took that wire off the
       shared path and cut the held loss by about 16 ps, but lane 1's lead
       at FF then needed its largest gates, which found no room beside its
       page buffers (run record). The feeds stay as they were.
   * - Page buffer lead at FF after the tree: 63 ps, not 55 ps
     - changed
     - Routing took up to 9.3 ps of lane 1's lead at FF, and the routed
       lead must be at least 51 ps.

Hold margins, port minimum delays and every constraint stay as in release
1.3. The grade's run record gives the trials, each judged at the tree stage
by the page buffer lead at FF and after routing by the filled-track check's
held reading, and the attempts at that reading which were not kept.

Gates at 1 GHz, scan and IR
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gates behave as in release 1.4: ``scan_en`` opens them in shift, so the
page buffers see every shift edge at 100 MHz, and in capture and in
functional operation each follows the macro enable. The enable's setup at
1,000 ps is the gate's own check and is timed by sign-off. IR: the added
tree buffers and the feed buffers switch every cycle but take about 0.4 mW,
against release 1.3's 0.75% drop on 76.3 mW, and the gates take about 17 mW of
switching off the page buffers' pins, so the drop is expected to fall. The
gates' saving is measured on the kit's page buffer model, which charges its
clock power on every edge, and a production SRAM whose clock power falls while
it is disabled would gain less.

Release 1.6: ECO-ready layout and the interrupt test bit
--------------------------------------------------------

A block that has taped out takes its late fixes as metal-only changes: the
base layers' masks are kept, so a fix can only rewire and use spare cells
that the base already holds. Release 1.6 makes the 850 MHz block ready for
such changes and then makes one. It has two layouts:

* ``ocana_cmp_spares``, release 1.4's function on release 1.4's constraints,
  laid out anew from synthesis in ``build/ocana_cmp_spares`` with spare cells
  designed in, in the release outline with the same L, notch, pins, page
  buffer places, reserved tracks, M5 and M6 trunks and padding. It is the
  base, and a tape-out candidate by itself.
* ``ocana_cmp_irq_test``, the interrupt test bit (CTRL.IRQ_TEST of *Ocana-CMP
  interface*, section Registers) made on the base's routed database as a
  metal-only change in ``build/ocana_cmp_irq_test``. Spare cells take the new
  logic, and no cell is added, removed, moved or resized.

The base keeps every target of release 1.4 and has its own: at most 56.0 mW
on the sustained workload (release 1.4: 55.2 mW) with the spares' share
given apart, at most 2,459 hold buffers, at most 37,726 functional standard
cells with the spares, 1.5% to 3% of them, counted apart, a page buffer lead
at FF of at least 51 ps, and every logic kind of spare within 25 um of every
functional standard cell, and a spare flop of each clock within 25 um of
every register of that clock. The change keeps the base's targets and adds
the ``irq`` output within its 1,250 ps budget.

Spare cell mix
~~~~~~~~~~~~~~

The mix follows what a late fix in this block takes. Each group holds one
cell of each logic role, a tie cell, and a flop of each clock whose
registers lie near it.

======== =========== =========================================================
Role     Cell        A fix that needs it
======== =========== =========================================================
and2     AND2x2      Synchronous reset of a new register bit (``hresetn`` or
                     the core reset gates the next state)
ao22     AO22x1      Load-enable mux of a register bit, and a read mux term
or2      OR2x2       Interrupt and status terms, a new term into a read mux
nand2    NAND2x1     Decode of an address or a state
nor2     NOR2x1      Decode, and a term of an all-zero test
aoi21    AOI21x1     A state machine's next-state term
oai21    OAI21x1     The same in the other polarity
xor2     XOR2x1      A counter bit (toggle on carry)
inv      INVx1       The true value of a flop, whose scan cell has only QN
buf      BUFx2       Drive of a long new net
delay    BUFx2       Hold delay on a new short path (the cell the ECO's hold
                     repair uses)
flop     SDFHx1      A new register bit of clk or hclk, in a scan chain
tie      TIELOx1     Holds every input of the group's free cells low
======== =========== =========================================================

All are LVT, as the flops and clock cells of release 1.4 are, and none is a
cell that the flow's dont-use list bars. A group is named for its place:
``r<row>c<column>`` on the grid below, ``x<n>`` where a group was added to
cover a cell, or the unit beside which it stands. Its cells are
``spare_<group>_<role>``, its flops ``spare_<group>_flop_clk`` and
``spare_<group>_flop_hclk``, and its tie net ``spare_<group>_tie_lo``.

Placement
~~~~~~~~~

The spare stage (``flow/spares.tcl``) runs after a first global placement of
the functional cells and before the chains are stitched, and finds each place
by query:

1. Every other point of a square grid of 19 um over the core, those whose row
   and column add up to an even number. Their diamonds of 19 um Manhattan
   radius tile the plane, so this lattice covers the L with half the groups of
   the full grid. A point is kept where a free row place lies within 9.5 um of
   it, so the lattice follows the L and stays off the page buffers and the
   notch.
2. One group more beside each of the register slave (``u_regs``), the control
   crossing (``u_ctrl_cdc``), the gather (``u_gather``) and each lane's
   control (``u_lane0.u_control``, ``u_lane1.u_control``), at the mean place
   of the unit's registers, where fixes to registers, interrupts, the
   crossing and the page sequencing land.
3. A group at every row place still farther than 19 um from a group's
   centre, the farthest first, until none is left. Row places are sampled
   every 2 um on every fourth row, clear of the page buffers' 2.16 um halo and
   of the notch, so the channels between the page buffers are covered as well
   as the cells that the first placement put there.
4. A clk flop in every group, and an hclk flop in the groups nearest to the
   hclk registers, until every hclk register has one within 19 um.

Each group is a block of three rows, about 2.5 um wide, at the free place
nearest its point, clear of taps and of the other groups. The channels
between the page buffers leave rows 6.37 um wide, so a group on one row
(6.9 to 8.4 um) would not fit there: on the first trial such groups landed 46
to 84 um from their points (review row C3). The 19 um reach to a group's
centre leaves 6 um for the block's half size (about 1.7 um), the sampling
(1.5 um) and legalization, within the 25 um target. The spares are placed
FIRM through the timing-driven placement, then legalized with every other cell
and with the same padding rule (scan flops and wide cells one site either
side), so no spare breaks a placement rule that a functional cell keeps.

On the second trial's placement the query gave 43 lattice groups, five unit
groups and 34 added groups, most of them in the channels and along the L's
edges, 82 in all with an hclk flop in 4, 1,070 cells. The functional cells
rise from about 35,000 placed to about 37,400 routed (release 1.4: 37,726,
most of the rise hold buffers), so the spares come to about 2.9%, inside the
1.5% to 3% target, and 3.06% of the placed cells.

Spare flops, ties and outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A spare flop's clock pin is on its clock's port net before the tree is
built, so the tree builder makes it a sink like any register, and its scan
enable is on ``scan_en``. The chains are stitched with the spare flops in
them, then stitched again in the tree's order like every flop of release
1.4, so a used spare flop is clocked and stays scanned with nothing to do at
ECO time: the change moves its D from the tie net to the new logic and takes
QN. The chains stay balanced within one flop, because the spares count in
them. The flop's QN drives only the next scan input in the base, and its D
is tied low, so after the first clock edge it holds a known value.

Each group's TIELOx1 drives every input of the group's free logic cells and
its flops' D, so every free output is known in simulation and silicon (inv,
nand2, nor2, aoi21 and oai21 give 1; and2, or2, ao22, xor2, buf and delay
give 0). Free outputs are left open. The tie net and the free logic cells are
held (dont_touch) so that no repair sizes or buffers them, and the change's
stage frees the ones that it uses. The flops stay free, because the tree builder
stops on a held flop, so a repair may size one up (two of 59 were on the first
trial), and any SDFH of the LVT set serves as a spare flop. The spare-cell check
(``scripts/spare_check.py``) holds the final layout to the names, the count
by kind, the reach of each kind and of each clock's flops, the tie-offs and
the open outputs, and reports which spares a change has used.

Settings
~~~~~~~~

The base takes release 1.4's settings by reference (``low_power/settings.tcl``)
and adds the spare stage: the 50 um tree spans, the dictionary's feed runs of
eight, the chains stitched in the tree's order and the LVT step stay. Release
1.5's stitch rule at clock changes is in the shared stitch script and so
applies here too. The trials (spares run record) set four more, each the
fix of a measured miss:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Setting
     - Reason
   * - Spares kept off a 12 um square beside each page buffer's clock pin
     - The tree stage sets each page buffer's gate just outside the clock pin.
       A spare block there pushed lane 1's gate 65 um away in legalization, its
       lead at FF fell to 24.3 ps and 402 hold buffers went in front of the
       page buffers (sp-t2).
   * - Page buffer lead at FF aimed at 60 ps after the tree (release 1.4:
       55 ps)
     - The tree's repair and routing took up to 7 ps of lane 1's lead (48.6 ps
       routed on sp-t5), against the 51 ps that the layout must keep.
   * - Setup repaired to 120 ps after the tree and in routing, and to 110 ps
       in the routing ECO, whose hold repairs keep that margin (release 1.4:
       10 ps, and no setup repair in the ECO)
     - With the reserved tracks filled and the shared clock path held to its
       routed credit, lane 1's CRC-32 lost 136 ps on sp-t5 (+101.7 ps empty,
       -34.6 ps held), more than release 1.4's 43 ps, because the tree with
       the spare flops is about 25 ps deeper at SS. Release 1.5 met the same
       reading with repairs to 70 and 65 ps at 1 GHz.
   * - The routing ECO checks the V0s again after its V0 repair and routes
       again the nets that bury one, up to three rounds (releases 1.1 to
       1.5: one pass on the positions found before the ECO)
     - On sp-t6b the repair routed a spare group's tie net again for one V0,
       and the new route buried the V0 of the next cell on the same net; the
       V0 check failed on that one V0 of 6,981.

Release 1.5's 32 ps hold pad on the paths from the stream inputs is a
setting of the 1 GHz grade's constraints that release 1.4 does not have, and
is not taken.

Cost
~~~~

Free spares hold constant inputs, so their share of the power is leakage
(about 3 uW at TT for 1,070 cells) and the spare flops' clock pins: 86 clock
pins at release 1.4's 0.83 uW each, 0.07 mW, with the tree buffers that they
add. The plan expects 55.3 mW against 56.0 mW, and ``make spares-power-breakdown``
gives the spares' share from the sign-off run. The spare flops join chains
within a tree leaf, where links rarely need a hold buffer (release 1.4: 259
scan hold buffers for 8,620 flops), so the hold buffers should stay near
release 1.4's 2,459. The margin on that target is small, and the run record
gives the classes. The functional cells should stay near release 1.4's
37,726, and this target is tight as well.

The interrupt test bit
~~~~~~~~~~~~~~~~~~~~~~

The function is CTRL bit 2 as *Ocana-CMP interface* gives it. ``irq`` follows
the write at the same edge as a write to IRQ_ENABLE does. The control crossing
starts when the value that the core holds changes, and IRQ_TEST is not part of
it, so a write that changes only IRQ_TEST starts no transfer and leaves
CTRL_PENDING clear, as a write of the values already held does in release
1.2. This is the smallest change of behavior: the crossing's word and the
core are untouched, and the write decode of CTRL is reused as it stands. The
RTL change is ``eco/irq_test/rtl.patch``, applied to a copy after the clock
gate patch. It adds two registers, ``irq_test`` and ``previous_irq_test``
(the value before a write, for a read in the write's data phase), and three
terms. The change file (``eco/irq_test/gates.tsv``) maps them onto nine
spares:

===================== ========== ==========================================================
Gate                  Spare      Function
===================== ========== ==========================================================
``irq_test``          hclk flop  D is the next IRQ_TEST, QN stays on its scan link
``irq_test_true``     inv        IRQ_TEST from the flop's QN
``write_data``        and2       ``hresetn & hwdata[2]``
``previous_next``     and2       ``hresetn & irq_test``, the previous flop's D
``write_mux``         ao22       ``write_ctrl ? write_data : previous_next``, the next
                                 IRQ_TEST with its reset
``previous_irq_test`` hclk flop  D is ``previous_next``
``irq_next``          or2        the ``irq`` register's old D ORed with the next IRQ_TEST
``read_current``      oai21      IRQ_TEST's read term, into the inverter in front of
                                 ``hrdata[2]``'s read mux output
``read_previous``     oai21      the previous value's read term, into ``hrdata[2]``'s
                                 output buffer
===================== ========== ==========================================================

``write_ctrl`` and its inverse, ``hresetn`` behind its input buffer, the CTRL
read selects and the inverter in front of ``hrdata[2]`` already exist in the
base's netlist, where they serve CTRL bits 0 and 1, so the change taps them
and adds no decode. The previous flop's D also serves as the held value in the
write mux, because ``hresetn & irq_test`` is what IRQ_TEST keeps when CTRL is
not written. The ECO stage (``flow/spare_eco.tcl``) reads the gates and
connections from the change file, picks for each gate a free spare of its
kind by query, frees its inputs from the tie net, connects it, routes only the
changed nets, checks the wiring and the V0s as release 1.5's routing ECO does,
extracts and reports, and fails when any instance differs from the base's.
The next metal-only change reuses the stage with a new file.

The pick takes the nearest free spare of the kind to the centre of the gate's
drivers and loads that is not the last free spare of its kind within 25 um of
some functional cell (for a flop, of some register of its clock), so that a
change leaves the reach as the base holds it for the next one. Where every
free spare of the kind is such a last one, it takes the spare that leaves the
fewest cells beyond the reach, the nearest of those, and the stage says so.
The nearest spare alone, as first written, left cells 33.1 um from a free
and2 and hclk registers 38.4 um from a free hclk flop on sp-t6b, because the
base's groups stand one reach apart, so most spares are the last of their
kind for some cell. The pick costs wire: a gate can take a spare up to about
30 um from its drivers and loads instead of 10 to 20 um, which the change's
paths, all of hclk with 2,500 ps, carry with a wide margin (interrupt test
bit's run record).

A register bit of the register slave takes two hclk flops (its value and its
value before a write). The base holds four hclk flops, in the groups nearest
the 312 hclk registers, each register with one within 19 um; no two of them
can be taken with every hclk register left within 25 um of a free one (27.2 um
at best on sp-t6b), so a change of a register bit leaves the hclk flop reach
beyond the target. A base with more hclk flops (sp-t7 and sp-t9 in the spares
run record) met that reach after the change but missed the hold-buffer and
cell targets, so the base keeps four (open in the README).

New path classes
~~~~~~~~~~~~~~~~

=============================== ================================= ============================
Path                            Budget                            Expected
=============================== ================================= ============================
``irq`` register to ``irq``     1,250 ps output budget of the     Unchanged from the base: the
                                2,500 ps hclk period              register and its output path
                                                                  stay as they are
hwdata[2] to IRQ_TEST and       1,250 ps after the 1,250 ps input Two spare gates and up to
``irq`` D                       budget                            about 60 um of new wire, well
                                                                  under 400 ps at SS
CTRL read selects to            1,250 ps output budget, after the The select terms as in the
``hrdata[2]``                   registers' clock-to-Q             base plus ao22 and or2, about
                                                                  150 ps more than bit 0's path
IRQ_TEST to its own D, to       2,500 ps setup, hold at FF with   Setup met by a wide margin.
previous IRQ_TEST and to        the ECO's 10 ps target            Hold: two to three gates of
``irq`` D                                                         about 15 ps each at FF and
                                                                  new wire, against a skew of
                                                                  a few ps inside one hclk leaf
=============================== ================================= ============================

Hold at FF on each new path can be fixed only with the ``delay`` and ``buf``
spares near it, so the stage times the new paths at FF after routing and puts
a free ``delay`` spare into a path that misses, again by query, then routes
again. ``hwdata[2]``'s input path has a minimum delay of 0 at the port, like
``hwdata[0]`` and ``hwdata[1]`` into CTRL, which in release 1.4 needed hold
buffers of the routing ECO (review row C6). The change's two spare gates on
that path give it the delay that the buffers give the other bits.

Sign-off and checks
~~~~~~~~~~~~~~~~~~~

Both layouts are signed off as release 1.4 is, on its two modes, crossings,
allowances and exclusions. Equivalence, crossings, scan and four-state
simulation run with the spares in. Sign-off's equivalence compares only with
``scan_en`` low, where a free spare flop's QN reaches nothing, and a free
spare logic cell drives nothing, so no entry is needed for them. The change's
configuration has ``[frozen]`` with the base's final DEF as start, keeping
base_layers, ports, pins, pin_order and outline with no exception, and its
equivalence reference is the patched copy resynthesized. Its testbench adds
the IRQ_TEST tests (``eco/irq_test/tb.patch``) as parts of the registers run,
since sign-off runs at most 12. The project's own checks of release 1.4 run
on both layouts, with the spare-cell check on both, the used spares
reported on the change.

Release 1.7: word crossing repair
---------------------------------

Release 1.7 mends the word crossings' return to idle (`Word crossings`_) in
both blocks that chip integration takes. Before the repair the source kept
its held copy when it returned its request to idle, so a destination that
left reset before that return arrived could capture the word from before the
reset. The RTL change is ``eco/crossing/rtl.patch``, applied last to each
block's copy, and it gives two layouts:

* ``ocana_cmp_crossing``, the interrupt test bit's block (release 1.6) with
  the repair, at 850 MHz. It is a metal-only change on that block's routed
  database, in ``build/ocana_cmp_crossing``, made with its free spares.
* ``ocana_cmp_1ghz_crossing``, release 1.5's block with the repair, at
  1 GHz. Release 1.5's layout has no spares, so the change adds new cells on
  free sites of its routed database, in ``build/ocana_cmp_1ghz_crossing``,
  and moves no cell.

Each keeps every target of the block that it repairs, with the locked limits
of its grade unchanged.

The change in gates
~~~~~~~~~~~~~~~~~~~

Synthesis gives each held bit a register behind a mux, whose select is the
load enable (``!src_rst && start``, with an inverted copy). The repair makes
that enable ``(!src_rst && start) || (src_rst && settle_count == 15)``. The
request and the force flag read the same enable. In reset the request is
either cleared by the settle count or kept, and the force flag is set, both
whatever the enable, so every load of the enable moves to the new one and
no other function changes. Sign-off's equivalence proves each layout against
its patched copy resynthesized.

The placer's repair left two copies of the control word's enable, so each
gets its own OR. At 850 MHz the counter word's request logic already forms
the new enable, inverted (``_33606_``), and one spare buffer takes it to the
roots of the enable's buffer tree, whose other loads stay as they are.

===================== =========== ============ ================================================
Gate                  850 MHz     1 GHz        Function
===================== =========== ============ ================================================
``ctrl_settled``      nor2        or2          The control word's count at 15 (inverted at
                                               1 GHz, ``ctrl_not_settled``)
``ctrl_return``       and2        nor2         The count at 15 with ``hresetn`` low
``ctrl_load``         or2         or2          The first enable copy ORed with the return
``ctrl_load_copy``    or2         or2          The second enable copy ORed with the return
``stat_load_n``       buf         n/a          The counter word's new enable, inverted, to the
                                               roots of its tree
``stat_not_settled``  n/a         or2          The counter word's count below 15
``stat_return``       n/a         nor2         The count at 15 with the core in reset
``stat_load``         n/a         or2          The counter word's enable ORed with the return
===================== =========== ============ ================================================

The change files are ``eco/crossing/gates.tsv`` and
``grade/1ghz_crossing/gates.tsv``. Each names nets of its own start layout,
whose synthesis and repairs differ. Every new path ends at a held register,
a request or a force flag of the crossing, in the clock domain of its
source. At 850 MHz the spare pick keeps each kind's reach (`The interrupt
test bit`_), so some spares lie 30 to 50 um from their nets. That costs the
hclk paths of the control word little against their 2,500 ps.

New cells
~~~~~~~~~

Where a layout has no spares, the ECO stage takes a new cell of the spare
role's master for each gate (``ECO_NEW_CELLS``). It removes the fill within
6 um across and 3 um up or down of the centre of the gate's drivers and
loads, and legalizes the new cell with every other cell locked. After routing it fills the gaps again with plain fillers,
as the final stage does. The comparison with the start then allows exactly
the new cells and leaves fill aside. Sign-off's frozen item keeps ports,
pins, pin order, outline, placement and clock tree from release 1.5's final
DEF, and the change's own goals are no cell moved and at most 14 added,
twice the seven planned.

Test
~~~~

The testbench's reset overlap test (``eco/crossing/tb.patch``) works both
cases through the ports. A page is offered while the core leaves a 20-cycle
reset, with FORCE_RAW written before, and a fabric reset starts at every
offset from 0 to 23 ``hclk`` cycles into the core reset. The page must come
out coded, unless the fabric reset starts so late that FORCE_RAW can still
reach the core. The counters and STATUS are read with the core in reset
after fabric resets of 1 to 20 cycles, with counters not 0 before, and must
read 0 and BUSY 0. In a core reset of 40 cycles alone they must keep the
values read before it. Each case starts from both resets held together, which
returns both handshakes to idle, and runs twice: after one CTRL write or
two, and after one page or two, so that the request enters the resets at 0
and at 1. The test runs inside the short reset run, because sign-off takes
at most twelve runs. Sign-off's fault ``return_keeps_held_word`` removes the
load from the copy, and the bench must then fail.
