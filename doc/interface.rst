Ocana-CMP interface
===================

Ocana-CMP takes 4 KiB pages on a 128-bit AXI4-Stream, compresses each page on
its own, and returns one packet for every page on a second 128-bit
AXI4-Stream. An AHB-Lite slave gives you control, status, counters and an
interrupt. This document states everything that you can see at the ports and
registers, so that you can build a model or a testbench from it.

This document describes release 1.2 and the later releases, which keep its
ports and registers. Chip integration takes ``ocana_cmp_crossing`` at 850 MHz
and ``ocana_cmp_1ghz_crossing`` at 1 GHz (release 1.7).
Release 1.2 adds one register, RAW_LIMIT, to release 1.1 and changes no port.
It is made as an engineering change on release 1.1's signed-off layout:
``make`` alone rebuilds release 1.1, from which the change starts, and
``make eco`` builds release 1.2 from it.

Release 1.6 adds one bit, CTRL.IRQ_TEST, to release 1.2's function (in the
layout ``ocana_cmp_irq_test``) and changes no port. It is made as a metal-only
change on the layout ``ocana_cmp_spares``, which has release 1.2's function.
Release 1.7 changes no port or register. ``ocana_cmp_crossing`` keeps
IRQ_TEST, and ``ocana_cmp_1ghz_crossing``, like every release other than 1.6,
reads CTRL bit 2 as 0 and ignores a write to it.

Ports
-----

=================== ===== ===== ======================================================
Port                Dir   Width Function
=================== ===== ===== ======================================================
``clk``             in    1     Core clock, 1.176 ns (1.000 ns in the 1 GHz grade)
``rst_n``           in    1     Core reset, active low, asynchronous
``s_axis_tdata``    in    128   Input page data
``s_axis_tvalid``   in    1     Input beat valid
``s_axis_tready``   out   1     Input beat accepted when high with ``s_axis_tvalid``
``s_axis_tlast``    in    1     Last beat of a host packet
``m_axis_tdata``    out   128   Output packet data
``m_axis_tvalid``   out   1     Output beat valid
``m_axis_tready``   in    1     Output beat taken when high with ``m_axis_tvalid``
``m_axis_tlast``    out   1     Last beat of an output packet
``m_axis_tuser``    out   1     High on an abort beat only
``hclk``            in    1     Fabric clock, 2.5 ns, asynchronous to ``clk``
``hresetn``         in    1     Fabric reset, active low, synchronous to ``hclk``
``hsel``            in    1     AHB-Lite slave select
``haddr``           in    12    Byte address
``htrans``          in    2     Transfer type (IDLE, BUSY, NONSEQ, SEQ)
``hwrite``          in    1     Write when high
``hsize``           in    3     Transfer size
``hwdata``          in    32    Write data
``hready``          in    1     Previous transfer complete
``hrdata``          out   32    Read data
``hreadyout``       out   1     Slave ready
``hresp``           out   1     ERROR response when high
``irq``             out   1     Interrupt, active high, level
``scan_en``         in    1     Scan shift enable
``test_mode``       in    1     Test mode
``scan_in``         in    8     Scan chain inputs
``scan_out``        out   8     Scan chain outputs
=================== ===== ===== ======================================================

All stream ports are sampled and driven on the rising edge of ``clk``, and
all AHB-Lite ports and ``irq`` on the rising edge of ``hclk``. Hold
``scan_en`` and ``test_mode`` low in functional operation.

Input stream
------------

Each beat carries 16 bytes. Byte k of a beat is ``s_axis_tdata[8k+7:8k]``, and
the first byte of a page is byte 0 of its first beat. A page is 256 beats
(4,096 bytes), and tuple k of a beat (k = 0 to 3) is bits [32k+31:32k].

The block frames pages itself and uses ``s_axis_tlast`` to stay aligned with
your packets:

* A page ends at its beat 255 or at a beat with ``s_axis_tlast``, whichever
  comes first.
* A page that ends early on ``s_axis_tlast`` (a short page) is padded with
  zero beats to 256 beats, and its framing flag is set.
* If beat 255 of a page does not carry ``s_axis_tlast`` (a long or missing
  ``s_axis_tlast``), the page ends there and its framing flag is set. All
  further beats up to and including the next beat with ``s_axis_tlast`` are
  accepted and dropped. The next page starts with the beat after it.
* A page of exactly 256 beats with ``s_axis_tlast`` on beat 255 is a normal
  page.

The padding and the CRC-32 apply to the page as padded, so a short page is
coded and checked as 4,096 bytes of which the tail is zero.

``s_axis_tready`` is low while the core is in reset, after a core reset until
the control word has reached the core (see `Control crossing`_), while both
input buffers of the lane whose turn it is are busy, while a short page is
being padded, and at the first beat of a page while ``CTRL.PAUSE`` is set.
The dropped tail of a long page is still taken while PAUSE is set. It may go
low and high at any beat; you must hold a beat until it is taken.

Output stream
-------------

Every page leaves as one packet: a header beat followed by its payload beats,
with ``m_axis_tlast`` on the last beat. Pages leave in the order in which they
arrived.

Header beat
~~~~~~~~~~~

============= ========== ========================================================
Bits          Field      Meaning
============= ========== ========================================================
[12:0]        LENGTH     Payload length in bytes: 1,024 to 4,096, or 0 in an abort beat
[15:13]       (zero)
[16]          RAW        The payload is the page itself
[17]          FRAMING    The page was short, or its beat 255 lacked ``s_axis_tlast``
[18]          ABORT      Abort beat, see `Core reset`_
[31:19]       (zero)
[47:32]       SEQUENCE   Page number since the last core reset, from 0, modulo 65,536
[63:48]       (zero)
[95:64]       CRC        CRC-32 of the 4,096 bytes of the page as padded
[127:96]      (zero)
============= ========== ========================================================

The CRC-32 is the IEEE 802.3 one, as zlib's ``crc32`` computes it (reflected
polynomial 0xEDB88320, start value 0xFFFFFFFF, result inverted), taken over
the bytes of the page from byte 0 to byte 4,095.

Payload
~~~~~~~

A raw payload is the 256 beats of the page unchanged, and its LENGTH is 4,096.

A coded payload is the bit string of the page's codes (see `Code`_), zero
padded to a whole number of beats. Bit n of the string is bit ``n mod 128`` of
payload beat ``n / 128``, so the string fills each beat from bit 0 upward.
LENGTH is the number of bytes that the string occupies, rounded up. A coded
page has ``ceil(LENGTH / 16)`` payload beats.

A page is sent raw when its code would take more than 32,768 bits (4,096
bytes), when its coded length exceeds the raw limit that applied to it (see
RAW_LIMIT), or when ``CTRL.FORCE_RAW`` applied to it. A code of exactly 32,768
bits is sent coded with LENGTH 4,096.

The coded length compared with the raw limit is the LENGTH that the page's
coded packet would carry, the bytes of its code rounded up, and it must be
strictly greater than the limit for the page to go raw. For example, with
RAW_LIMIT at 2,000, a page whose code takes 16,000 bits (LENGTH 2,000) is
sent coded, and a page whose code takes 16,001 bits (coded LENGTH 2,001) is
sent raw with LENGTH 4,096. A raw page caused by the limit is counted in
RAW_PAGES like any other raw page.

Flow control
~~~~~~~~~~~~

``m_axis_tvalid`` is low while the core is in reset. Once raised, a beat stays
on the port unchanged until it is taken or a core reset drops it. ``m_axis_tready`` may be low for any
number of cycles; while it is low, the lanes go on coding until their output
buffers are full, and then the input stream stops.

Code
----

The coder reads a page as 1,024 tuples of 4 bytes, in order, and searches each
tuple against a dictionary of 64 entries of 4 bytes (``DICT_DEPTH``; locations
are 6 bits).

Dictionary
~~~~~~~~~~

At the start of every page the dictionary holds its preset: entry i holds the
byte value i in all four bytes (entry 0 is 0x00000000, entry 1 is 0x01010101,
up to entry 63, 0x3F3F3F3F). Entry 0 is the front.

For each tuple, byte k of the tuple matches byte k of an entry when the two
are equal. The best match is the entry with the most matching bytes, and of
those the lowest location. A tuple with a best match of two or more bytes is
a hit, otherwise it is a miss. After the tuple is coded, the dictionary is
updated:

* On a full hit (four bytes) at location j, entries 0 to j-1 move down one
  place and the tuple is written to entry 0. Entries j+1 and up are unchanged.
* On any other hit, and on a miss, every entry moves down one place, the last
  entry is lost, and the tuple is written to entry 0.

The dictionary therefore never holds two equal entries.

Code words
~~~~~~~~~~

Each tuple gives one code word. A code word is a string of bits, listed here
in the order in which they enter the payload.

Miss (33 bits): a ``1``, then the 32 bits of the tuple from bit 0 to bit 31.

Hit: a ``0``, then the 6-bit location from bit 0 to bit 5, then the match
type from the table below (first bit first), then every byte that did not
match, in order of its byte number, each from bit 0 to bit 7.

============================ ============ =============
Bytes that match (mask 3..0) Match type   Code length
============================ ============ =============
1111                         ``0``        8
0111                         ``100``      18
1110                         ``1010``     19
1011                         ``1011``     19
1101                         ``1100``     19
0011                         ``11010``    28
0110                         ``11011``    28
1100                         ``11100``    28
0101                         ``11101``    28
1010                         ``11110``    28
1001                         ``11111``    28
============================ ============ =============

Mask bit k is set when byte k matches, so mask 0111 means bytes 0 to 2 match
and byte 3 does not. A page's code is therefore between 8,192 and 33,792
bits long.

Decoding
~~~~~~~~

To decode a coded payload, start from the preset, read 1,024 code words, and
after each one apply the same dictionary update with the tuple that it gives.
The bits after the last code word are zero and carry nothing.

Registers
---------

The slave decodes all 12 address bits. Only word accesses (``hsize`` = 2)
to a word-aligned address in the table are accepted. Any other access gets a
two-cycle ERROR response and has no effect. Reads of unused bits return 0. Writes to read-only registers are ignored, with
an OKAY response.

======= =============== ====== ============= =====================================================
Offset  Name            Access Reset         Function
======= =============== ====== ============= =====================================================
0x000   ID              RO     0x4F434D50    Block identifier
0x004   CTRL            RW     0x00000000    Control word, see below
0x008   STATUS          RO     see below     Core state
0x00C   IRQ_STATUS      W1C    0x00000000    Interrupt causes
0x010   IRQ_ENABLE      RW     0x00000000    Interrupt enables, same bits as IRQ_STATUS
0x014   PAGES_IN        RO     0x00000000    Pages framed at the input, counted when beat 255 of
                                             the page is written
0x018   PAGES_OUT       RO     0x00000000    Page packets sent, abort beats aside, counted when
                                             the last beat of the packet is taken
0x01C   RAW_PAGES       RO     0x00000000    Page packets sent raw, counted as PAGES_OUT
0x020   FRAMING_ERRORS  RO     0x00000000    Pages framed with the framing flag, counted as
                                             PAGES_IN
0x024   BYTES_OUT       RO     0x00000000    Sum of LENGTH over the page packets sent, modulo
                                             2^32, counted as PAGES_OUT
0x028   RAW_LIMIT       RW     0x00001000    Largest coded length sent coded, see below
======= =============== ====== ============= =====================================================

Beat 255 of a short page is written after its padding, and beat 255 of a long
page before its dropped tail.

CTRL

===== =========== ================================================================
Bit   Name        Function
===== =========== ================================================================
0     PAUSE       The input stream takes no new page while set
1     FORCE_RAW   Pages are sent raw while set
2     IRQ_TEST    ``irq`` is high while set, whatever IRQ_STATUS and IRQ_ENABLE
                  hold (release 1.6 and ``ocana_cmp_crossing`` only)
===== =========== ================================================================

IRQ_TEST lets firmware test the interrupt line. It stays in the register slave:
it sets no IRQ_STATUS bit, is not sent to the core, and changes nothing in the
core's behavior. Like every field, it is written at the end of the write's data
phase, reset to 0 by ``hresetn``, and read back in bit 2 of CTRL, with the value
before the write in a write's data phase. ``irq`` follows it as it follows
IRQ_ENABLE: at the ``hclk`` edge that ends the data phase of a write to CTRL,
``irq`` becomes IRQ_TEST's new value ORed with the interrupt causes. IRQ_TEST is
not part of the value that crosses to the core, so a write that changes only
IRQ_TEST starts no transfer and leaves STATUS.CTRL_PENDING clear, as a write of
the values already held does.

RAW_LIMIT

======= =========== ================================================================
Bits    Name        Function
======= =========== ================================================================
12:0    LIMIT       A page whose coded length in bytes exceeds LIMIT is sent raw
======= =========== ================================================================

Any value from 4,096 to 8,191 gives exactly the output of release 1.1, because
no coded page is longer than 4,096 bytes. A coded page is never shorter than
1,024 bytes, so any value below 1,024, 0 included, sends every page raw.

STATUS

===== ============ ================================================================
Bit   Name         Function
===== ============ ================================================================
0     CORE_RESET   The core is in reset (synchronized to ``hclk``)
1     CTRL_PENDING A CTRL or RAW_LIMIT value has not yet reached the core
2     BUSY         A page is in the core, or beats are being dropped (snapshot). An
                   abort beat that waits on the output does not set it.
===== ============ ================================================================

IRQ_STATUS and IRQ_ENABLE

===== ============ ================================================================
Bit   Name         Sets when
===== ============ ================================================================
0     PAGE_DONE    A snapshot brings a PAGES_OUT value that differs from the last
                   one and is not zero
1     FRAMING      A snapshot brings a FRAMING_ERRORS value that differs from the
                   last one and is not zero
2     CORE_RESET   STATUS.CORE_RESET rises
===== ============ ================================================================

``irq`` is high while any bit is set in both IRQ_STATUS and IRQ_ENABLE, or
while CTRL.IRQ_TEST is set (release 1.6 and ``ocana_cmp_crossing``).
Writing 1 to an IRQ_STATUS bit clears it. The first snapshot after
``hresetn`` sets no cause, and neither does a core reset that is already under
way when ``hresetn`` rises. A core reset in which ``rst_n`` is held low for
at least three ``hclk`` cycles always shows in STATUS.CORE_RESET and sets
IRQ_STATUS.CORE_RESET. A shorter one may or may not.

Transfers
~~~~~~~~~

A transfer is taken in its address phase when ``hsel``, ``hready`` and
``htrans[1]`` are high. A write takes effect at the end of its data phase.
``hreadyout`` is high in every cycle except the first cycle of an ERROR
response. Read data is driven in the data phase. A read in the data phase of
a write to the same register returns the value before that write.

Control crossing
~~~~~~~~~~~~~~~~

The core uses a copy of CTRL and RAW_LIMIT that crosses from ``hclk`` to
``clk`` as one word, so the core never sees a mix of old and new values. A
write that changes PAUSE, FORCE_RAW or RAW_LIMIT sets STATUS.CTRL_PENDING until
the new value has reached the core, and a write of the values already held
sets nothing; a later write during a transfer is sent after it, and only
the last value counts. After the last write, while the core is out of reset,
the value reaches the core and STATUS.CTRL_PENDING clears within two
transfers of at most 8 ``clk`` plus 8 ``hclk`` cycles each. The core samples
its copy when it takes the first beat of a page, and the page keeps that
value: FORCE_RAW and the raw limit apply to the whole of each page whose first
beat comes after the value arrived, and PAUSE stops the input at the next page
boundary.

Counter crossing
~~~~~~~~~~~~~~~~

The counters and STATUS.BUSY live in the core and reach the registers as a
snapshot word under a handshake, so a read always returns values that the
core held together in one cycle. A snapshot is sent whenever a value has
changed and the previous transfer has ended. Each transfer takes at most 8
``clk`` cycles plus 8 ``hclk`` cycles, and a change reaches the registers
within two transfers, except during a core reset (see `Core reset`_). The
counters wrap at 2^32 and are cleared only by a core reset.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A write of 1 to an IRQ_STATUS bit and a new cause for the same bit in
       one cycle
     - The bit stays set: the cause wins
   * - A write to CTRL while an earlier value is in transit
     - The later value is sent when the transfer ends; CTRL_PENDING stays set
       until then
   * - A CTRL or RAW_LIMIT change in the middle of a page
     - Applies from the next page that starts after the value arrives; the
       current page keeps its value
   * - A read whose address phase ends at the ``hclk`` edge at which a
       snapshot or an interrupt cause arrives
     - The read returns the new value. A counter read in the first cycle
       after ``hresetn`` rises can thus return a snapshot instead of 0.
   * - A counter update while a snapshot is in transit
     - Sent in the next snapshot
   * - Two lanes finishing pages in one cycle
     - Packets still leave in page order

Resets
------

At power-up, hold ``rst_n`` and ``hresetn`` low together for at least 32
``hclk`` cycles, so that both word crossings start from a defined state.

Core reset
~~~~~~~~~~

``rst_n`` is synchronized to ``clk``. The core is in reset from the second
``clk`` edge after ``rst_n`` falls until the second edge after it rises. While
it is in reset, ``s_axis_tready`` and ``m_axis_tvalid`` are 0 and every page
in the core is lost. The counters and the sequence number return to 0, and
the core's copy of CTRL and RAW_LIMIT is cleared until a control word sent
after the core entered reset arrives, and no page is taken before it does.

After a core reset:

* The first beat on the output stream is an abort beat: a header with ABORT
  set and every other bit 0, ``m_axis_tlast`` high and ``m_axis_tuser``
  high. It is sent after every core reset, whether or not a packet was cut.
  If you are inside a packet when it comes, drop that packet.
  ``m_axis_tuser`` is low on every other beat, so the abort beat can never be
  taken as payload.
* ``s_axis_tready`` stays low until the core holds a control word sent after
  the core entered reset. A CTRL or RAW_LIMIT write that has not reached the
  core when the core leaves reset applies from the first page that starts
  after it arrives.
* An input packet that the reset cut continues as a new page from the first
  beat taken after the reset. Where fewer than 256 of its beats remain, that
  page ends on its ``s_axis_tlast`` as a short, flagged page.

The register slave keeps working through a core reset. STATUS.CORE_RESET shows
it, and IRQ_STATUS.CORE_RESET sets, within the limit on short resets given
under IRQ_STATUS and IRQ_ENABLE. The counter registers and STATUS.BUSY keep
the last snapshot that arrived before the reset, BUSY 1 included, until the
core's first snapshot after the reset brings 0. They read 0 instead if a
fabric reset comes in between.

Fabric reset
~~~~~~~~~~~~

``hresetn`` is sampled on ``hclk``. While it is low, the slave takes no
transfer and drives ``hreadyout`` high and ``hresp`` low. It returns the
registers to their reset values, including the counter copies, which read 0
until the next snapshot arrives (within two transfers after ``hresetn``
rises, see `Counter crossing`_, or after the core leaves reset if it is in
reset then). Pages in the core are untouched, and the core
receives the reset values of CTRL (0) and RAW_LIMIT (4,096) as an ordinary
update and applies them from the next page framed. A transfer in the first ``hclk`` cycle after ``hresetn``
rises is taken normally.

A handshake that a reset of one side interrupts is completed as follows: a
side that leaves reset starts a new transfer only once the other side shows
it idle, and a word in transit is not changed until its transfer ends. A reset
of one side therefore never delivers a mixed word or a stale one.

Test
----

In test, ``test_mode`` high lets ``rst_n`` reach the core flops without its
synchronizer, and ``scan_en`` high shifts the eight scan chains from
``scan_in`` to ``scan_out``, one bit a clock. Both clocks are driven at 100 MHz
in shift. The chains are built during layout; their order and lengths are
given in the integration notes.
