.. ============================================================================
.. interface.rst: ports, registers and ordering rules of Alioth-ANC
.. ============================================================================

=====================================
Alioth-ANC interface specification
=====================================

1 Ports
=======

1.1 Port list
-------------

The block's ports are listed by edge in the following table. Every input is
driven by a ``sky130_fd_sc_hd__buf_4`` and every output loads 20 fF.

==================  ====  =====  ========  =====================================================
Port                Dir   Width  Edge      Function
==================  ====  =====  ========  =====================================================
clk_rx              in    1      west      receive video clock, 74.25 MHz
rst_rx_n            in    1      west      receive domain reset, asynchronous, active low
rx_y                in    10     west      received Y stream, one word per clk_rx
rx_c                in    10     west      received C stream, one word per clk_rx
clk_tx              in    1      east      program and transmit clock, 74.25 MHz
rst_tx_n            in    1      east      transmit domain reset, asynchronous, active low
pgm_y               in    10     east      program Y stream from the frame store
pgm_c               in    10     east      program C stream from the frame store
tx_y                out   10     east      output Y stream, registered
tx_c                out   10     east      output C stream, registered
clk_core            in    1      south     core clock, 80 MHz (83.3 MHz in the ECO revision)
rst_core_n          in    1      south     core domain reset, asynchronous, active low
cfg_in_data         in    10     south     host packet word
cfg_in_valid        in    1      south     host word valid
cfg_in_ready        out   1      south     host word accepted when valid and ready
cfg_out_data        out   10     south     response packet word
cfg_out_valid       out   1      south     response word valid
cfg_out_ready       in    1      south     response word accepted when valid and ready
scan_in             in    8      north     scan chain inputs
scan_out            out   8      north     scan chain outputs
scan_en             in    1      north     scan shift enable
test_mode           in    1      north     test mode: clock gates open, reset synchronizers bypassed
==================  ====  =====  ========  =====================================================

1.2 Port timing
---------------

The port budgets are given in the following table, against the mean clock
arrival at the port registers.

==================  ========  ===================  ===================
Ports               Clock     Input delay          Output delay
==================  ========  ===================  ===================
rx_y, rx_c          clk_rx    0 to 5.4 ns          
pgm_y, pgm_c        clk_tx    0 to 6.7 ns          
tx_y, tx_c          clk_tx                         0 to 5.4 ns
cfg_*               clk_core  0 to 50% of period   0 to 50% of period
scan_* (func)       clk_core  0 to 25% of period   0 to 25% of period
every port (shift)  each      0 to 10 ns           0 to 10 ns
==================  ========  ===================  ===================

The resets are asynchronous. ``scan_en`` and ``test_mode`` are static in
``func``, where both must be held at 0. The scan_* row of ``func`` applies
to ``scan_in`` and ``scan_out``. In test, ``scan_en`` must settle at least
one shift period before the capture edge and before the first shift edge.
The shift mode times that change from the port to every load within one
shift period, with the shift row's budget on each of the three clocks, and
each load against its own clock. The delay from ``pgm_y`` and ``pgm_c`` to
``tx_y`` and ``tx_c`` is a fixed number of clk_tx cycles, the same on every
line.

2 Video
=======

The receive and program ports carry SMPTE 292 Y and C streams as described
in the specification, sections 3 and 4. The output is the program video
with the changes of the specification, section 9.2. Packets leave in the
order of their plan, HANC packets back to back from the first HANC word
after CR1, and VANC packets back to back from the first active word.

Each packet leaves with the ADF, its DID (80h if marked for deletion), SDID
and DC with regenerated parity bits, its UDW as received, and a
recomputed CS.

3 Configuration link
====================

3.1 Transfers
-------------

Each direction carries one 10-bit word per transfer, moved in a cycle of
clk_core in which valid and ready are both high. The sender holds a word and
its valid until it is accepted. ``cfg_in_ready`` is low while the core is in
reset, while the configuration unit's clock gate is closed (the cycle after
a quiet period's first valid word, which then waits one cycle), and while a
read response is waiting that the new request would have to follow.

3.2 Host packets
----------------

Host packets use the SMPTE 291 format of the specification, section 4.1,
with DID 50h and the ADF. Every UDW is an 8-bit value with parity in bit 8
and its inverse in bit 9, like DID, SDID and DC. The packet types are
listed in the following table.

===========  =====  ====  =========================================================
Packet       SDID   DC    UDW
===========  =====  ====  =========================================================
write        01h    5     register address, data bits 7:0, 15:8, 23:16, 31:24
read         02h    1     register address
response     82h    5     register address, data bits 7:0, 15:8, 23:16, 31:24
===========  =====  ====  =========================================================

Words received outside a packet are ignored. A host packet is malformed if
its DID is not 50h, its SDID is neither 01h nor 02h, its DC does not match
its SDID, any word after the ADF has a parity error, its CS is wrong, or an
ADF arrives before its CS. A malformed packet has no effect, is counted once
in ``HOST_ERR``, and the receiver returns to ADF search. An ADF that arrives
before the CS ends the malformed packet and starts the next one.

Every read is answered by one response packet, and responses leave in the
order of the requests. The response carries the register's value in the
cycle in which the read's CS was accepted. A write takes effect in the cycle
after its CS is accepted. Writes are not answered. A filter entry takes the
written value two cycles after the CS, which no read can observe, since the
next read's CS comes at least seven words later.

4 Registers
===========

4.1 Register map
----------------

Registers are 32 bits wide at 8-bit addresses, as listed in the following
table. Unlisted addresses read 0 and ignore writes. Reserved bits read 0
and must be written as 0, since a later revision may give them a meaning
(``CTRL`` bit 1 in the metal revision, section 4.4).

=========  ==============  ======  ===========  =============================================================
Address    Name            Access  Reset        Contents
=========  ==============  ======  ===========  =============================================================
00h        ID              R       414E43xxh    41h, 4Eh, 43h, then FILTER_ENTRIES in bits 7:0
01h        CTRL            RW      0            bit 0 RUN: queue, plan and merge packets,
                                                bit 1 UNMATCHED_PASS: queue unmatched packets in class 3
                                                (metal revision only, section 4.4)
02h        CLASS           RW      0            bits 3:0 CARRY (class c may carry once),
                                                bits 7:4 HOLD (class c is kept off the line after each switching line)
03h        STATUS          R       0            bits 10:0 line number of the line on air, bits 12:11 frame format
                                                (0 unknown, 1 1125 lines, 2 750 lines), bit 13 lengths stable
10h        ERR_Y           RC      0            Y packets dropped for a parity, checksum or truncation error
11h        ERR_C           RC      0            C packets dropped for a parity, checksum or truncation error
12h        DROP_QUEUE      RC      0            packets dropped for lack of ring space, a ring record or a descriptor
13h        DROP_LATE       RC      0            packets dropped for missing their line
14h        DROP_CAND       RC      0            packets pushed out of the 16 candidates
15h        DROP_CUT        RC      0            packets discarded or cut short by a TRS at the merge
16h        HOST_ERR        RC      0            malformed host packets
17h        QUEUED          RC      0            descriptors written
18h        PLAN_MAX        RC      0            most cycles any packer took to plan one line
40h + i    FILTER[i]       RW      0            filter entry i, for i below FILTER_ENTRIES
=========  ==============  ======  ===========  =============================================================

4.2 Counters
------------

The counters (access RC) are 16 bits wide and stop at FFFFh. A write to a
counter clears it, whatever the data. ``PLAN_MAX`` keeps the largest figure
seen since it was last cleared.

4.3 Filter entries
------------------

A filter entry has the format given in the following table.

=======  ========  ==================================================================
Bits     Field     Meaning
=======  ========  ==================================================================
7:0      DID       data identifier
15:8     SDID      secondary data identifier, not compared when TYPE1 is set
16       TYPE1     compare DID alone
17       EN_Y      the entry applies to the Y stream
18       EN_C      the entry applies to the C stream
20:19    ACTION    0 pass, 1 delete, 2 store, 3 taken as delete
21       KEEP      with delete: queue the packet marked for deletion
23:22    CLASS     priority class, 0 highest
27:24    OFFSET    store: lines after the first open line
31:28    0
=======  ========  ==================================================================

The lowest-numbered entry that is enabled for the packet's stream and
matches decides. A packet that no entry matches is deleted, unless
``CTRL.UNMATCHED_PASS`` is set in the metal revision (section 4.4).

4.4 Unmatched packets (metal revision)
--------------------------------------

Release 1.5 adds a third revision, the metal revision, whose function differs
from that of the base and ECO revisions only in ``CTRL`` bit 1,
``UNMATCHED_PASS`` (RW, reset 0 by ``rst_core_n``). In the base and ECO
revisions of release 1.4 the bit is reserved, so it reads 0 and a write to it
has no effect. In the metal revision a write to ``CTRL`` sets RUN and
UNMATCHED_PASS together from data bits 0 and 1, and a read returns both.

While UNMATCHED_PASS is 0, which is the reset value, the block behaves as in
release 1.4. While it is 1 and RUN is 1, a packet that matches no enabled
entry for its stream is handled as if an entry with ACTION pass, KEEP 0,
CLASS 3 and OFFSET 0 had matched it. The packet is queued for the first open
output line on either stream, in the space (HANC or VANC) in which it was
received, and leaves with its own DID. It then follows every rule of a
class-3 packet, its ``CARRY`` and ``HOLD`` bits included. A packet with a
parity error in DID, SDID or DC is still dropped and counted in ``ERR_Y`` or
``ERR_C``, and a checksum error drops it at its end as for any kept packet.
With RUN at 0 every packet is deleted at its header, whatever the bit.

Unmatched packets count in the counters as given in the following table.

==============  ================================================  ================================================
Counter         UNMATCHED_PASS 0 (default)                        UNMATCHED_PASS 1
==============  ================================================  ================================================
QUEUED          matched packets only, since unmatched packets     every unmatched packet whose descriptor is
                are deleted at the header and counted nowhere     written, once
DROP_QUEUE      matched packets only                              also unmatched packets that find no ring space,
                                                                  ring record or descriptor
DROP_LATE       matched packets only                              also unmatched packets that miss their line and
                                                                  cannot carry
DROP_CAND       matched packets only                              also unmatched packets pushed out of the 16
                                                                  candidates
DROP_CUT        matched packets only                              also unmatched packets cut or discarded by a TRS
ERR_Y, ERR_C    header parity errors of unmatched packets are     as with the bit at 0, and also checksum,
                counted, checksum, CS bit 9 and truncation        CS bit 9 and truncation errors
                errors are not
==============  ================================================  ================================================

An unmatched packet is placed after every packet of classes 0 to 2 of its
line and after the class-3 packets queued before it. When the first open
line's space cannot take it, it misses the line. With ``CLASS.CARRY`` bit 3
set it carries once to the next line and competes there as a carried class-3
candidate, and with that bit clear it is dropped and counted in
``DROP_LATE``. When the first open line's descriptor slot is full, or its
bank has no room, the packet is dropped and counted in ``DROP_QUEUE``,
whatever ``CARRY`` says.

Unmatched packets take bank space in the order of their headers and
descriptors in the order of their ends, as any kept packet does. Class
orders only the placement within a line, so when unmatched packets have
filled the first open line's 16 descriptors, a matched packet of any class
for that line that ends later is dropped and counted in ``DROP_QUEUE``, where with the bit at 0 it would have been
queued. A host that passes most packets by default therefore deletes, by an
entry with ACTION delete, the types that it does not want on the output.

A host finds the metal revision by writing ``CTRL`` bit 1 and reading it
back: the base and ECO revisions read it as 0, and ``ID`` reads the same on
all three revisions.

The idle condition of the specification, in which every received packet
misses the filter table, assumes UNMATCHED_PASS at 0. With the bit at 1 the
bodies of unmatched packets are clocked, queued and sent like those of any
kept packet.

5 Ordering and collisions
=========================

Where two requests meet on one address or resource, the outcome is fixed as
in the following table. Where the order is free, the table says so.

================================================  ===============================================================
Case                                              Outcome
================================================  ===============================================================
Configuration write to a filter entry while a     The lookup sees either the old or the new entry, never a mix
packet's header is looked up in it                of their fields. Which one depends on the exact cycle and is free.
Write of ``CTRL`` that changes UNMATCHED_PASS     The filter registers each lookup at the edge that ends the cycle
while a packet's header is looked up, on either   in which the parser presents DID and SDID, and uses the bit as it
parser (metal revision)                           stands in that cycle. A write whose CS is accepted at an earlier
                                                  edge is seen. A write whose CS is accepted at that same edge, or
                                                  later, is not, and the packet is handled with the old value.
                                                  The outcome is then fixed for the packet, and both parsers
                                                  follow the rule, each at its own lookup edge.
Unmatched packets with UNMATCHED_PASS set and     Descriptors go in the order of the packets' ends whatever the
a later matched packet for the same line          class: once the line's 16 descriptors are taken, the later packet
(metal revision)                                  is dropped and counted in ``DROP_QUEUE`` (section 4.4).
Counter event in the cycle it is read             The response carries the value before the event. The event is
                                                  counted.
Counter event in the cycle it is cleared          The counter reads 1 afterwards (the clear, then the event).
Both parsers reserve in one bank in one cycle     The Y packet is served first and takes the lower addresses.
Y and C packets for one slot end together (CS     The Y descriptor is written first, so it takes the slot's last
words in the same clk_rx cycle)                   place and comes first among equal classes. Descriptors of packets
                                                  that end in different cycles are written in the order of their
                                                  CS words, whatever their lengths and header order.
Carried and new descriptors for one line          Held and carried candidates lead their class. New descriptors
                                                  follow in the order of their packets' ends.
A packet's checksum is checked after its          Treated as late: carried to the next line with CARRY set if its
line's load has started                           class carries, else dropped (DROP_LATE).
Descriptor for a slot whose previous line is      Waits until that load ends.
being loaded
Two reads in one host packet stream               Responses leave in request order.
A line event arrives while the previous line is   The older line is skipped. Its slot is closed and freed, and
still being prepared                              its descriptors are dropped and counted in DROP_LATE.
``rst_tx_n`` asserted as the core takes a line    Whether the core takes the event or loses it depends on the
event                                             cycle and is free. Either way no packet is sent on the line that
                                                  the event would plan, and lines are planned again from the third
                                                  event after the release.
================================================  ===============================================================

6 Resets
========

Each reset is asserted asynchronously and must stay asserted for at least
53.9 ns (four periods of the slowest clock) while all three clocks run. The
following table lists what each reset alone does at the ports. No port
accepts a transfer while the logic behind it is in reset.

==============  ==================================================================================
Reset alone     Behaviour
==============  ==================================================================================
rst_core_n      cfg_in_ready and cfg_out_valid are low, and a response packet in progress is cut and
                not completed, so the host discards it. Registers return to their reset values, so
                RUN is 0 and the program video passes unchanged. Every queued and planned packet is
                lost without being counted. Received words are dropped at the rx FIFO. The
                transmit side keeps running.
rst_rx_n        Received words are ignored. A packet in progress in either parser is dropped
                without being counted. Queued packets are kept and sent.
rst_tx_n        tx_y and tx_c are 0 and line events stop. The line being built is lost, and so is
                every line whose line event was taken before the reset, also when that line is
                planned after the reset has ended. Later lines are planned again once line events
                resume. Packets placed in the lost lines are not counted, and neither are the
                packets of a lost line that is skipped. Packets that missed a lost line carry, or
                are counted in DROP_LATE and DROP_CAND, as on any other line. Queued packets for
                lines that pass while no events arrive are handled by the late rules.
==============  ==================================================================================

The first transfer after a reset ends can come in the first cycle after
release: ``cfg_in_ready`` rises once the core reset synchronizer has
released, and the first host word is then accepted. Video words count from
the first cycle after the domain's synchronizer has released.
