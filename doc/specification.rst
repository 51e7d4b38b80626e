.. ============================================================================
.. specification.rst: Alioth-ANC block specification
.. ============================================================================

=====================================
Alioth-ANC block specification
=====================================

1 Design
========

Alioth-ANC is the ancillary data processor of a single-channel HD frame
synchronizer. It finds SMPTE 291 packets in the received Y and C streams of
an SMPTE 292 interface, filters them by DID and SDID, queues the surviving
packets in SRAM by destination line, plans the blanking space of each output
line by priority, and merges the packets into the program video that the
frame store delivers. Configuration and status travel as SMPTE 291 packets on
a 10-bit valid/ready link from the chip's host bridge.

The block is one flat level, ``alioth_anc``, in sky130hd with nine SRAM
macros. It is implemented at 80 MHz (base revision, 12.5 ns) and brought to
83.3 MHz (ECO revision, 12.0 ns) by timing ECO on the routed base database.
Ports, registers and the outcome of colliding requests are specified in the
interface specification. This document gives the function, the structure and
the physical plan.

The data flow is west to east, as shown below.

.. code-block:: text

   rx_y/rx_c -> u_rx_fifo -> u_parser_y/c -> u_writer -> u_bank[0..7] (words)
                               |                 |  \--> u_desc (descriptors)
                            u_filter             |
   pgm_y/c -> u_merge -> line events -> u_line_ctrl -> u_packer_y/c (plans)
                 ^                                        |
   tx_y/c <------+---- u_tx_fifo_y/c <---- u_builder <----+ (bank reads)
   cfg_* <-> u_config (registers, counters, filter table writes)

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has three mutually asynchronous clocks, listed in the following
table.

=========  ==========  ================================  ============  ============================================
Clock      Frequency   Period                            Setup unc.    Domain contents
=========  ==========  ================================  ============  ============================================
clk_core   80.0 MHz    12.5 ns (base), 12.0 ns (ECO)     0.3125 ns     all but the receive and transmit edges
clk_rx     74.25 MHz   13.468 ns                         0.3367 ns     receive capture, packet extraction, write side of the rx FIFO
clk_tx     74.25 MHz   13.468 ns                         0.3367 ns     program capture, merge, read side of the tx FIFOs
=========  ==========  ================================  ============  ============================================

Hold uncertainty is 0.05 ns on every clock. The core setup uncertainty stays
at the base revision's 0.3125 ns in the ECO revision, so that one set of
limits serves both revisions.

2.2 Modes
---------

Two modes are timed. In ``func`` the clocks run as above with ``scan_en``
and ``test_mode`` at 0. In ``shift`` all three clocks run at 40 ns (25 MHz)
with a setup uncertainty of 1.0 ns, ``test_mode`` at 1 and the resets
inactive. ``scan_en`` is left free in ``shift``, so that its change is timed
from the port to every load within one shift period (section 15). The shift
mode therefore also times the capture paths into the scan flops, at the
shift clock. Capture at the functional clocks is not a timed mode.

2.3 Resets
----------

Each domain has an asynchronous active-low reset (``rst_core_n``,
``rst_rx_n``, ``rst_tx_n``). It is asserted asynchronously and released
through a two-stage synchronizer clocked by its own domain. A FIFO or
handshake between two domains is cleared on both sides when either side is
reset. The reset of the other domain is therefore also brought into each
neighbouring domain through a two-stage synchronizer there, and is used as a
synchronous clear of that side of the crossing and of the work in progress
behind it. Assertion and release are both synchronized in the neighbouring
domain, so no flop of a running domain is cleared asynchronously by another
domain's reset. A synchronized clear also opens the clock gate of the unit
that it clears. The packers are the exception, because an idle packer holds
no line. Their gates stay closed on a transmit-side clear, and an idle
packer takes the mark of a line lost to that clear with the line's load
(section 8).

In ``test_mode`` every synchronizer is bypassed. Each flop then takes its
reset straight from its own domain's port, and the cross-domain clears are
held inactive.

The minimum length of each reset follows from the longest chain that it
must clear in a neighbouring domain. The chain is two synchronizer stages,
one cycle for the unit's gate enable register and one cycle for the clear
itself, so a reset must stay asserted for four periods of the slowest clock
that it reaches while that clock runs. The three clocks reach one another,
so the minimum is the same for every reset, as the following table shows.

==============  ===========================================  ================================  ===============
Reset           Clears at once                               Clears by synchronized clear       Minimum length
==============  ===========================================  ================================  ===============
rst_core_n      core domain (registers, filter table,        rx FIFO write side (clk_rx),       4 x 13.468 ns
                counters, queue, plans, builder)             tx FIFO read side, merge line      = 53.9 ns
                                                             event handshake (clk_tx)
rst_rx_n        rx capture, packet extraction, rx FIFO       rx FIFO read side, both parsers'   53.9 ns
                write side                                   packet in progress (clk_core)
rst_tx_n        merge, tx FIFO read sides                    tx FIFO write sides, builder's     53.9 ns
                                                             line in progress, plans taken
                                                             before it, line event receiver
                                                             (clk_core)
==============  ===========================================  ================================  ===============

What each reset alone does at the ports is given in the interface
specification, section Resets.

3 Video interface
=================

3.1 Line structure
------------------

Each video port carries one 10-bit word per clock on each of the Y and C
streams, with no valid signal. A line starts with the EAV timing reference
(``3FF 000 000 XYZ``), followed by the line number words LN0 and LN1 and the
CRC words CR0 and CR1. Horizontal ancillary space (HANC) runs from the word
after CR1 up to the SAV timing reference (``3FF 000 000 XYZ``), and the
active area runs from the word after SAV up to the next EAV.

In the XYZ word, bit 9 is 1, bit 8 is F (field), bit 7 is V (vertical
blanking), bit 6 is H (1 for EAV, 0 for SAV), bits 5:2 are protection bits
and bits 1:0 are 0. The block reads F, V and H and ignores the protection
bits. LN0 carries the line number L in bits 8:2 (L[6:0]) and LN1 in bits 5:2
(L[10:7]), each with bit 9 the inverse of bit 8.

The formats below are supported. Other line lengths are measured and planned
in the same way, but blanking lines and switching lines are known only for
these frame lengths.

=============  ===========  ===========  ===========  ====================  =============================
Format         Line words   Active       HANC words   Lines with V = 1      Switching lines
=============  ===========  ===========  ===========  ====================  =============================
1080i50        2640         1920         708          1-20, 561-583,        7, 569
                                                      1124-1125
1080i59.94     2200         1920         268          as 1080i50            7, 569
720p50         1980         1280         688          1-25, 746-750         7
720p59.94      1650         1280         358          as 720p50             7
=============  ===========  ===========  ===========  ====================  =============================

The HANC length is the line length less the active words, the two TRS
(8 words) and LN and CRC (4 words).

3.2 Line CRC
------------

CR0 and CR1 carry an 18-bit CRC with the generator polynomial
x^18 + x^5 + x^4 + 1, computed separately for each stream. It covers the
words from the first active word after SAV up to and including LN1 of the
following EAV. Each 10-bit word enters least significant bit first. The CRC
register starts at 0 at the first active word, and no final inversion is
applied. CR0 holds CRC bits 8:0 in bits 8:0 and CR1 holds CRC bits 17:9 in
bits 8:0, each with bit 9 the inverse of bit 8.

In the register form used here the CRC shifts towards bit 0. Each data bit
is added to CRC bit 0, and the sum is fed back into bit 17 and added into
bits 13 and 12 as they shift, which is the bit-reversed form of the
generator above.

4 Ancillary packets
===================

4.1 Packet format
-----------------

A packet is the ancillary data flag (ADF, ``000 3FF 3FF``), then DID, SDID
(or DBN for type 1, where DID bit 7 is 1), the data count DC, DC user data
words (UDW) and the checksum CS. Its length in words is therefore DC + 7,
at most 262.

DID, SDID and DC carry an 8-bit value in bits 7:0, even parity of bits 7:0
in bit 8 and the inverse of bit 8 in bit 9. UDW are carried as received and
are not parity-checked. CS bits 8:0 are the sum, modulo 512, of bits 8:0 of
DID, SDID, DC and every UDW, and CS bit 9 is the inverse of CS bit 8.

A packet received between EAV and SAV belongs to HANC space. A packet
received in the active area of a line whose SAV carries V = 1 belongs to
VANC space. The active area of a line with V = 0 is picture and is not
searched.

4.2 Packet extraction (rx domain)
---------------------------------

The rx FIFO's write side registers the port words, finds the TRS and the ADF
in each stream, and writes only packet words into the FIFO. The ADF itself
is not passed. The word after the ADF is taken as DID, the next as SDID and
the next as DC, and the packet ends with the CS word at DC + 3 words after
the DID. Each FIFO entry carries both streams, each as a code (none, word,
last word, abort), a space bit and the 10-bit word. An entry is written
only when either stream has a code other than none, so between packets the
core domain sees no traffic.

Once the core side has deleted a packet at its header (section 4.3), the
write side stops writing that packet's body words. It still writes the
packet's last word code and an abort, which are all that the parser reads
of such a packet, and an entry that is left with nothing to carry for
either stream is not written. Each parser returns a 2-bit Gray count of the
last packet that it deleted (``rxw_drop_y``, ``rxw_drop_c``) through a
two-stage synchronizer on clk_rx, and the write side counts the DIDs that it
writes in the same code. A body word is dropped only while the synchronized
count equals the write side's count of its own packet. The parser's count
trails its packet count by one until it deletes the packet and moves one
bit at a time, so a count that arrives late never names the next packet.
With the clocks of section 2.1 the write side is at most two packets ahead
of the parser, because the parser trails it by under ten clk_rx cycles and a
packet with its ADF takes at least six, so the four values never wrap onto
a later packet. Both counts return to 0 on either domain's reset. A dropped
word is not lost, so only a written word can make the FIFO abort a packet.

A TRS that begins inside a packet truncates it. The words already delivered
stand, an abort code follows, and the stream returns to ADF search. If the
FIFO is full the word is lost and the stream's packet is aborted at the next
entry that can be written. The FIFO holds 8 entries of 2 x 13 bits. The core
side reads one entry per cycle whenever one is present, so the parsers take
one Y/C word pair per core cycle.

The block is rated only with clk_core faster than clk_rx, so the FIFO never
fills in operation. The handling below is a safeguard whose outcome is not
specified. The write side judges it full against the read pointer as
synchronized into clk_rx, so it can refuse a word with fewer than 8 entries
unread. A word of either stream that finds the FIFO full is lost, and no
later word of its packet is written. The stream's abort code goes into the
next entry that the FIFO takes, beside the other stream's code of that
cycle. The stream searches for an ADF only after that entry, so a packet
whose ADF ends earlier is not found. A packet that loses its DID, SDID or DC
is dropped, and is counted only for a parity error in a header word that
arrived (section 4.3). A kept packet that loses a UDW or its CS is dropped
at the abort and counted in the stream's error counter.

The TRS is recognized at its third word, so its first two words (3FFh and
000h) reach the parser as packet words ahead of the abort code. The packet
is dropped at its end in any case. After an rx-side clear, no ADF is
searched for until the next TRS has set the line position. TRS, line
position and space come from the Y stream alone.

4.3 Parsing (core domain)
-------------------------

Each parser (``u_parser_y``, ``u_parser_c``) collects DID, SDID and DC,
checks their parity, and presents DID and SDID to its lookup port of the
filter table in the cycle after SDID arrives. A header word has a parity
error when bit 8 is not the even parity of bits 7:0 or bit 9 is not the
inverse of bit 8. A packet with a parity error in DID, SDID or DC is dropped
and counted in the stream's error counter, whatever the lookup gives. A
packet that matches no enabled entry for its stream, or whose entry says
delete without the keep flag, is deleted at its header. The parser then
waits for the code of the packet's last word, or an abort, and the body
words go no further: neither the parser nor the rx FIFO's word register of
that stream loads on them, and from about three clk_rx cycles after the
decision the rx FIFO's write side no longer writes them (section 4.2). While
``CTRL.RUN`` is 0 every packet is deleted at its header and nothing is
counted.

Packets that are kept are handed to the queue writer as a header event
(DID, SDID, DC, action, class, offset, space, deletion mark), DC word
events, and an end event with the result of the checksum and CS parity
check. A failed checksum, a CS with bit 9 not the inverse of bit 8, or an
abort drops the packet at its end event and counts it in the stream's error
counter. A kept packet dropped at its header for lack of ring space or a
ring record still has its checksum checked, and a failure counts in the
stream's error counter as well as in ``DROP_QUEUE``.

5 Filter table
==============

The filter table (``u_filter``) holds ``FILTER_ENTRIES`` entries (32 in
this design, accepted range 32 to 56; section 12.1 gives the reason) in flops, written only from the configuration
link. It has two lookup ports, one for each parser, and the first enabled
entry that matches wins. The entry format is given in the interface
specification. Each entry holds DID, SDID, a type-1 flag (DID alone is
compared), stream enables for Y and C, the action, a keep-space flag, the
priority class (four classes, 0 highest) and the line offset (0 to 15).

============  ==================================================================================
Action        Effect
============  ==================================================================================
pass          queued for the first open output line
store         queued for the line that lies OFFSET lines after the first open line
delete        dropped at the header; with the keep flag, queued for the first open line
              marked for deletion, and sent with DID 80h in its place
============  ==================================================================================

A lookup result is registered in the filter and returned one cycle after
the request. A configuration write reaches the filter one cycle after the configuration
unit issues it and takes effect for lookups from the cycle after that. A
lookup in an earlier cycle sees the old entry. A read of an index at or
above ``FILTER_ENTRIES`` returns 0.

6 Queue
=======

6.1 Line sequence
-----------------

The core domain numbers output lines with a free-running 8-bit line
sequence ``seq``, kept by the line control and stepped once for each line
event. Descriptor slots and banks are indexed by ``seq``, never by the video
line number, so the frame wrap (1,125 lines is not a multiple of 16) causes
no collision. The video line number is used only for the blanking and
switching-line rules.

The line whose event arrived last is the line on air, ``N``. Line ``N + 1``
is planned as soon as its event has been handled. The first open line,
``open``, is the earliest line whose descriptor load has not started. It is
``N + 2`` once the load of ``N + 1`` has started and ``N + 1`` before that.
A header fixes its packet's destination line ``d`` at once: ``d = open``
for pass and for kept deletions, and ``d = open + OFFSET`` for store. The
queue therefore accepts lines ``open`` to ``open + 15``.

6.2 Banks
---------

A packet's words go to bank ``d mod 8``. Each bank is a ring of 512 entries
of 32 bits, shared by every line that maps to it. An entry holds three words
in bits 9:0, 19:10 and 29:20, and bits 31:30 are 0. A packet occupies
``(DC + 5) / 3`` consecutive entries (integer division, 86 for DC = 255)
holding DID, SDID, DC and the UDW in order. DID, SDID and DC are stored with
their parity bits regenerated, unused words of the last entry are 0, and the
checksum is not stored.

The writer reserves a packet's entries at the head of the ring when its
header event arrives, so Y and C packets for one bank never interleave. When
both headers for one bank arrive in the same cycle, the Y packet is served
first and takes the lower addresses, and the C packet is served two cycles
later. A packet that would reach the ring's tail is dropped and counted in
``DROP_QUEUE``, so at most 511 of a ring's 512 entries are in use. A header
served in the two cycles after the builder has finished a line may still see
the older records, so it can be dropped for lack of space that has just been
freed, but it never overlaps a live line.

The tail is the first entry owned by the oldest line still alive in that
bank. Each bank keeps a record of up to four lines in the order of their
first reservation, each with the head address at that moment. Because the
head only advances, that order is also the ring order. A line ``d`` is alive
until the builder has finished line ``d + 2``: its packets can be sent on
``d``, carried to ``d + 1`` and held once more by the switching-line rule.
Dead records are removed from the front, and the tail is the front record's
address, or the head when no record is left. A header that needs a fifth
record is dropped and counted in ``DROP_QUEUE``.

6.3 Descriptors
---------------

The descriptor memory (``u_desc``, 256 x 32) holds 16 slots of 16
descriptors. Line ``d`` uses slot ``d mod 16``, and its descriptors are
written in order at ``16 x slot + count``. The writer keeps the count of
each slot in flops, so the memory's power-up contents never matter. The
descriptor format is given in the following table.

=========  ======  ===========================================================
Bits       Field   Meaning
=========  ======  ===========================================================
7:0        DC      data count of the packet
10:8       BANK    bank holding the words
19:11      ADDR    first bank entry
21:20      CLASS   priority class, 0 highest
22         STREAM  0 Y, 1 C
23         SPACE   0 HANC, 1 VANC
24         DEL     deletion mark: send with DID 80h
25         CARRY   the packet has used its carry
31:26      0
=========  ======  ===========================================================

A descriptor is written only after the checksum has been checked, and only
after the packet's last bank entry has been written. At that time the writer
compares ``d`` with ``open``. If ``d`` is no longer open (its load has
started), the packet is late. A late packet whose class may carry is written
to line ``d + 1`` with CARRY set, if that line is still open, and any other
late packet is dropped and counted in ``DROP_LATE``. Its words stay in bank
``d mod 8``.

A slot is closed in the cycle its load starts. A descriptor for the next
line of the same slot (``d = open + 15`` while the load of ``open - 1`` is
running) waits in the writer's descriptor queue until the load has ended
and the slot is freed. A slot that already holds 16 descriptors takes no
more, and the packet is dropped and counted in ``DROP_QUEUE``. The writer
queues up to four descriptors and writes one per cycle.

Descriptors are written in the order in which their packets end, the Y
descriptor first when both end in the same cycle. Each end event notes the
packets of the other stream that ended before it and are not yet queued,
and the descriptor waits for them, even when its own entries were written
first. The parsers take one word pair per cycle, so this is the order of
the CS words at the ports. A waiting descriptor holds up the queue behind
it. Each stream holds one finished descriptor that has not yet entered the
queue, so a packet that finishes while its stream's previous descriptor
still waits is dropped and counted in ``DROP_QUEUE``. That happens when the
queue is full, and also, with room in the queue, while the previous
descriptor waits for the other stream's earlier packet.

A line is late when it lies before ``open``, or when it is the line whose
load starts or is running. The slot is sampled for the load in the cycle of
``load_start``, and no descriptor write to that slot is presented from that
cycle on.

7 Planning
==========

7.1 Line events and the next line
---------------------------------

The merge measures the program video and sends one line event to the core
domain for each EAV, after LN1 has been read. The event carries the line
number, the 4-bit transmit tag of the line, the HANC and active lengths of
the previous line, a stability flag, and the packet cut count of the
previous line (section 9.3). Stability means that the last two complete
lines had equal lengths and equal HANC lengths. A line of at most 4,094
words, EAV to EAV, that holds its SAV is complete. For an incomplete line
the event carries lengths of 0 and is not stable. The tag and the V bit are
those of the EAV that sends the event. If the core domain has not taken an
event by the next LN1, that event is skipped and its cut count is added to
the next one. The merge holds an event's fields until the core domain takes
it, also through a transmit reset, so an event taken just as the reset
reaches the core domain still carries its own fields.

On each event the line control steps ``seq`` to ``N``, and prepares the plan
of line ``N + 1``. Its video line number is the event's line number plus 1,
or 1 after the last line of the frame. The frame length is the highest line
number seen before the line number last fell, and it selects the format
table of section 3.1. Line ``N + 1`` is a VANC line if the table gives it
V = 1, and it is the line after a switching line if it is line 8 or, in
1125-line formats, line 570. With an unknown frame length there is no VANC
line and no switching line. The blanking flag of the current line is never
used to plan the next one.

The planned spaces of line ``N + 1`` are given in the following table.

=================  ================================================================
Space              Planned length
=================  ================================================================
HANC               the measured HANC length, if RUN is set and the lengths are stable, else 0
VANC               the measured active length, if HANC is planned and line N + 1 is a VANC line, else 0
=================  ================================================================

7.2 Loading
-----------

Each packer (``u_packer_y``, ``u_packer_c``) keeps 16 candidate registers
in priority order, lowest index first. As soon as a line has been planned,
each packer settles the candidates that the line left, reading
``CLASS.CARRY`` and ``CLASS.HOLD`` at that time:

- placed candidates are removed;
- a candidate that was held by the switching-line rule stays, unchanged;
- any other candidate that missed its line stays with CARRY set if its
  class may carry and CARRY was clear, and is otherwise dropped and counted
  in ``DROP_LATE``.

The survivors are packed to the lowest indices, keeping their order. The
line control then closes the slot of line ``N + 1`` and reads its
descriptors, one per cycle, from port 1 of the descriptor memory. Both
packers see every descriptor and each takes those of its own stream. A new
descriptor is inserted after every candidate of the same or a higher
priority class, so carried and held packets lead their class and new ones
keep their arrival order. If all 16 registers are full, the lowest entry is
pushed out (or the new descriptor, if it would sort last) and counted in
``DROP_CAND``. When the last descriptor has been read the slot is freed.

7.3 Placement
-------------

Each candidate keeps its own subtractor, the remaining length of its own
space minus its packet length (DC + 7). The borrow gives its fit bit. A
candidate is eligible when it has not been placed, its space is planned,
and its class is not held off this line by ``CLASS.HOLD`` while the line is
the line after a switching line. An ineligible candidate with a held class
is marked held.

Each cycle the packer places the lowest-indexed eligible candidate that
fits, and the remaining length of that candidate's space becomes the
selected difference. No subtraction follows the selection. The loop is
therefore subtract, priority select, AND-OR mux and register, and it must
close in one cycle at 12.0 ns.

The plan is ready in the cycle that places the 16th candidate, or in the
cycle that finds no candidate to place. A line thus plans in at most 16
cycles, the figure ``plan_cycles`` and register ``PLAN_MAX``. The count
includes the cycle that finds no candidate, so five placements take six
cycles and a line with no candidate takes one. Because the
remaining lengths only fall, a candidate that did not fit once never fits
later, so placements come in increasing index order. The plan of a line is
its placed HANC packets in index order, then its placed VANC packets in
index order.

The packer copies the plan into its plan register once the builder has
released the previous one, and only then accepts the next line. If a line
event arrives while the previous line is still being prepared, the older
pending line is skipped if its load has not started; a load that has
started runs to its end. The skipped line's slot is closed and freed, and
its descriptors are dropped and counted in ``DROP_LATE``, unless a
transmit-side clear has marked the line (section 8). The descriptors of a
marked line are dropped without being counted. Carried candidates stay for
the next line that is planned.

After reset ``seq`` is 0 and ``open`` is 2, as if line 1 had been loaded,
so the first line event plans line 2. The frame length is unknown until the
line number first falls, and a new frame length applies from the next line
of the event that showed it.

8 Builder
=========

The builder (``u_builder``) starts a line as soon as its plans are ready and
the end-of-line marker of the previous line has been handed to the FIFO.
For each stream it walks the plan and, for each packet, writes an ADF entry
(``000 3FF 3FF``), the packet's bank entries, and the checksum, and then an
end-of-line marker. Y and C take turns on the shared bank read bus whenever
both can issue. A read is issued only while the stream's FIFO has room for
it, counting the reads in flight.

Each read passes the pipeline below. Every word of a bank entry therefore
enters its FIFO exactly 5 cycles after its read is issued, against the
limit of 6 cycles.

======  ==========================  ==========================================================
Edge    Stage                       Place
======  ==========================  ==========================================================
0       address register            wrapper, beside the macro's port 1 pins (the read is issued)
1       SRAM samples the address    macro; data appears after the falling edge
2       capture register            wrapper, beside the macro's dout1 pins
3       bank mux register           builder
4       mark, parity and checksum   builder
5       FIFO write                  tx FIFO
======  ==========================  ==========================================================

In the mark stage DID, SDID and DC get their parity bits regenerated, DID
becomes 80h for a packet marked for deletion, and the checksum is summed
over the outgoing words. CS is appended in the packet's last entry when it
has room, and otherwise in an entry of its own, for which the issuer leaves
one pipeline slot without a read.

A tx FIFO entry holds three words and the flags in the following table.

==========  =======  =========================================================
Bits        Field    Meaning
==========  =======  =========================================================
29:0        WORDS    word 0 in 9:0, word 1 in 19:10, word 2 in 29:20
31:30       COUNT    valid words, 1 to 3; 0 for the end-of-line marker
32          SOP      the entry is a packet's ADF
33          EOL      end-of-line marker
34          SPACE    0 HANC, 1 VANC
38:35       TAG      transmit tag of the line
==========  =======  =========================================================

When the builder has handed over a line's end-of-line marker for both
streams, it releases the plans and reports the line as finished to the
writer, which frees ring space by it. A transmit-side clear drops the line
in progress. It also marks every line whose line event was taken before it.
The line control keeps the mark of such a line until the line's load is
started or skipped, and then holds it with that load, so that an event
taken after the clear cannot remove it. Each packer marks the line in hand
while it sees the clear and carries the mark into its plan register. The
builder drops each pair of plans so marked whenever it becomes ready, also
after the clear has ended. Nothing planned before the clear therefore
reaches the transmit FIFOs. The dropped lines count as finished, and the
packets placed in them are not counted. Packets that missed a dropped line
carry, or are counted in ``DROP_LATE`` and ``DROP_CAND``, as on any other
line.

9 Transmit FIFOs and merge
==========================

9.1 Transmit FIFOs
------------------

Each stream has a Gray-pointer FIFO of 16 entries of 39 bits from clk_core
to clk_tx (``u_tx_fifo_y``, ``u_tx_fifo_c``). The write side reports its
free entries, counted against the synchronized read pointer.

9.2 Merge
---------

The merge (``u_merge``) registers the program words, finds the TRS of each
line with a look-ahead of three words, reads the line number, and sends the
line events. It counts the transmit tag, 4 bits, once per EAV. Its output is
the program video delayed by a fixed number of clk_tx cycles, with these
changes while RUN (sampled at each EAV) is set:

- HANC carries the line's HANC packets from the FIFO, back to back from the
  first HANC word, then blanking (Y 040h, C 200h) to SAV;
- on a line whose SAV has V = 1, a VANC packet starts when its ADF entry is
  at the head of the FIFO in the active area, normally at the first active
  word, and the active area then carries the VANC packets back to back,
  followed by blanking up to EAV;
- in each stream whose active area was so changed, CR0 and CR1 of the next
  EAV are replaced by a CRC computed over the output words; on every other
  line and stream they pass unchanged;
- EAV, SAV, LN0 and LN1 always pass unchanged.

While RUN is clear the program video passes unchanged. Entries left over
from a HANC packet at the head of the FIFO in the active area are discarded
first, and the program words pass until a VANC packet starts. If the head
holds the end-of-line marker or entries of a later line, the active area
passes unchanged. A HANC packet whose ADF entry arrives late still starts
inside HANC and may be cut at SAV.

9.3 Line end rules
------------------

The merge never writes over a TRS. At SAV it discards what is left of the
line's HANC packets, and at EAV what is left of its VANC packets. At each
EAV it discards entries with an older tag than the new line's. An entry's
tag is older when the line's tag minus the entry's tag, modulo 16, is 1 to
7; entries with a difference of 8 to 15 are taken as newer and wait. Each
packet so discarded or cut short counts once in ``DROP_CUT``, reported
through the next line event, or the one after it when the discard goes on
past LN1. If the FIFO runs empty inside a packet, the merge sends blanking
and counts the packet as cut. The planning rule of section 7.1 (no space
until two equal lines have been seen) keeps this to the lines around a
change of format.

10 Configuration
================

The configuration unit (``u_config``) receives host packets on
``cfg_in_*``, applies register writes, answers register reads on
``cfg_out_*`` in request order, and keeps the counters. Its packet format,
register map and ordering rules are in the interface specification. It
gates its own clock after 16 quiet cycles. ``cfg_in_ready`` is low while the
gate is closed, so the first transfer after a quiet period waits one cycle
instead of being lost.

11 Clock gating and idle power
==============================

Every unit of the core domain sits behind a root clock gate,
``anc_clock_gate`` around ``sky130_fd_sc_hd__sdlclkp_4``, with SCE tied to
``test_mode``. Each gate's enable comes from a register that is an ordinary,
balanced sink of the tree, loaded at the same edge as the first input event
that the unit must see, and held while the unit has work. Each SRAM port has
a gate of its own, whose clock also drives the macro's clock pin, and each
read port a gate for its capture register. Further gates on register groups
stand in the RTL (section 11.1). The gates that take the free core clock
stand at the clock entry (section 14), so that only the entry and the free
branch to the enable registers and synchronizers run at idle.

Idle means video running on both streams, every received packet missing the
filter table, and no configuration traffic. Then only the rx capture and
packet extraction, the rx FIFO, the parsers' header stage, the line control,
the tx FIFOs' read side and the merge are clocked, with the enable
registers. The following budget was set before the RTL from estimated
flop counts and activity. It is an estimate, to be replaced by the figures
of the final netlist.

======================================  ============  =================  ==================
Unit                                    Flops (est.)  Full load          Idle
======================================  ============  =================  ==================
rx capture, extraction, rx FIFO         300           packet words       packet words
parsers                                 160           every packet       header words
filter table                            1,400         lookups            lookups
queue writer                            500           kept packets       off
packers                                 1,700         50 cycles a line   off
builder and capture registers           600           27% of cycles      off
tx FIFOs                                1,250         27% of cycles      read side
merge                                   350           every cycle        every cycle, CRC off
configuration                           500           polling            off
line control                            150           every line         every line
======================================  ============  =================  ==================

The estimate of the idle share before the RTL was 9% to 14% of full-load
standard-cell power. It left out the clock trees, and section 11.2 gives
the measured figure. The 15% target is measured on the final netlist at
each supported format, from the ``power_full`` and ``power_idle``
testbench runs.

11.1 Register group gates
-------------------------

Register groups that load on one common condition have clock gates of
their own, beside or below the root gates. Each is an ``anc_clock_gate``
with SCE tied to ``test_mode``. Its enable is the group's load condition
itself, which the gate's latch takes while the clock is low, so the gate
passes exactly the edges on which the group loads. The rule that an enable
comes from a register applies to the root gates alone. The merge's
look-ahead is a ring of three entries behind the port register, loaded in
turn, so each entry is clocked once every three cycles. Flags for 3FFh and
000h on Y are taken as a word enters, so TRS detection reads three flags.
The program word passes a 3:1 mux, and the delay from ``pgm_y`` and
``pgm_c`` to ``tx_y`` and ``tx_c`` is unchanged. The merge's line, active
and HANC word counters keep their low four bits on the clock that they
count on, and their high eight bits load only at EAV and on a carry out of
the low bits, once in sixteen counted words. The HANC counter's high gate
takes the HANC gate's clock, so that it sees no edge outside HANC. The rx
FIFO's output register loads the codes of every entry, but a stream's word
and space only when its parser reads them, which it does not inside the
body of a packet deleted at its header (``rxw_skip_y``, ``rxw_skip_c``).
There the parser's root gate also stays closed until the end wake of
section 16.2, and once the write side has seen the deletion, such words are
no longer written (section 4.2), so the entries' gates and the read side's
root gate stay closed as well. The groups are listed in the following
table.

=============  =========================  =========  ========================================  =============================================
Unit           Gate                       Clock      Registers                                 Enable
=============  =========================  =========  ========================================  =============================================
SRAM wrappers  ``u_cg_write``             clk_core   clk0 pin, write csb, mask, address,       write request, write csb low, sampled flag,
                                                     data, sampled, reset flag                 or reset flag
SRAM wrappers  ``u_cg_read``              clk_core   clk1 pin, read csb, address, sampled      read request, read csb low, sampled flag, or
                                                                                               reset flag
SRAM wrappers  ``u_cg_capture``           clk_core   capture register                          sampled flag
rx FIFO        ``g_entry[i].u_cg``        clk_rx     entry i                                   write to entry i
rx FIFO        ``g_lane[s].u_cg_count``   clk_rx     word count of stream s                    inside a packet
rx FIFO        ``g_lane[s].u_cg_flags``   clk_rx     TRS and ADF flags, region of stream s     3FFh or 000h word, or a flag set
rx FIFO        ``g_out[s].u_cg_data``     root gate  output word and space of stream s         entry with a word of stream s that its parser
                                                                                                 reads
tx FIFOs       ``u_cg_pointer``           clk_tx     read pointer and valid flag               load, pop or clear
tx FIFOs       ``u_cg_data``              clk_tx     output register                           load
merge          ``g_ring[e].u_cg``         clk_tx     look-ahead entry e, its TRS flags         ring slot e loads (one cycle in three)
merge          ``u_cg_position``          clk_tx     line region and TRS word index            TRS, or inside EAV, SAV, LN and CRC words
merge          ``u_cg_line``              clk_tx     tag, RUN, line flags, CRC replacement,    EAV, SAV, CR0 or CR1
                                                     EAV and SAV seen
merge          ``u_cg_insert``            clk_tx     insertion state and words left            entry taken or discarded, cut, EAV, SAV, clear
merge          ``u_cg_crc``               clk_tx     line CRC                                  CRC update
merge          ``u_cg_hanc``              clk_tx     HANC word counter, low four bits          EAV or HANC word
merge          ``u_cg_hanc_high``         HANC gate  HANC word counter, high eight bits        EAV, or a carry in HANC
merge          ``u_cg_line_high``         clk_tx     line word counter, high eight bits        EAV, or a carry out of the low four bits
merge          ``u_cg_active_high``       clk_tx     active word counter, high eight bits      EAV, or a carry in the active area
merge          ``u_cg_length``            clk_tx     measured lengths and stability            EAV
merge          ``u_cg_event``             clk_tx     line event fields, cut count, LN0 bits    event sent, LN0, cut, clear
parsers        ``u_cg_header``            root gate  DID, SDID, DC and space                   header word
parsers        ``u_cg_body``              root gate  word, checksum and event fields           kept packet, until its last word is sent
filter table   ``u_cg_table``             clk_core   table entries                             configuration write pending
configuration  ``u_cg_capture``           clk_core   counter event registers                   event arriving or held
=============  =========================  =========  ========================================  =============================================

A wrapper request presented in cycle k after an idle cycle loads the port
registers at edge k + 1. The port gate passes that edge and the next two:
the macro samples csb low at edge k + 2, which returns csb to 1 and sets
the port's sampled flag, and samples csb high at edge k + 3. The capture gate passes edge
k + 3 alone, so the read latency of section 16.2 is unchanged. The macro's
clock pin takes the port gate's clock, so each port of the macro sees edge
k + 1 with csb high, edge k + 2 with csb low and edge k + 3 with csb high,
and neither sees an edge while its port is idle. Each port's clock
therefore stops only after the macro has sampled csb high, and no access
stays selected inside the macro while its clock is held low. Up to release
1.3 the write port had no sampled flag, and its clock stopped low after the
edge that sampled a write. A core reset can cut the sequence short after
edge k + 2, so a reset flag beside the macro, set by the core reset and
cleared by the first edge after its release, keeps both port gates open.
The macro then samples csb high at every edge of the reset and the next,
which also clears its select state from power-up. The reset net itself
reaches the gates at the clock entry too late for their enable (0.19 ns of
setup at 12.5 ns, trial route-43), so the flag, whose path is that of the
sampled flags, stands in for it. In scan shift the wrappers deselect both
ports (section 15).

The filter table's gate takes the free clock beside the unit's root gate rather
than below it: the root gate is open whenever a write is pending (an
assertion in the filter checks it), so the table loads on the same edges,
and its tree of 1,024 registers no longer follows two gates in series.

The SRAM clocks are gated per macro port. A port gate's enable is the
wrapper's own request or its csb and sampled registers, so the gate passes
exactly the edges that the macro needs, with no cycle added. A gate for each
bank column and port would need the OR of four banks' requests carried to
the entry and a second gate at each bank for its port registers, which adds
a gate delay (0.33 to 0.37 ns at ss_100C_1v60) to every SRAM branch; a gate
for each macro would clock both ports whenever either is used. The cost is
27 gated nets from the entry, 18 port and 9 capture branches, each of one
repeater beside its gate and two spans of the trunk (section 14).

11.2 Measured idle power
------------------------

Idle and full-load power are measured at each format of section 3.1 by the
idle power check, from the testbench runs ``power_full`` and
``power_idle`` on the routed netlist, with per-instance power read at
tt_025C_1v80 and the layout's parasitics. In both runs the program and the
received video have the format's line and active lengths, V = 1 lines and
line numbers, and the configuration link is quiet once the filter table and
``CTRL`` have been written. Each received line starts 120 words after a
program EAV, so that all its packets are queued for the output line two
ahead, and it takes that line's number and V flag.

At full load every output line carries what the queue can hold, in packets
that pass the filter and are sent. A line has 16 descriptors for both
streams and at most 511 entries of its bank (section 6.2). On a V = 0 line
each stream carries eight HANC packets that fill HANC exactly. On a V = 1
line each stream carries four HANC packets that fill HANC and four VANC
packets in the ring entries that HANC leaves, so the queue rather than the
active area bounds VANC. At idle the same spaces carry packets of DC 0 to
40 that match no filter entry. The fill of each format is given in the
following table, with the line rate at the testbench's video clock of
74.25 MHz, which runs the 59.94 Hz formats 0.1% fast.

=============  ========  =====  ==============  =========================================  ============
Format         Lines/s   HANC   V = 0 line,     V = 1 line, each stream                    Ring entries
                         words  each stream                                                V = 0, V = 1
=============  ========  =====  ==============  =========================================  ============
1080i50        28,125    708    8 HANC packets  4 HANC and 4 VANC packets, 85 VANC words   456, 510
1080i59.94     33,750    268    8 HANC packets  4 HANC and 4 VANC packets, 529 VANC words  160, 510
720p50         37,500    688    8 HANC packets  4 HANC and 4 VANC packets, 109 VANC words  448, 510
720p59.94      45,000    358    8 HANC packets  4 HANC and 4 VANC packets, 433 VANC words  224, 510
=============  ========  =====  ==============  =========================================  ============

Each run measures two windows of two program lines, lines 5 and 6 after
the frame wrap (V = 1) and lines 101 and 102 (V = 0). In each window every
unit works on lines of the window's kind, from the queue writer, which
fills the line two ahead, to the merge. Each window is traced and analysed
on its own, and a frame figure is (1 - s) P0 + s P1, where P0 and P1 are
the V = 0 and V = 1 figures and s is the V = 1 lines' share of the frame,
45 of 1,125 lines or 30 of 750 (4.0% in every format). The idle share is
the idle frame figure over the full-load frame figure, and the limit
applies at the worst format. SRAM power is left out, as the limit asks.

The results are given in the following table for the base revision at
12.5 ns (run signoff-20) and the ECO revision at 12.0 ns (run eco-13),
with sign-off's parasitics at tt_025C_1v80.

=============  ========  ========  ========  ========  ========  ========  ========  =======
Format         Revision  Full      Full      Full      Idle      Idle      Idle      Idle
                         V = 0     V = 1     frame     V = 0     V = 1     frame     share
                         (mW)      (mW)      (mW)      (mW)      (mW)      (mW)
=============  ========  ========  ========  ========  ========  ========  ========  =======
1080i50        base      17.62     18.49     17.66     2.58      3.61      2.62      14.8%
1080i59.94     base      13.58     20.21     13.85     2.47      3.64      2.52      18.2%
720p50         base      19.82     21.19     19.87     2.71      3.54      2.75      13.8%
720p59.94      base      16.18     23.38     16.47     2.60      3.59      2.64      16.0%
1080i50        ECO       18.18     19.07     18.22     2.60      3.63      2.64      14.5%
1080i59.94     ECO       14.02     20.84     14.30     2.49      3.66      2.54      17.7%
720p50         ECO       20.44     21.86     20.49     2.73      3.56      2.77      13.5%
720p59.94      ECO       16.70     24.10     17.00     2.62      3.61      2.66      15.6%
=============  ========  ========  ========  ========  ========  ========  ========  =======

The limit is not met. It is met at 1080i50 and 720p50 and missed at
720p59.94 and at 1080i59.94, the worst format, with 18.2% in the base
revision and 17.7% in the ECO revision. At 1080i59.94 the base revision's
idle of 2.52 mW stands against 2.08 mW allowed (15% of 13.85 mW). The gap
is 0.44 mW of a saving at idle alone.

Idle power hardly depends on the format (2.44 to 2.66 mW on V = 0 lines),
but full load does. Over the four formats the full-load figure of V = 0
lines is 10.24 mW plus 0.373 mW for each million HANC words a second on
each stream, within 0.02 mW. The 59.94 Hz formats have the shortest HANC,
so 1080i59.94, with 9.0 million words a second against 16.1 to 25.8
million in the other formats, has the lowest full load and the highest
idle share. The workload run, whose 480-word program lines fill 348 HANC
words each, loads the block far beyond any format. Its ratio to the idle
run, 13.9% in the base revision and 13.6% in the ECO revision, is printed
by the check but not judged.

The budget of the worst format is given in the following table, as frame
figures of run power-4 (base) and run power-5 (ECO). Those runs read the
layouts of commit 435a700, before the repairs of sections 6.3 and 8, with
the check's own extraction, so their shares differ from the table above by
the scatter between layouts.

=============================================  ========  ========  ========  ========
Share                                          Base      Base      ECO       ECO
                                               idle      full      idle      full
                                               (mW)      (mW)      (mW)      (mW)
=============================================  ========  ========  ========  ========
clk_core free part: roots, free branch, pads   0.24      0.24      0.25      0.25
clk_core SRAM branches                         0.06      0.15      0.06      0.15
clk_core unit branches                         0.10      3.92      0.10      4.08
clk_rx and clk_tx trees                        0.59      0.61      0.59      0.61
merge registers and logic                      0.52      0.57      0.52      0.57
rx FIFO registers and logic                    0.34      0.36      0.34      0.36
tx FIFOs                                       0.16      4.38      0.16      4.55
writer, builder, packers                       0.07      2.46      0.07      2.55
parsers, configuration, line control, others   0.09      0.26      0.09      0.27
top-level repair and port buffers              0.31      0.95      0.31      0.95
all standard cells                             2.48      13.90     2.50      14.35
idle share of full load                        17.9%               17.4%
=============================================  ========  ========  ========  ========

About three quarters of idle power is the video path, which runs alike at
idle and at full load: the video trees (0.59 mW), the merge (0.52 mW), whose
port, look-ahead and output registers take every program word, the rx
FIFO (0.34 mW), with the capture registers of both streams and its Gray
pointers and synchronizers, the tx FIFOs' pointer synchronizers (0.16 mW)
and the buffers and slew repair on the video ports' nets (about 0.2 mW of
the top level's 0.31 mW). A register that is clocked every cycle takes
3.5 to 5 uW of its own, without its leaf. The core clock's free part takes
0.24 mW, and the core's work on each line event (slot load, empty plans,
end-of-line markers) and on the headers of unmatched packets the remaining
0.3 mW.

With video alone and no packet received (``power_idle`` with
``+no_packets``, run power-4), idle at 1080i59.94 is 2.29 mW on V = 0 lines
and 2.53 mW on V = 1 lines in the base revision, 2.30 mW for the frame and
16.6% of full load. The unmatched packets of the idle run thus take 0.18 mW
of the frame figure, and the limit is missed without them too.

12 Floorplan
============

12.1 Outline
------------

The outline is a 4:3 rectangle sized for 46% utilization (standard cells,
taps and macros over the core) at the floorplan, from the first synthesis
with scan flops. The macros cover 8 x 683.10 x 416.54 + 479.78 x 397.50 =
2,466,979 um2. The planned 37,000 cells at about 12.2 um2 give 451,400 um2,
so the core is about (2,466,979 + 451,400) / 0.46 = 6,344,000 um2, or about
2,910 x 2,180 um. The outline was derived that way from each netlist up to
the RTL freeze, and is now fixed at core 2,911.80 x 2,184.16 um and die
2,932.04 x 2,205.92 um (6,467,836 um2, run signoff-5), which the
specification's goal on the die area holds. The floorplan keeps this
outline, and the utilization check reports what it gives the netlist at the
floorplan and on the final layout.

The entry count of the filter table was set from the first placements, as
the following table shows. Cells are counted without taps, fill and macros.

===========  ==================  ==============  ===============================
Entries      Synthesis (cells)   Placed (cells)  Run
===========  ==================  ==============  ===============================
48           38,045              50,917          first placement
32           34,885              43,719          place-1 (``runs/``)
===========  ==================  ==============  ===============================

The smallest accepted count, 32, comes nearest the planned 37,000 cells.
The planned count compares with the synthesized netlist, which has 35,264
cells with scan flops in release 1.1 (run signoff-9; 34,908 in release
1.0), 5% under the plan, although the
units came out larger than the first estimate (filter table about 160
cells an entry against 90, queue writer 7,000 against 2,500, packers 8,000
against 4,500, transmit FIFOs 2,800 against 1,200).

The signed-off layout of release 1.3 holds 45,370 placed cells, taps,
fill and macros aside (run signoff-13, from 35,088 synthesized cells;
54,492 in release 1.2, run signoff-12; 55,436 in release 1.1, run
signoff-9; 56,137 in release 1.0, run signoff-7; 57,561 in run
signoff-5). The layout stages added them as the
following table shows (``scripts/cell_classes.py``).

==================================  ==============  ==============  ==============  ==============  ==============
Class                               signoff-5       signoff-7       signoff-9       signoff-12      signoff-13
==================================  ==============  ==============  ==============  ==============  ==============
synthesized, as repaired            32,708          33,052          32,727          33,964          34,368
setup repair                        14,719          13,669          15,129          13,337          1,623
slew, load and wire repair          6,677           6,384           4,904           4,804           6,143
hold repair                         1,286           1,156           959             491             837
reset, scan and test enable trees   1,015           837             757             736             1,204
clock trees and trunk               837             663             625             647             624
clock balancing                     98              118             90              123             149
antenna diodes and pin buffers      154             184             163             297             315
port buffers                        67              74              82              93              107
placed cells                        57,561          56,137          55,436          54,492          45,370
==================================  ==============  ==============  ==============  ==============  ==============

Setup repair grew by 1,460 cells in release 1.1, in the band's logic and
the bank wrappers, as the units' strips fill 40% of the band instead of
30% (section 12.2); slew repair fell by 1,480 cells and hold repair by
197. In release 1.2 setup repair fell by 1,792 cells and hold repair by
468, and the antenna class rose by 134 cells; these changes were not
traced cell by cell. The synthesized count rose with the logic that drops
a deleted packet's body (section 4.2).

The slew repair answers the design-wide 0.75 ns transition limit on the
long nets of a 2.9 mm core; the constraints give the limit's reason.

The repair cells of release 1.2 were traced by the nets that they serve
and the stage that added them (``scripts/repair_classes.py`` on the layout
of run signoff-12, run trace-2), as the following table shows. Power is
standard-cell power at tt_025C_1v80 from sign-off's parasitics and the
workload and idle runs of the idle power check. The slack columns give the
worst setup slack at ss_100C_1v60 on the pins that a class's buffers
drive, with the buffers in place and with them taken out. Both are
estimates on placement parasitics with the clock tree built, and in the
second the class's inverters and rebuilt gates stay in place.

============================  ======  =====  =====  ======  =======  =======  =======  =====  =======
Nets served                   Place   Tree   Route  Cells   Area     Full     Idle     Slack  Slack
                                                            (um2)    load     (mW)     with   without
                                                                     (mW)              (ns)   (ns)
============================  ======  =====  =====  ======  =======  =======  =======  =====  =======
band logic                    4,629   2,881  58     7,568   46,876   0.882    0.164    1.10   -2.92
filter table readback         2,463   1,565  594    4,622   27,571   0.001    0.002    3.80   2.84
bank and descriptor wrappers  3,311   988    142    4,441   27,798   0.974    0.001    1.91   -2.89
filter, within the unit       406     398    2      806     4,807    0.004    0.002    3.12   -0.39
scan enable                   2       507    0      509     3,781    < 0.001  < 0.001
other ports                   79      42     8      129     875      0.004    0.002    2.08   2.40
filter lookup result          32      10     0      42      345      0.002    0.001    1.47   1.47
scan chain only               22      2      0      24      191      < 0.001  < 0.001  6.63   7.16
setup and slew repair         10,944  6,393  804    18,141  112,245  1.868    0.173
hold repair                   0       331    160    491     3,014    0.053    0.034    0.70   1.49
============================  ======  =====  =====  ======  =======  =======  =======  =====  =======

The setup and slew repair takes 1.87 of the 21.06 mW of full load and
0.17 of the 2.91 mW at idle. The route stage added no setup repair. The
classes have these causes:

- The setup pass at detailed placement, with ideal clocks, had closed
  every path by sizing alone (0.47 ns over its aim, no end failing), and
  its next step took out 2,905 of the limit repair's buffers and put in
  9,081 on paths that met. The clock tree stage's pass exchanged 5,013
  buffers for 5,084 in the same way. This is why the band's local nets
  (3,750 nets, a median of 3 sinks and 186 um of wire) carry buffers at
  12.5 ns. Logic depth is real there, since synthesis leaves up to 25
  levels in the packers, but sizing closes those paths.
- The layout timed func with ``scan_en`` free, so the clock tree stage
  spent 507 cells on setup from a port that sign-off holds at 0 in func.
- Synthesis optimized across the unit borders and put the first level of
  the filter table's read mux into the configuration unit, so each of
  the 896 entry bits crossed the band to it (1,014 nets, a median of
  1.3 mm of wire).
- The writer's 45 bank write nets (32 data, 9 address and 4 enable bits)
  reach all eight banks, whose write port registers stand on the columns'
  outer sides, over a median of 8.6 mm of wire, and carry 1,405 cells
  (0.73 mW at full load). The capture registers' 240 nets to the builder's
  bank mux (1.1 mm) carry 1,097 cells.

Each class got the change listed in the following table, with the saving
expected from the trace and the figure measured on the release 1.3 layout.
The first trial layouts of this work (run repair-1) came before the table.

====  ====================================  ==================================  ====================================
Item  Change                                Expected                            Measured (signoff-13)
====  ====================================  ==================================  ====================================
a     Setup repair by sizing and pin swaps  Setup repair from 13,337 cells to   Setup repair 1,623 cells, slew
      alone at placement, and by sizing,    the rebuilt gates, about 1,500;     repair 6,143; the placement stage
      swaps and rebuilt logic at the clock  the limit repair keeps most of the  adds 5,635 of the repair cells, the
      tree and route stages; the limit      7,900 buffers that the setup        clock tree stage 2,181 (1,516 of
      repair alone adds buffers             passes took out, about 6,500 in     them rebuilt logic in the band) and
                                            all                                 the route stage 787, none of them
                                                                                setup repair
b     Setup from scan_en not timed in the   Scan enable from 509 cells to the   34 cells
      layout, hold and its buffer tree as   limit repair's few, under 50
      before
c     The filter keeps its border in        Readback from 4,622 cells to the    63 cells
      synthesis, so the read mux stands in  32 read bits' repeaters, under 100
      the unit
d     The writer's bank write nets follow   The 1,405 cells of the writer's     615 cells, from a alone. The planned
      the middle channel to both columns    nets to the repeaters of 8.6 mm,    trees put 164 buffers on the 41 nets
                                            one about every 600 um, about 600   and saved 4 repeaters (run
                                                                                repair-1), so they were not taken
e     As a                                  Band logic from 7,568 cells to its  4,486 cells, 1,461 of them rebuilt
                                            limit buffers, about 4,500          logic
f     Cells on paths with more than 0.65    About 5% of the standard-cell area  7,152 cells sized down; full load
      ns of setup at ss are sized down      and 7,000 cells resized             20.89 to 20.66 mW (runs route-37 and
      after routing                                                             route-38)
====  ====================================  ==================================  ====================================

The goals of this work and the results of release 1.3 are compared in the
following table. The setup and slew repair cells fell from 18,141 to 7,766
and the standard-cell area from 553,815 to 503,455 um2, and the routed wire
from 4,931 to 3,736 mm. Hold repair rose from 491 to 837 cells, and the
reset, scan and test enable trees keep 1,204 cells, of which the setup
passes of release 1.2 had taken out 485.

========================================  ====================  =================  ==========================
Figure                                    Goal                  signoff-12         signoff-13
========================================  ====================  =================  ==========================
setup and slew repair                     at most 9,000 cells   18,141             7,766
placed cells                              at most 46,000        54,492             45,370
full-load standard-cell power             under 21.06 mW        21.06 mW           20.66 mW
idle share, base revision                 at most 15%           13.8%              14.0% (2.90 of 20.66 mW)
repair cells' power, full load and idle                         1.92 and 0.21 mW   1.68 and 0.18 mW
========================================  ====================  =================  ==========================

The hold repair puts each delay cell on its driver's whole net. Where only
a scan input needed it, every functional load beside it paid the cell's
delay too, up to 1.24 ns at ss on paths within 0.3 ns of the ECO
revision's period (runs trace-1 and route-22). The clock tree stage also
repairs hold before the routed branches are padded (section 14.2), so some
of its cells cover skew that the padding later takes away. After the
padding, each load of a hold delay cell is therefore moved back ahead of
the cell where, at every corner, its hold slack exceeds the cell's delay
on that corner's worst hold path through it by 0.15 ns. Each corner is
judged on wires extracted with its own rules. Cells left without loads are
removed, and the changed nets are routed again. A cell on a port's own net
stays. The repairs can also leave logic on an input pin's own net (the rx
reset synchronizer on ``rst_rx_n`` in trial route-26), which the port
buffer rule forbids, so in the same step such loads get a ``buf_2`` of
their own beside the pin. The last repair on routed wires then restores
hold where a moved load needs it.

Up to release 1.3 the step compared the cell's delay at ss with the load's
worst hold slack over the corners, which is the fast corner's, and moved
430 loads in run route-23 and 112 in run signoff-13. A load kept that way
set the ECO revision's setup margin (section 17): the Y parser's checksum
path took a ``clkdlybuf4s50_1`` (0.905 ns at ss) that the hold repair had
put on the filter's lookup result for the scan input of a filter table
register 70 um away. At sign-off that scan hop keeps +0.21 ns of hold at
ff and +0.81 ns at ss without the cell, because the padding delayed the
filter's root branch by 0.43 ns at ff (1.24 ns at ss) and the table's
branch by 0.10 ns (0.32 ns). Judged per corner on the same clock tree
stage database, 609 loads move and 531 cells are removed, hold repair
falls from 837 to 492 cells and the placed cells from 45,370 to 45,031
(run eco-margin-1). The loads that stay fail the test at the fast corner
(300 loads) and at the typical one (12 loads), and none at ss.

Two steps after the last repair were made robust in release 1.4. The size
recovery takes back its whole pass when it leaves any end under its margin:
in trial route-47 its finishing step left one end 0.004 ns short and
7,430 resized cells were undone, and in trial idle-3 its sizing step
itself ended at 0.641 ns against 0.65 ns, so that nothing was recovered.
A pass that is taken back now runs again without its finishing step, then
at a margin 0.05 ns higher, until one is kept. On the layout of trial
idle-4 the first pass, at 0.65 ns, was kept with 0.654 ns left and 7,163
cells sized down. Only 0.65 and 0.70 ns are tried: a higher margin leaves
the ECO revision more than its round's margin at 12.0 ns, so that the round
changes nothing (section 17), and the stage stops when neither pass is
kept.

An input's delay counts from a register's clock, which the flow's
extraction and sign-off's place slightly apart. On the layout of run
signoff-16 sign-off read the hold of the ``pgm_c`` port registers at
+0.083 ns at ff, under release 1.3's +0.086 ns, where the flow read
+0.107 ns. After the last repair, each input path that a corner's own
extraction reads under 0.13 ns of hold therefore takes a
``dlygate4sd1_1`` beside its register, where its setup keeps 1 ns at ss
(7 paths in release 1.4). A hold margin of 0.13 ns for the whole last
repair instead took 1,146 hold cells, most of them on scan inputs (commit
3eb04b2). The step that sizes up slow drivers found drivers
that have no larger size, such as a capture register whose read bit runs
1.8 mm to the band (0.80 ns at sign-off in trial route-46). Their loads
more than 200 um away now take a ``buf_8`` halfway to the farthest of
them; beside the driver, the buffer left that bit at 0.94 ns (trial
route-47).

The fixed outline gives the netlist 46.03% utilization at the floorplan
and 47.51% on the final layout (run signoff-13; 48.30% in run
signoff-12).

12.2 Macros
-----------

The banks stand in two columns of four, west and east, with the logic band
between them. Within a column the banks alternate between mirror images
about the x axis, so that the read ports of two banks face one channel,
which holds both capture registers. The west column uses N and FS and the
east column FN and S, so that the port 1 control pins face the band. From
the south, the west column holds banks 0 to 3 as N, FS, N, FS and the east
column banks 4 to 7 as FN, S, FN, S. The channels between rows 0 and 1 and
between rows 2 and 3 thus face both read ports (port 1) and hold the
capture registers. The middle channel faces the write ports (port 0) of
banks 1, 2, 5 and 6, with data, address and mask pins along its edges and
the port's clock and chip select on the macros' outer sides, next to the
channel's end at the core edge.
Every macro keeps at least 40 um on each side, and none is flush with a core
edge, so the channels keep rows of cells with taps and room for the macros'
pin drivers. The descriptor memory stands at the north end of the band with
port 1 facing south.

The logic of clk_rx and clk_tx runs at idle, so it stands beside its pins
at the core edge, centred on the middle channel through which its ports
and clock enter, and its port nets and clock trees stay short. On the west
this is the rx FIFO's write side whole: the rx capture, the packet
extraction, the entries with the logic ahead of them and the read mux
behind them. Only the chosen word, the read pointer and the pointers'
synchronizer inputs cross the bank column, and the rx FIFO's core-side
registers, with their synchronizers, stand with the parsers in the band.
On the east this is the merge whole (the program look-ahead, the insertion
and the output registers) with the tx FIFOs' read side (read pointers,
output registers and the synchronizers of the write pointers). The tx
FIFOs' entries stay with their write side in the band, so that the read
pointer and the chosen word cross. Each group is guided at 50% of its
area. Release 1.1 kept the groups in strips 160 um deep at the band's edges
(149 um tall on the west, 252 um on the east), 800 um of bank column away
from their pins, with the port nets and the video trees' first spans
across it (run signoff-9). Two floorplans make room at the edge, and both
keep the outline, the pins' edges, the macros' orientations and keep-outs,
and the grid.

==================  ===================================================  ===================================================
Item                Way a: columns moved in                              Way b: tall middle channel
==================  ===================================================  ===================================================
bank columns        230 um in from the core's west and east edges        70 um in from the west and east edges, as in 1.1
                    (70 um in 1.1)
bank rows           as in 1.1: south margin 63 um, channels 129, 129     south margin 49 um, channels 101, 211 and 94 um,
                    and 122 um, north margin 76 um                       north margin 62 um
video strip         190 um deep between the core edge and the column's   the middle channel's 131 um of rows, as deep as the
                    keep-out, as tall as the group takes at 50%          group takes at 50% (about 180 um west, 310 east)
band                1,006 um wide, units' strips at 40%                  1,326 um wide, units' strips at 30%
==================  ===================================================  ===================================================

In way a the band keeps the width of release 1.1's unit strips, so the
units keep its 40% and their clock trees its reach, while the banks come
160 um nearer the band's middle. In way b the band keeps its full width and
the units the 30% of release 1.0, while the capture channels and the south
and north margins give up the rows that the middle channel gains: the
capture channels keep 21 and 14 um of rows between their keep-outs (49 and
42 um in release 1.1), and the south and north banks' write port registers
stand in 9 and 22 um of rows. Both ways were built to the clock tree stage before one of them was
routed; section 12.4 gives the comparison.

From west to east the band holds the rx FIFO's read side and the parsers,
the filter table, the queue writer, the packers, the builder and bank mux,
then the tx FIFOs' write side and entries. The configuration unit stands at
the south middle, beside its pins and the core clock entry. The enable
registers and synchronizers on the free core clock (41 registers) join the
configuration unit's guide there.

Placement uses region guides, each unit's strip filled to its density about
the band's middle, with a placement density of 0.45; the bank columns carry
soft blockages, except the middle channels, the video strips and a strip
just outside each keep-out, where the port and capture registers stand. A
layout of release 1.1 with the video registers spread along a channel's
rows took 0.31 mW more at idle in the repair buffers between them (run
route-12), so each video group is guided as one compact box. At 55% the
band's logic filled 465 um of its height and global routing overflowed by
11,223 tracks (signoff-2); at 30% it spans about 830 um and routes clean
(signoff-3). The guides serve global placement only and are removed before
the clock trees are built, because the legalizer otherwise pulls clock
cells back into their units' regions.

12.3 Macro pin drivers
----------------------

The macros' Liberty limits the slew on address and mask pins to 0.04 ns,
which no sky130hd cell meets at the slow corner, and which is also the
top of the index of the macros' timing tables. The wrappers' port
registers drive those pins from beside the macro, and the pins are listed
as macro pins with a limit that no cell meets, so sign-off holds them to
the SDC's design-wide 0.75 ns. The macros' timing at these pins is
extrapolated from their tables, as their typical-only views are estimates
in any case. The layout, base and ECO revision alike, reads the macros through a copy of their views
with a limit of 0.1 ns on those pins, which a strong driver beside the pin
meets with the repair's own margin. At 0.07 ns the limit could not be met,
and every pass of the limit repair put another pair of buffers ahead of
about 180 pins, in chains of up to eight (run repair-1).

The chip selects ``csb0`` and ``csb1`` take the OR of the port's csb
register and ``scan_en`` (section 15). The gate is placed beside the macro
with its register, and in func, where ``scan_en`` is 0, the register's edge
reaches the pin one gate later than in release 1.3. The pin is sampled at
the next edge of the same port clock, so the gate costs setup margin on a
path of a full cycle and adds hold margin.

After routing, a macro input pin that the antenna check lists gets a
``buf_4`` of its own beside it, where a cell pin gets a diode: a diode did
not protect a chip select whose net also ran 230 um to a scan input (run
route-22).

12.4 Choice of floorplan
------------------------

Both ways were built from the same netlist to the clock tree stage and
globally routed with the route stage's settings, before any repair on the
routes (run floorplan-1). The following table compares them.

============================================  ==================  ==================
Figure                                        Way a               Way b
============================================  ==================  ==================
global placement overflow                     0.097               0.098
global route wire                             6,287 mm            6,814 mm
global route track use                        22.3%               26.6%
edges over capacity (met2 to met4 maximum)    91 (2)              87 (2)
setup at ss before repair on routes           -0.251 ns           -0.188 ns
longest SRAM write / read branch              3,162 / 2,436 um    3,303 / 2,578 um
clk_rx / clk_tx tree cells                    60 / 84             56 / 82
============================================  ==================  ==================

Way a routes with 8% less wire and four points less track use, its SRAM
branches are 140 um shorter, and it keeps the capture channels and margins
of release 1.1, where way b leaves them 14 to 21 um of rows and covers the
write port registers of four banks with the video groups (design review,
section 7). The design takes way a. Both setups are repaired to positive
slack by the route stage. The flow builds way a alone since release 1.3;
commit 5193b80 builds either way (``FLOORPLAN_WAY=b`` for way b).

13 Power grid
=============

The grid uses met1 rails, met4 vertical straps and met5 horizontal straps.
Signals route on met1 to met4. The block's supply pins are its met5 straps,
fed by the chip grid at their west and east ends, and static IR drop is
judged with those ends as sources, taking 3 mW per macro. The limit is 3%
of 1.8 V (54 mV) on each of VPWR and VGND. The macros connect through their
vccd1 and vssd1 pins.

14 Clock distribution
=====================

14.1 Core clock trunk
---------------------

The core clock enters at the south middle. Every clock gate that takes the
free clock, 41 in all, stands beside the clk_core pin: the twelve units'
root gates, the filter table's gate and the configuration counters' gate in
one row next to the pin, and the 27 SRAM port and capture gates in two rows
above it, each row ordered by the x of the gates' taps. The pin's net
carries four cells and their short wires: a ``clkbuf_16`` root that drives
the units' gates, two ``clkbuf_8`` roots behind which the SRAM gates sit,
and the first of the delay cells that pad the free branch, ahead of its
``clkbuf_4``.
Up to release 1.3 the pin's own net carried the units' gates, the free
branch and two ``clkbuf_16`` roots, 17 loads and 0.13 pF, and the port
model's ``buf_4`` gave them 0.56 ns of transition at ss, so that each root
buffer took 0.55 ns. A ``clkbuf_16`` beside the pin that drove those loads
took the core clock's latest sink from 3.397 to 3.211 ns at sign-off
(trials route-45 and route-46), but drew 0.047 mW at idle that the chip's
driver had drawn before (run signoff-15). With the units' gates behind a
root of their own, the units' branches keep that stage and the SRAM
branches lose it. The SRAM branches then end about as late as the units'
(bank 7's write branch within 0.02 ns of the filter table's at ss), and
their roots are ``clkbuf_8``: ``clkbuf_16`` roots would load the pin's net
more and delay the units' branches. The free part of the core clock draws
at idle about what it drew in release 1.3 (run power-3), and the chip's
driver switches about 0.05 pF in place of 0.13 pF. From each
gate a chain of ``clkbuf_16`` repeaters runs along the band and the channels
between the macros to a tap beside the branch's loads, and the tree builder
builds only below the taps. ``flow/trunk.tcl`` finds the gates, the macros'
clock pins, the channels and each branch's path by query, places the
repeaters and taps from the floorplan, and leaves them fixed, and
``dont_touch``, for the trees, the repairs, routing and the ECO rounds. The
insertion delay is at most 3.5 ns and the skew at most 0.6 ns per domain,
macro clock pins and enable registers included, at every corner.

The branches have the following stages.

==================  ============  =================================================================
Branch              Length        Stages after the gate
==================  ============  =================================================================
SRAM write port     1.4-3.3 mm    repeater beside the gate, two spans, leaf buffers along the edge
SRAM read, capture  1.1-2.6 mm    repeater beside the gate, two spans, leaf buffers along the edge
unit                0.8-1.6 mm    repeater beside the gate, one span to a tap, the builder's tree
free                under 0.3 mm  ``clkbuf_4`` beside the roots, the builder's tree
configuration       under 0.3 mm  the builder's tree
==================  ============  =================================================================

Each class of SRAM branch has the same stage count, that of its longest
member. The span is set by the transition limit. A ``clkbuf_16`` at
ss_100C_1v60 drives a 1.7 mm span of met3 and met4 (about 0.34 pF) with
0.55 to 0.7 ns of transition at the far end, against the limit of 0.75 ns,
so a branch of up to 3.4 mm takes two spans. A third span costs a stage,
about 0.3 ns more on the far write branches in a trial layout. The trunk's
nets take a rule of twice the spacing; twice the width as well crowded the
band, and one 1.25 mm span routed over 2.28 mm. After routing, a span that
reaches 0.68 ns of transition on extracted wires gets a repeater at its
middle. A span that only routed somewhat longer than 1.7 mm keeps its
stages, since the repeater costs about 0.3 ns on the far write branches
(run route-16 split three such spans and took bank 3's write branch to
3.49 ns). The SRAM branches end in leaf
buffers, one for each group of at most 16 loads within 300 um along the
macro edge, driven by the last span. The loads of a unit are spread over
its region, so the tree builder builds below their taps, and its own root
buffer beside a tap is taken out. The free branch's 41 registers stand in
the band above the entry (section 12.2), and the branch runs at idle and is
padded about 1.5 ns late at its head, so it has no span of its own: one
``clkbuf_4`` beside the roots drives the tree builder's leaves, where a
``clkbuf_16`` repeater and a ``clkbuf_16`` tap at the registers' centroid
drew 27 uW at idle for delay that the padding gives anyway (trial idle-1,
run power-3). Smaller leaves of its own for those registers, at most 10
within 200 um, saved nothing: eight ``clkbuf_8`` draw as much as the
builder's three ``clkbuf_16`` (trial idle-1).

The following table gives the delay of each stage on the two slowest
branches at ss_100C_1v60, with sign-off's parasitics of the layout of
release 1.0 (run signoff-7). In release 1.1 the core clock reaches 2.793 to
3.262 ns at ss (run signoff-9), and in release 1.2 2.947 to 3.420 ns (run
signoff-12): its latest sink is again a bank branch (bank 7's read port),
against which the other branches are padded.

==========================================  =====================  ====================
Stage                                       Bank 3 write (3.3 mm)  Writer unit (1.1 mm)
==========================================  =====================  ====================
pin's driver (the port model's ``buf_4``)   0.38                   0.38
root buffer                                 0.52
entry gate ``sdlclkp_4``                    0.36                   0.48
repeater beside the gate and first span     0.64                   0.57
second span                                 0.85
tap                                                                0.65
tree builder's level                                               0.71
leaf                                        0.44                   0.54
total                                       3.18                   3.31
==========================================  =====================  ====================

A ``clkbuf_16`` stage into a span of 0.3 pF takes 0.55 to 0.85 ns at the
slow corner, not the 0.3 ns that the first plan assumed, so the trunk alone
does not leave the 0.7 ns of margin that the plan had. The tree that the
tree builder made on its own had 12 to 17 cells on the path to the far SRAM
wrappers and an insertion delay of 4.47 to 4.87 ns at ss (run signoff-5).

14.2 Balancing
--------------

The branches are balanced on wires extracted with the slow corner's rules
after routing, not on placement estimates, which gave the trunks' long
spans up to 0.8 ns more than extraction and the trees less. Three rounds
each pad every early branch with delay cells at its head
(``flow/clock.tcl``) and route the changed nets again; the latest branch
itself is not padded. The clock networks are then held through the last
repair. The trees are built with ``clkbuf_8`` and ``clkbuf_16`` and a
transition aim of 0.2 ns at the slow corner. Before the first round, a
leaf whose sinks see more than 0.2 ns at ss on the extracted wires takes
the next larger buffer, and a ``clkbuf_16`` leaf hands the half of its
sinks beyond the median along its longer side to a second ``clkbuf_16`` on
its own input net, which keeps register clock pins under about 140 ps at
the typical corner against the limit of 150 ps. Without it, ``clkbuf_16``
leaves over the filter table, which the flow's extraction read at 0.19 to
0.22 ns at ss, reached 150.7 ps at tt at sign-off (first build of release
1.2).

Each clock has a window, given in the following table. A branch that ends
more than the aim and the threshold before the latest sink is padded to
the aim; a cell is added where the room left reaches the given share of
the smallest delay cell (0.30 ns). Registers that share a driver with
later branches get a group buffer of their own (0.25 ns, then padded)
where their room exceeds the least room for a group.

==========  =====  =========  ================  ==============
Clock       Aim    Threshold  Least room for a  Share of the
            (ns)   (ns)       group (ns)        smallest cell
==========  =====  =========  ================  ==============
clk_core    0.15   0.12       0.15              0.5
clk_rx      0.25   0.10       0.10              0.5
clk_tx      0.28   0.10       0.10              0.5
==========  =====  =========  ================  ==============

The core clock keeps a narrow window, since its gated and free branches
must stay within the port budgets of the SRAMs and the configuration
ports. Release 1.4 aims it 0.15 ns short of the latest sink in half cells,
with group buffers from 0.15 ns of room, where release 1.1 to 1.3 aimed
0.10 ns short in whole cells with groups from 0.37 ns. Gated registers up
to 0.30 ns short of the old aim then took no cell, and sign-off, which
reads the long SRAM branches up to 0.06 ns later than the flow's
extraction, spread the core clock over 0.448 to 0.480 ns (trials route-43
to route-46, against 0.428 ns in release 1.3); with the new window it read
0.358 ns (trial route-47). The video trees are local (section 12.2), and the
tree builder hangs their clock gates on the same leaves as the ungated
registers, so the gated branches ended up to 1.3 ns after the port
registers, and the registers beside later gates could only be delayed
behind group buffers that switch every video cycle (ten took 0.18 mW of
clk_tx at idle in trial route-25). After the trees are built, each video
gate on a leaf that also drives registers therefore takes that leaf's
input, one level earlier (29 gates), and the leaf is left with registers
alone. The unpadded spread then falls from 1.0 and 1.3 ns to 0.7 ns on
placement estimates, and the video trees are padded only as far as the
0.6 ns skew limit needs, with delay cells at the leaves' heads and no
group buffer (trial route-30). A wide window without the rounding left
branches up to 0.35 ns short of their aim with no cell and spread clk_tx
over 0.62 ns (trial route-26); with the rounding but the gates on the
leaves, it saved nothing (trial route-27). At an aim of 0.30 ns, layouts
that differed only in the core clock's trunk spread clk_rx over 0.416 to
0.451 ns on the flow's extraction (run signoff-15, trials idle-1 and
idle-2), against release 1.3's skew of 0.440 ns. Release 1.4 aims clk_rx
0.25 ns and clk_tx 0.28 ns short of their latest sinks, which spread them
over 0.379 and 0.428 ns (trial idle-3). The padding is not measured again
after its last round, and a delay cell's delay depends on its load, so
these windows do not bound the spread: sign-off's skew check does.

A branch below a clock gate is padded at the gate's output, so that its
delay cells stop with the gate; a buffer above gates, such as a root
buffer of the SRAM gates, is not padded, and its gates are padded instead.
Only the free branch and the video trees' ungated branches carry delay
cells that run at idle.

The video clocks enter on their edges, and their trees stay local to the
video strips beside their pins (section 12.2). The leaves of the video
trees and of the free branch, which run at idle, each take the smallest of
``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16`` whose output slew stays
within 0.2 ns at ss_100C_1v60 on placement estimates.

14.3 Buffer trees
-----------------

The resets and the scan and test enables are distributed as buffer trees
built by bisection of their loads (``flow/fanout.tcl``): 16 loads a leaf
and 6 a branch, leaves of the test enable within 400 um. Left to the
electrical repair, the core reset became a chain of 55 buffers and missed
recovery by 2 ns.

The layout times func with ``scan_en`` free and with a delay on each of the
three clocks, as in shift, so that its paths to the scan flops of every
domain get their hold repair against their own clock. Setup from
``scan_en`` is not timed in the layout. The port switches only at the 40 ns
shift clock, and sign-off times its setup in shift from the port to every
load. Timed at the func periods in release 1.2, it took 507 setup repair
cells (run trace-2) on paths that never switch at those periods.

15 Test
=======

Full scan uses ``sdfrtp`` and ``sdfxtp`` flops in eight chains, each within
one clock domain, so no lockup latch is needed. The chains are stitched by
location after the first global placement, and no chain ends on the first
stage of a synchronizer. Where it can, a chain ends on a register behind a
clock gate, since the last register drives the scan output's net to the
north edge in every mode: chain 7 ended on a merge register clocked every
cycle, whose 12 buffers to the pin took 0.035 mW at idle (trial
route-25). ``scan_en`` gets a buffer tree. The scan ports
stand in the RTL with ``scan_out`` tied low, and the flow rewires them.

``scan_en`` reaches the SCE pin of every scan flop in all three domains,
and the chip select of every SRAM port through the wrapper's OR gate. In
the shift mode it carries the shift row's budget (0 to 10 ns) on each of
the three clocks, so that every load is timed for setup and hold against
its own clock. Launched on one clock and captured on another, its change
is bounded to one period and has no hold check, as at the clock domain
crossings. The tree's loads, insertion and slack at the slow and fast
corners are reported by ``make scan-enable-report`` and given in the
integration notes, section 5.

In shift every clock gate is open, so each macro port sees every shift edge
with whatever the chains leave in its port registers. Each wrapper
therefore drives the macro's ``csb0`` and ``csb1`` pins as the OR of its
port's csb register and ``scan_en``, so that no port is selected while
``scan_en`` is 1, whatever ``test_mode`` is. The macros keep their contents
through any shift and draw no access power in it. Holding the macro clocks
off in shift was not chosen: it would need a second enable on each of the
27 port and capture gates, change the clock tree that the layout balances,
and stop the port registers, which are chain members, from shifting. The OR
gate stands between the port register and the macro pin, which in func
costs one gate delay on a path with most of a cycle to spare (section
12.3).

The following cases follow from the rule above.

- A request that is in the port registers when ``scan_en`` rises is not
  performed, since the macro samples it with csb forced to 1. Entering
  shift from func traffic therefore loses at most the access in flight.
- A single capture edge (``scan_en`` 0, ``test_mode`` 1) works as in
  func: a write request left in the chains at the last shift edge is
  performed at the capture edge with the chains' address, mask and data,
  and a read request reads the chains' address. Test patterns that must
  keep the contents load the csb registers with 1. Every gate is open in
  capture, so with two or more capture edges the capture registers load
  the macro output at each edge, and the patterns treat them as unknown.
- ``scan_en`` at 1 with ``test_mode`` at 0 is not a legal state. The
  macros are deselected, the gates follow enables formed from the shifting
  chains and the scan flops shift, so the func state is lost. The state is
  left by asserting ``rst_core_n`` before ``scan_en`` falls, so that no csb
  register left low by the chains reaches a macro, and releasing it only
  after ``scan_en`` is 0.
- A core reset during shift returns every csb register to 1 and every
  sampled flag to 0 asynchronously; the macros stay deselected either way.

15.1 Power and IR drop in shift
-------------------------------

In shift every clock gate is open and every register takes chain data at
each 40 ns edge, while the wrappers hold the macros deselected. Shift
power is measured by ``make shift-power`` on the final netlist, which
shifts random data through all eight chains, so that each chain register
toggles in about half the cycles. Power is read at tt_025C_1v80 with the
layout's parasitics, and the static IR drop is judged as in section 13,
with the cells at their shift power and each macro at 3 mW. The results
on release 1.4's base layout (run shift-power-1) are listed in the
following table beside the functional full load (run signoff-17).

==============================  ========================  ========================
Figure                          Shift, 40 ns              Func, full load
==============================  ========================  ========================
clock tree                      7.26 mW
registers                       14.42 mW
combinational cells             14.21 mW
standard-cell leakage           0.0009 mW
all standard cells              35.88 mW                  20.61 mW
SRAM macros (estimate)          12.16 mW
worst static drop, VPWR         2.76 mV (0.153%)          0.066%
worst static drop, VGND         2.70 mV (0.150%)
==============================  ========================  ========================

Shift draws about 1.7 times the functional full load of standard-cell
power, because every register is clocked at each edge and the logic that
the random chain contents drive follows. The drop stays far under the
limit of 54 mV, and its worst pins are macro supply pins. The SRAM figure
rests on typical-only models and is an estimate. Those models give a
deselected macro about 1.35 mW at 25 MHz, so the 3 mW taken for the drop
is conservative in shift. The figures are static, from the average power
over 1,024 shift cycles, and the drop at each shift edge is not analysed.

16 Unit interfaces
==================

16.1 Conventions
----------------

Every core-domain unit takes ``clk`` (clk_core), ``rst_n`` (the core reset
after its synchronizer), ``test_mode``, and gates its own clock. A pulse is
high for one cycle. Events between units are registered at the source.

A unit's gate enable register loads at the same edge as the first input
event that the unit must see, from a wake signal that its source drives in
the cycle before, and stays set while the unit has work. The enable register
is set during reset, so that every gated register also takes its reset on a
clock edge. The units at the clock crossings (rx FIFO, tx FIFOs) take the
raw reset of the neighbouring domain as ports (``rst_core_port_n``,
``rst_rx_port_n``, ``rst_tx_port_n``) and synchronize it themselves. The
SRAM wrappers take the free core clock and gate their own port and capture
registers; each port gate's clock also drives the macro's clock pin of that
port (section 11.1).

16.2 Signals
------------

The following table lists the connections between units. Widths are in
brackets.

========================  ==============================================================================
From, to                  Signals
========================  ==============================================================================
rx FIFO to parsers        ``rxw_valid``, per stream ``rxw_code[1:0]`` (0 none, 1 word, 2 last, 3 abort),
                          ``rxw_space``, ``rxw_data[9:0]``; ``rxw_flush`` (pulse on an rx-side clear);
                          ``rxw_wake_y``, ``rxw_wake_c`` (high in each cycle that ends in a load of a
                          word of the stream or of ``rxw_flush``, for that parser's gate enable);
                          ``rxw_wake_end_y``, ``rxw_wake_end_c`` (the same for a last word, an abort or
                          ``rxw_flush`` alone, which wakes a parser inside a deleted packet's body)
parsers to rx FIFO        ``rxw_skip_y``, ``rxw_skip_c`` (high in each cycle in which the parser is in
                          the body of a packet deleted at its header and no end of it arrives, so the
                          stream's next word and space need not load); ``rxw_drop_y``, ``rxw_drop_c``
                          (2-bit Gray count of the last packet deleted at its header, into a
                          synchronizer on clk_rx, so that the write side drops its body words)
parser to filter          ``lk_valid``, ``lk_did[7:0]``, ``lk_sdid[7:0]``; back one cycle later
                          ``lk_match``, ``lk_action[1:0]``, ``lk_keep``, ``lk_class[1:0]``, ``lk_offset[3:0]``
parser to filter (wake)   ``lk_wake`` (high in the cycle before ``lk_valid`` loads), into ``lk_wake_y``, ``lk_wake_c``
parser to writer          ``hdr`` with ``hdr_did``, ``hdr_sdid``, ``hdr_dc``, ``hdr_store``, ``hdr_offset``,
                          ``hdr_class``, ``hdr_space``, ``hdr_del``; ``word`` with ``word_data[9:0]``;
                          ``done`` with ``done_ok``; ``busy`` (high in the cycle before each event and
                          through a kept packet), into ``busy_y``, ``busy_c``; at most one event a cycle, in order
parser to configuration   ``cnt_err`` (pulse)
configuration to filter   ``flt_wr``, ``flt_index``, ``flt_wdata[31:0]``; ``flt_rindex`` and ``flt_rdata[31:0]``
line control to units     ``line_busy`` (high in the cycle before ``load_start`` or ``prep`` and until
                          ``load_end``), the wake of the writer and both packers
line control to writer    ``open_seq[7:0]``, ``load_start`` with ``load_seq[7:0]``, ``load_end``;
                          back ``slot_count[4:0]`` of ``load_seq``, valid the cycle after ``load_start``
builder to writer         ``done_seq[7:0]``, ``done_any``
writer to banks           ``bank_wr_en[7:0]``, ``bank_wr_addr[8:0]``, ``bank_wr_data[31:0]`` (one write a cycle)
writer to descriptors     ``desc_wr_en``, ``desc_wr_addr[7:0]``, ``desc_wr_data[31:0]``
line control to descr.    ``desc_rd_en``, ``desc_rd_addr[7:0]``; data ``desc_rd_data[31:0]`` three cycles later
line control to packers   ``prep`` with ``prep_seq[7:0]``, ``prep_tag[3:0]``, ``prep_hanc[11:0]``,
                          ``prep_vanc[11:0]``, ``prep_hold``; ``desc_valid`` with ``desc_data[31:0]``;
                          ``load_done``; back ``idle`` (ready for ``prep``)
packer to builder         ``plan_valid``, ``plan_seq[7:0]``, ``plan_tag[3:0]``, ``plan_count[4:0]`` and 16
                          entries of {SPACE, DEL, BANK, ADDR, DC} in plan order; back ``plan_release``
builder to banks          ``bank_rd_en[7:0]``, ``bank_rd_addr[8:0]``; data ``bank_rd_data[7:0][31:0]``
                          from the capture registers, three cycles after the request
builder to tx FIFOs       ``wr_en``, ``wr_data[38:0]``, ``wr_busy`` (the write side's wake); back ``free[4:0]``,
                          ``flush``
tx FIFOs to merge         ``rd_valid``, ``rd_data[38:0]``; back ``rd_en``
merge to line control     ``ev_toggle`` and held ``ev_line[10:0]``, ``ev_tag[3:0]``, ``ev_hanc[11:0]``,
                          ``ev_active[11:0]``, ``ev_stable``, ``ev_v``, ``ev_cut[5:0]``; back ``ev_ack``
configuration to units    ``run``, ``carry_en[3:0]``, ``hold_en[3:0]``
units to configuration    counter events: ``cnt_err`` (each parser), ``cnt_drop_queue``,
                          ``cnt_drop_late[4:0]`` (an amount), ``cnt_drop_cand``, ``cnt_drop_cut[5:0]``,
                          ``cnt_queued``; ``plan_cycles[4:0]`` with ``plan_cycles_valid``;
                          status ``line_number[10:0]``, ``format[1:0]``, ``stable``
========================  ==============================================================================

A wrapper registers a request at the end of the cycle in which it is
presented (the issue), the macro samples it one edge later, and the capture
register loads at the edge after that. Read data is thus valid in the third
cycle after the request cycle. A read issued in the cycle after a write to
the same address returns the new word. A read and a write of one address
issued in the same cycle leave the read word undefined, and the write
completes. No unit issues such a pair, and an assertion in each wrapper
checks it.

17 ECO revision
===============

The ECO revision reaches 12.0 ns through timing ECO rounds on the routed
base database, with no functional change (``eco/eco.tcl``, ``make eco``).
A round reads the base revision's final database with the core period at
12.0 ns, takes the fill and decap cells out, locks every other base cell
where it stands, repairs setup (0.25 ns margin), hold and limits on wires
extracted with the slow corner's rules, routes the changed nets again, and
lays the fill back. The round fails, and saves no database, if it adds and
resizes more than 1,500 instances in all, moves a base cell by more than
15 um, removes one, or moves, turns or resizes a macro, a block pin, a clock
gate or a cell of the clock trunk (section 14). Each of these guards was
seen to fail on a bad input injected into a round (``make eco-guards``;
Alioth-ANC ECO round, section 2).

The ECO revision is signed off by ``signoff/alioth_anc_eco.toml``
(``make eco-signoff``), which includes the same limits, runs the func mode
at a 12.0 ns core period with the base revision's uncertainty, sets a goal
of 12.0 ns on the period, and compares the database with the base under a
``[frozen]`` table: logic, pins, pin order, outline, clock tree and
placement kept, fill and decap cells excepted. The equivalence check
compares its netlist with the frozen synthesized netlist.

On the base layout of run signoff-5 the routed setup slack at 12.0 ns is
+0.815 ns and hold +0.082 ns on the router's extraction, so the rounds
found no change worth keeping, and the ECO database is the base laid again
(run eco-1). Sign-off of the ECO revision reads setup +1.024 ns at 12.0 ns
and hold +0.063 ns, with no change under the ``[frozen]`` table, and passes.

On the base layout of release 1.1 (run signoff-9) the routed setup slack at
12.0 ns is -0.281 ns before the round on the router's extraction. The
round adds 151 cells, moves and resizes none, and ends at +0.121 ns; sign-off
of the ECO revision reads setup +0.285 ns and hold +0.109 ns, with no change
under the ``[frozen]`` table, and passes (run eco-4).

On the base layout of release 1.2 (run signoff-12) the round adds 8 hold
cells, and sign-off of the ECO revision reads setup +0.374 ns and hold
+0.076 ns (run eco-5). The base of release 1.3 closes setup by sizing and
rebuilt logic and sizes cells down where setup exceeds 0.65 ns at 12.5 ns
(section 12.1), so it keeps less in hand at 12.0 ns: the round, whose own
repair may still add buffers, adds 20 cells and moves and resizes none,
and sign-off of the ECO revision reads setup +0.083 ns and hold +0.086 ns,
with no change under the ``[frozen]`` table, and passes (run eco-6). The
worst path at 12.0 ns is the base's, from the filter's lookup result
through a hold delay cell to the Y parser's checksum.

That cell served a scan input that no longer needed it, and the move test
of section 12.1 kept the checksum path behind it because it weighed the
cell's delay at ss against the hold slack at ff. With each corner judged on
its own, the trial layout of run eco-margin-1 (release 1.3's design, its
route stage again) loses the cell. Its ECO round adds 17 cells and moves
and resizes none, and sign-off reads setup +0.782 ns at 12.5 ns and
+0.298 ns in the ECO revision at 12.0 ns, with hold +0.087 ns. The
filter-to-checksum path keeps +0.970 ns at 12.0 ns, and the worst path is
the packer's fit loop (section 7.3).

On the base layout of the release 1.4 candidate (run signoff-15), with the
same move and the clock changes of section 14, the round adds 26 cells and
moves and resizes none, and sign-off of the ECO revision reads setup
+0.346 ns and hold +0.115 ns at 12.0 ns, with no change under the
``[frozen]`` table (run eco-8).

Up to that candidate the round repaired setup to 0.1 ns. Release 1.4's
base keeps 0.65 ns at 12.5 ns after its size recovery (section 12.1),
about 0.15 ns at 12.0 ns on the flow's extraction, so the round repairs
setup to 0.25 ns, which leaves the 0.2 ns goal of the ECO revision at
sign-off. On the base of trial idle-4 the routed slack at 12.0 ns was
+0.107 ns before the round, which added 54 cells, moved and resized none,
and ended at +0.260 ns (run power-3). With the recovery started at
0.70 ns instead (trial idle-5), the base kept +0.343 ns at 12.0 ns, the
round changed nothing, and the ECO database was the base's own file byte
for byte, which sign-off's ``[frozen]`` check does not take as a start
(``frozen.start is the final layout itself``). The round now fails in
that case (Alioth-ANC ECO round, section 1). On release 1.4's base the
round adds 41 cells, moves and resizes none, and sign-off of the ECO
revision reads setup +0.397 ns and hold +0.129 ns at 12.0 ns, with no
change under the ``[frozen]`` table (run eco-10).

18 Spare cells
==============

The base layout holds groups of spare cells, so that a functional fix after
tape-out can be made in the metal and via masks alone. A group holds what a
small fix takes, and the groups stand on a regular pattern over the areas
that hold logic, close enough that a spare added to an ordinary path keeps
its timing at 12.0 ns at ss (``flow/spares.tcl``).

18.1 Group
----------

Each group holds the cells in the following table and one ``conb_1`` tie
cell, whose low output holds every input of the group. Outputs are left
open. The gates, buffers and tie cells are ``dont_touch``, so that repair
neither uses nor moves them. The flops are left free of the mark, since
the clock tree builder stops on a ``dont_touch`` register. Repair has no
reason to touch a flop whose clock and data are tied, and every spare flop
of the final layouts keeps its cell and place.

===========  ==========================  =====  ==============================================
Role         Cell                        Count  Use
===========  ==========================  =====  ==============================================
nand2        ``nand2_2``                 2      AND and OR terms with inverted inputs
nor2         ``nor2_2``                  2      OR and AND terms with inverted inputs
inv          ``inv_2``                   2      polarity
buf          ``buf_2``, ``buf_4``        1 + 1  a load moved away; the ``buf_4`` drives a net
                                                that crosses groups
mux          ``mux2_2``                  2      selection, an enable's hold loop, OR of a bit
                                                that implies its select
xor          ``xor2_2``                  1      parity and checksum logic
aoi, oai     ``a21oi_2``, ``o21ai_2``    1 + 1  a term added to a bit with its inversion
dff          ``dfrtp_2``                 1      a register with an asynchronous reset
sdff         ``sdfrtp_2``                1      a register that joins a scan chain in metal
===========  ==========================  =====  ==============================================

A group covers 164 um2 and 16 cells. The flops have asynchronous resets,
since every register of the design's core domain has one. The scan flop
lets a register added in metal join a chain (section 15), with its SCE pin
on the nearest ``scan_en`` branch. A spare scan flop whose scan enable is
held by its tie cell is on no chain, and the scan flush counts such flops
apart from the chain members.

18.2 Reach
----------

A spare put into a path adds its own delay and a detour of wire from the
path to the group and back. The reach, the distance from a logic cell to
its nearest group, is set so that the detour costs at most 0.5 ns at ss,
4% of the 12.0 ns period. The driver of the old net then drives the wire
to the spare, and the spare drives the wire back, so each distance d of
reach costs twice the drive resistance times the wire capacitance of d.
The x2 cells of the group drive about 5.5 kohm at ss_100C_1v60 (the slope
of their delay tables at 0.22 ns input slew: ``buf_2`` and ``inv_2``
5.4 to 5.5, ``nand2_2`` 5.8 to 6.2, ``mux2_2`` 5.2 to 6.4 kohm), and an
ordinary driver of the design is taken at the same strength. Wire on met2
has 0.19 fF/um with the maximum rules. Hence

.. code-block:: text

   2 x 5.5 kohm x 0.19 fF/um = 2.1 ps/um,  0.5 ns / 2.1 ps/um = 239 um

The wire's own delay (half its resistance, 1.66 ohm/um on met2, times its
capacitance) adds about 17 ps over both legs at 230 um, so the reach is
230 um in Manhattan distance. At that reach an x2 buffer or inverter
drives about 45 fF with a transition of 0.35 ns at ss, inside the limits.
The group's NOR2, AOI21, OAI21 and XOR2 rise through 12 to 14 kohm at ss,
so they drive wire inside their group and leave it through an inverter or
buffer. A net that must cross several groups, such as an enable of a new
register, takes the ``buf_4`` of a group every 700 um or so (3.2 kohm).

The budget holds behind an x2 driver. Behind the design's own x1 cells
(``a31oi_1``, ``nand2_1``, ``sdfrtp_1`` at 8.5 to 20 kohm on their rising
output) the wire to a group is bound by the transition limit, not by the
delay: an ``a31oi_1`` whose net is tapped by a group 95 um away reads
1.7 ns of transition at ss, against the SDC's 0.75 ns (trial metal-3,
section 19.4). A change that taps such a net needs a group within a few
tens of microns, which this pattern does not give.

18.3 Placement
--------------

The areas are found from the floorplan by query. The band is as wide as the
unit guides between the bank columns and as tall as the core, so that it
takes in the descriptor memory's surroundings and the repair buffers of the
long nets south of the units. The configuration guide at the south middle
takes two groups of its own, beside the registers that a fix is most likely
to touch. The edge strips run between the core's west and east edges and
the bank columns, where the video logic stands beside its pins and the
macros' outer pin drivers stand. The channels of each column lie between
neighbouring banks and between the end banks and the core's edges, where
the capture, write port and video port registers stand. Each area is cut
into the fewest equal tiles whose centre reaches every point of the tile
within the reach, and one group stands at each tile's centre, as the
following table lists. A centre that falls on a macro moves 15 um outside
the macro's nearest edge.

===========================  ====================  ========  ===================
Area                         Size (um)             Groups    Tile (um)
===========================  ====================  ========  ===================
band                         996 x 2,184           44        249 x 199
configuration                302 x 216             2         151 x 216
edge strips (2)              230 x 2,184           10 each   230 x 218
channels between banks (6)   683 x 121 to 129      3 each    228 x 121 to 129
end channels (4)             683 x 63 to 76        2 each    342 x 63 to 76
===========================  ====================  ========  ===================

The 92 groups take 1,472 cells and 15,080 um2, 0.24% of the core. They are
placed at the start of the route stage, after the clock trees are built:
every cell of the design is held while the spares are legalized, so the
spares take free sites next to their centres, move no cell of the design
and leave the trees as the tree builder made them. The areas are read from
the guides in the placement stage, which removes the guides, and are kept
in the build folder for the route stage. Being created after global
placement, the spares leave the netlist of the CI flow and its equivalence
proof as they were.

Two earlier placements were tried and not kept. With 40 groups over the
band's guides, the configuration and video guides and the channels between
banks, placed before the placement stage's repair (trial spare-1), the
design's cells moved round the groups, the stage ended 47 cells over release
1.4's 44,878, and 4.6% of the logic cells lay beyond the reach. With 80
groups placed at the end of the placement stage into free sites (trial
spare-3), the clock tree builder found the sites beside its sinks taken: the
receive tree moved, ten more input paths took a hold delay cell, and the
idle share rose to 14.2% at sign-off's parasitics, over release 1.4's 13.9%
by more than the release allows.

18.4 Measured reach
-------------------

On the final layout the distance from every logic cell to its nearest group
is reported by ``make spare-reach``. The distribution is listed in the
following table (trial spare-4, 44,697 logic cells).

==========================  ===========
Distance (Manhattan, um)    Logic cells
==========================  ===========
within 100                  46.9%
within 150                  81.7%
within 200                  98.2%
within 230                  100.0%
50th percentile             104 um
90th percentile             168 um
99th percentile             207 um
maximum                     225 um
==========================  ===========

19 Metal revision
=================

The metal revision adds a default to the filter table in the spare cells
and metal of the routed ECO revision, at 12.0 ns. With ``CTRL`` bit 1
(``UNMATCHED_PASS``) at 1, a packet that no enabled entry matches is
queued as a pass packet of class 3 without the keep flag, on either stream
(interface specification, registers). Every cell of the ECO revision keeps
its master, place and orientation, and only wires and vias on met1 to met4
change.

19.1 Logic
----------

The change is written as a patch of the RTL (``eco/metal/``), from which
the revision's reference netlist is synthesized. Three registers are new,
each a spare ``sdfrtp_2``, as the following table lists.

==========================  ==============================  ==================================
Register                    Loads                           Clock and reset
==========================  ==============================  ==================================
``u_config``                ``data_q[1]`` on a write of     the configuration unit's gated
``unmatched_pass_q``        ``CTRL``                        clock and reset, as ``run_q``
``u_filter``                ``unmatched_pass_q`` and no     the lookup result registers'
``default_q[p]``            match, with each lookup         gated clock and reset
==========================  ==============================  ==================================

The match bit of each lookup result register takes the default at its
input (``match | valid & unmatched_pass``). The class bits end the lookup
tree, whose path keeps little slack at 12.0 ns, so they are left as they
are, and each port's class output is widened beyond its register as
``class | {default, default}``. A class of 3 is reached because the lookup
tree gives class 0 whenever no entry matches. The read mux of ``CTRL``
gains bit 1 as ``read | (address == CTRL) & unmatched_pass``.

19.2 Stage
----------

``make metal`` runs two steps on the ECO revision's final database. The
plan (``eco/metal/plan.py``) reads the ECO revision's netlist and
placement, finds the nets of the change by logic simulation and structure
(the decode of address 01h, the write enable of ``CTRL`` beside
``data_q[0]``, bit 1 of the read value in either polarity, the lookup
registers' inputs, and the loads beyond their outputs), and takes each
spare from the nearest group that has it free. The logic that ends on a
lookup register's input comes from one group, the nearest to that
register. The rewiring (``eco/metal/metal.tcl``) lifts ``dont_touch`` for
each edit, connects the pins, takes up the wires of every changed net,
routes them again on met1 to met4, and mends an antenna fault with a
metal jumper, since a diode would be a new cell. It fails, and saves no
database, if a cell is added, removed, moved or resized, if a signal wire
or via reaches met5 or via4, or if an antenna or routing violation is left.

The plan takes the logic at each lookup register's input from one group,
the nearest in which every cell that it needs is free, for both ports
before any class output takes its mux; the class muxes and repeaters come
one by one from the nearest group that has one free. The new registers'
clock pins join the leaf nets of their neighbours (the filter's lookup
result registers and ``run_q``), whose wires are taken up and routed again
whole. The router also moves the wires of neighbouring nets: on trial
metal-2, 51 nets were taken up and 119 changed their wiring.

19.3 Sign-off
-------------

The metal revision is signed off by ``signoff/alioth_anc_metal.toml``
(``make metal-signoff``) with the same limits at 12.0 ns and the bench of
the patched design, together with the project's own checks on its
database: the scan flush through every chain, the four-state reset, the
clock report, the idle power check with the bit at 0, utilization, the
repair and spare reports. Its ``[frozen]`` table starts from the ECO
revision's final DEF and keeps the base layers, pins, pin order and
outline, with met5 and via4 held; every cell, fill cell and supply wire
stays, and the masks that change are li1 (the pads of new contacts), mcon,
met1, via, met2, via2, met3, via3 and met4. The equivalence check compares
the layout with the netlist synthesized from the patched RTL, which proves
the change. Crosstalk is not analysed, beside the clock trunks and video
spans or elsewhere (design review D17 and K4).

19.4 Result
-----------

The metal revision is not signed off. On the ECO revision of the repaired
RTL (run eco-13) the plan takes 24 spare cells from 6 groups, and the
stage stops at its transition guard with six changed nets over 0.68 ns at
ss, the worst 0.933 ns (run metal-5). No sign-off runs on a metal
revision that the stage does not write. The function checks of the
patched RTL pass (run metal-bench-2), but for one of the 35 faults of the
new logic: ``flt_default_reset_one`` (a default register that resets to
1) is not caught. The class output that it changes is read only with a
lookup's result, and the lookup loads the register at the same edge, so
the fault cannot be seen at the ports, and no bench run can catch it. It
stays listed.

The last metal revision that sign-off judged, on the layout before the
repairs (run signoff-metal-1), met setup and hold at every corner and
passed the frozen table with no exception, the bench, gate-level
simulation, crossings, routing, antennas, LVS, IR and power. Its
electrical check found 38 pins over the 0.75 ns transition at ss (worst
2.98 ns, at the C port's group 284 um from its lookup register, on the
register's next-state net, which an ``a31oi_1`` drives) and one pin over
its capacitance limit. Its clock check found 22 register clock pins over
150 ps of transition at tt, on the lookup registers' leaf clock net, which
the change routes again whole. Its equivalence check found three class
bits whose hold loops' pins the plan had moved. The plan now searches the
registers' own logic ten levels deep, and no equivalence check has run on
that plan. The scan flush, the four-state reset and the clock report
passed on it.

The transition misses follow from the reach of section 18.2, which holds
behind an x2 driver and not behind the design's x1 cells. With the plan of
trial metal-3 (both ports' groups taken first, a second repeater on the
CTRL bit, a buffer for each default register's far loads) the lookup
registers' next-state nets still read 1.86 and 1.70 ns, so the stage's
transition guard stops ``make metal``. A metal revision that meets the
limits needs groups within a few tens of microns of the registers that a
change taps, or a reach derived from the transition limit behind an x1
driver, and a new base layout.

