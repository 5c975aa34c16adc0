.. ============================================================================
.. spec.rst : Rusel-LPD block specification
.. ============================================================================

==============================
Rusel-LPD Block Specification
==============================

Rusel-LPD is the receive packet decoder and ordering checker of one link port
of the GPU. It takes 256 bits a cycle from the link layer, decodes one- and
two-slot headers, checks them and the order of responses against 4,096 tags
held in 16 two-port SRAM banks, holds payload until the verdict, drops failed
packets whole and passes good ones to the fabric. The block is one flat level,
``rusel_lpd``, closed on ASAP7 at 1.0625 GHz. What is seen at its ports and
registers is given in the Rusel-LPD Interface Specification, which this
document does not repeat.

1. Summary
==========

The main figures are listed below.

==============================  ===============================================
Item                            Value
==============================  ===============================================
Link clock ``link_clk``         941 ps (1.0625 GHz rounded down to the ps)
APB clock ``apb_pclk``          10 ns, asynchronous to ``link_clk``
Modes                           ``func``, ``shift`` (scan shift at 100 MHz)
Throughput                      256 bits a cycle in, one header a cycle out
Header latency                  7 cycles, 8 for a second header or a split header
Tags                            4,096 of 32 bits, in ``TAG_BANKS`` = 16 banks
Header credits                  16 (header queue ahead of CHK)
Line credits                    512 (payload buffer)
Macros                          18 ``fakeregfile_128x64``, 4 ``fakeram_256x128``
==============================  ===============================================

2. Pipeline
===========

2.1 Stages
----------

Cycle 0 is the cycle in which a flit is on ``rx_*``. Each stage's work is done
in its cycle and registered at the end of it.

=====  =====  ====================================================================
Cycle  Stage  Work
=====  =====  ====================================================================
0      EDGE   flit captured by the edge register at the west edge
1      IN     ``rx_active`` gating, flit into the IN register beside the decoder
2      DEC    slot roles from the packet state and slot 0's opcode, both slots
              decoded in parallel, headers assembled, data slots to the packer
3      CHK    header queue passed through when empty, field checks, bank index,
              conflict arbitration; tag read address sampled at the end of the cycle
4      TAG    tag read, forwarding, tag checks, new entry written at the end of the
              cycle, verdict registered
5      VER    checked header into the register head of the checked-header queue,
              first payload line read issued
6      EGR    header and first data line into the ``fab_*`` registers
7             header visible at ``fab_header``
=====  =====  ====================================================================

A header that lies in one flit is therefore visible 7 cycles after its flit.
The second header of a flit, and a two-slot header whose second slot lies in
the next flit, are visible in cycle 8.

2.2 Latency bound
-----------------

A header waits in the pipeline only for four reasons: a bank conflict in CHK,
a full checked-header queue, a payload line that cannot be read when the
header is in VER, or dropped headers ahead of it, each of which takes one
reader cycle, as a header-only packet does. The first two do not arise
without a conflict or a fabric stall while the headers, passed or dropped,
and the beats offered stay within the egress rate of one a cycle.

The payload reader and writer share the two macro pairs. A line from flit *k*
is written at the end of cycle *k* + 3, and a header whose last slot is in flit
*k* is in VER in cycle *k* + 5. The reader issues the read of a packet's first
line in the header's VER cycle. When the writer wants the same pair in that
cycle, it steps aside and keeps its line in the write skid, which holds two
lines, as long as the skid can take it (Section 3.3). The first line therefore
costs no cycle as long as it has been written before VER, which holds when the
packet's first payload line is complete in the flit after its last header
slot. A header queued behind a packet of several beats waits for those beats,
so the bound is stated for a beat rate within the egress rate.

2.3 Throughput
--------------

The link layer cannot be held, so every stage up to the payload writer takes
two slots a cycle. DEC decodes two slots and completes up to two headers a
cycle, and the header queue takes two writes a cycle. CHK issues two headers a
cycle unless both are responses in one bank. A packet of *h* header slots and
*d* data slots spans (*h* + *d*)/2 flits and fills ceil(*d*/2) lines, and with
*h* at least 1 the lines never outnumber the flits. Two lines complete in one
cycle only when a pending half line meets two more slots of its packet, and the
run of cycles with a half line pending starts in a cycle that completes no
line, so the skid never holds more than two lines. Egress sends one beat a
cycle, and a packet takes max(1, ceil(*d*/2)) beats. The checked-header queue
drains one header a cycle, passed or dropped, because the read scheduler
takes one header a cycle, and CHK issues a pair only while the four-entry
register head has room for every header in flight and both new ones. Two
headers in one cycle are therefore checked together in bursts, until the
register head is reserved, and the sustained header rate is one a cycle, which
is the output rate that the hand-off sheet asks for. The block sustains 256
bits a cycle whenever the offered headers, passed or dropped, and the offered
beats each stay below one a cycle. Streams with more headers than that, such
as two header-only packets in every flit, are held back by the header
credits.

The pair rule counts the places reserved at the start of the previous cycle
and does not count a header that leaves the queue in the same cycle. With one
two-header flit every other cycle, the first two pairs issue together and the
second header of each later flit issues one cycle after its first. A dropped
header takes one reader cycle, as a passed header-only packet does. Egress
offers a packet's first beat as soon as it is formed, whether or not
``fab_ready`` is high.

A writer that always kept priority would let the reader fall behind after each
fabric stall and never catch up, because every gap in the writer's stream
would cost the reader a cycle. With the writer stepping aside while the skid
has room, the reader catches up in every cycle in which the writer is idle.
The workload run of the testbench measures the sustained rate
(``FIGURE rx_bits_per_cycle``).

3. Units
========

3.1 Hierarchy
-------------

=========================  ============================================================
Unit                       Function
=========================  ============================================================
``lpd_rx_ingress``         edge and IN registers for ``rx_*``, credit return, ``rx_active``
``lpd_slot_decode``        slot roles, both header decodes in one cycle, data slots out
``lpd_header_check``       16-entry header queue (two writes, up to two reads a cycle),
                           two lanes of field checks
``lpd_tag_xbar``           bank index, conflict arbitration, allocation port and skid,
                           crossbar to the banks, tag sweep, VER register
``lpd_tag_bank``           read-modify-write pipeline with forwarding around one tag SRAM
``lpd_header_queue``       checked-header queue: four-entry register head, header SRAM pair
``lpd_payload_buffer``     line packer, write skid, bypass, four payload SRAMs, read scheduler
``lpd_egress``             ``fab_*`` output registers and skid
``lpd_regs``               APB slave, enables, error status and log, counters, crossings
``lpd_sram_2p_128x64``     wrapper of ``fakeregfile_128x64``
``lpd_sram_1p_256x128``    wrapper of ``fakeram_256x128``
``lpd_clock_gate``         wrapper of the ICG cell, test enable on ``scan_en``
``lpd_sync``               two-flop synchronizer
``lpd_handshake``          request and acknowledge crossing of a held data word
``lpd_reset_sync``         asynchronous assertion, synchronous release, scan bypass
=========================  ============================================================

Every unit runs on ``link_clk`` except the APB side of ``lpd_regs``. Units take
the synchronized link reset ``link_reset_n`` from ``lpd_reset_sync`` and use it
as a synchronous reset, because no ASAP7 scan flop has an asynchronous reset.
Datapath registers that need no reset have none.

3.2 Unit interfaces
-------------------

All signals below are on ``link_clk``. *Registered* means driven straight from
a flop. Two-lane signals use index 0 for the older header.

**lpd_rx_ingress to lpd_slot_decode**

===========================  =====  =============================================
Signal                       Width  Meaning
===========================  =====  =============================================
``flit_valid``               2      IN register, slot valid bits (zero while ``rx_active`` is low)
``flit_data``                256    IN register, two slots
===========================  =====  =============================================

**lpd_slot_decode to lpd_header_check and lpd_payload_buffer** (DEC register)

===========================  =========  ==========================================
Signal                       Width      Meaning
===========================  =========  ==========================================
``dec_header_valid``         2          complete headers this cycle; lane 1 only with lane 0
``dec_header``               2 x 128    headers in ``fab_header`` layout
``dec_slot_valid``           2          data slots this cycle; lane 1 only with lane 0
``dec_slot_data``            256        data slots, lane 0 in bits 127:0
``dec_slot_last``            2          the slot is the last data slot of its packet
``dec_response``             2 x 3      per lane, a response of legal length:
                                        ``RSP_DATA``, ``RSP_ACK``, ``RSP_ATOMIC``
===========================  =========  ==========================================

A two-slot header is complete in the cycle of its second slot. Data slots are
compacted into lane order. A packet's first data slot always starts a new line,
and its last data slot always closes one. A second header in one flit is always
a one-slot header from slot 1, because a two-slot header is always followed by
its data slot. Slots are gated by ``rx_active`` as it was in the slot's own
cycle, so slots sent in the cycle before it rose are ignored.

**lpd_header_check to lpd_tag_xbar** (CHK cycle)

===========================  =========  ==========================================
Signal                       Width      Meaning
===========================  =========  ==========================================
``check_valid``              2          the two oldest headers of the queue, or the
                                        DEC register when the queue is empty
``check_header``             2 x 128    their headers
``check_error``              2 x 3      field check class (Interface 3.1), 0 if none
``check_tagged``             2          a response with no field error: needs its tag entry
``issue``                    2          from the xbar, combinational: lanes that leave
                                        this cycle; ``issue[1]`` only with ``issue[0]``
===========================  =========  ==========================================

The field checks run once, at the queue input, against that cycle's enables,
and their class is stored with the entry, so CHK only selects. A header already
in the queue is not checked again after an ``OPCODE_EN`` change, which the
ordering rules of the interface allow. The queue is two head registers and a
14-place ring. Incoming headers are written into the ring whether or not they
issue at once, so that no write enable waits for ``issue``, which only selects
among next states prepared for 0, 1 and 2 issued headers.

Header credits are returned for the headers that ``issue`` takes
(``header_credit_return``, 2 bits, to ``lpd_rx_ingress``, which registers it
onto ``rx_header_credit``).

**lpd_tag_xbar to each lpd_tag_bank**

==============================  =====  ============================================================
Signal                          Width  Meaning
==============================  =====  ============================================================
``read_valid``                  1      a response reads in this cycle (CHK); SRAM samples at its end
``read_row``                    7      tag bits 10:4
``read_entry``                  1      tag bit 11
``read_offset``                 13     response offset
``read_length``                 9      response length
``alloc_write``                 1      write an allocation in this cycle (masked, one entry)
``alloc_row``, ``alloc_entry``  7, 1   its place
``alloc_bytes``                 13     expected bytes of the new entry
``sweep_write``                 1      write zeros to a whole row in this cycle
``sweep_row``                   7      that row
``tag_busy``                    1      bank output, registered: a response is in TAG this cycle
``result_error``                3      bank output in TAG: 0 pass, 5, 6 or 7
==============================  =====  ============================================================

The ``TAG_BANKS`` banks are instantiated inside ``lpd_tag_xbar``. The xbar
issues ``alloc_write`` only when the bank's ``tag_busy`` is low and the
bank has no read in that cycle. While an allocation waits in the skid, CHK
issues no response to that allocation's bank, so the allocation is written
within two cycles.

**lpd_tag_xbar to lpd_header_queue and lpd_regs** (VER register)

===========================  =========  ==========================================
Signal                       Width      Meaning
===========================  =========  ==========================================
``verdict_valid``            2          checked headers this cycle, in order
``verdict_header``           2 x 128    their headers
``verdict_error``            2 x 3      final class, 0 for a good packet
``alloc_event``              1          an allocation was taken (for ``ALLOC_COUNT``)
``sweep_done``               1          registered: the tag table has been cleared
===========================  =========  ==========================================

**lpd_header_queue to lpd_tag_xbar**

===========================  =====  ============================================================
Signal                       Width  Meaning
===========================  =====  ============================================================
``room_one``                 1      registered: one more header may issue this cycle
``room_two``                 1      registered: two headers may issue this cycle
===========================  =====  ============================================================

The checked-header queue counts headers in TAG and VER as occupying it, so that
a header issues only with a place reserved. A pair issues only while the SRAM
part of the queue is empty and the register head has room for every header
in flight and both new ones.

**lpd_header_queue, lpd_payload_buffer and lpd_egress**

==============================  =====  =================  ===========================================
Signal                          Width  From, to           Meaning
==============================  =====  =================  ===========================================
``head_valid``                  1      queue, buffer      oldest checked header: the register head, or
                                                          VER lane 0 when the queue is empty
``head_header``                 128    queue, egress      that header, bits 127:120 cleared
``head_failed``                 1      queue, buffer      its class is not zero
``head_lines``                  4      queue, buffer      its payload lines, 0 to 8
``head_odd``                    1      queue, buffer      odd number of data slots
``head_pop``                    1      buffer, queue      header taken: first beat issued, or a failed
                                                          packet passed over
``beat_issue``                  1      buffer, egress     a beat is issued this cycle
``beat_first``, ``beat_last``   1      buffer, egress     first and last beat of the packet
``beat_keep``                   2      buffer, egress     ``fab_keep`` of the beat
``beat_data``                   256    buffer, egress     the issued beat's line, one cycle later
``beat_room``                   1      egress, buffer     registered: at most two of the three beat
                                                          places are in use
==============================  =====  =================  ===========================================

**lpd_payload_buffer to lpd_rx_ingress**: ``line_credit_return`` (1 bit), one
line read for the fabric or skipped for a dropped packet.

**lpd_regs to the link units**: ``opcode_enable`` (7 bits, link copy of
``OPCODE_EN``), ``enables_ready`` (registered, the copy has been fetched since
the link reset). ``rx_active`` and ``alloc_ready`` rise when ``sweep_done`` and
``enables_ready`` are both high.

3.3 Checked-header queue, payload buffer and egress
---------------------------------------------------

A checked-header queue entry stores the header with its class, its odd flag
and its line count in bits 127:120, which are zero in ``fab_header`` and are
cleared on the way out. A header joins the register head while the SRAM part
is empty and the head is not full, and goes to the SRAM otherwise. The head is
refilled by one SRAM read a cycle while the head and the reads in flight hold
three entries or fewer. ``room_one`` is high while the queue and the headers in
TAG and VER number fewer than 128, the SRAM depth, so the SRAM never overflows
while the head waits for a refill. ``room_two`` is high while the SRAM part is
empty and at most two places are reserved. Both flags are registered and count
the headers issued in their cycle, so issues in consecutive cycles are safe.

Lines are numbered 0 to 511 and wrap. Line *n* goes to macro pair *n*\[0] at row
*n*\[8:1]. The writer writes at most one complete line a cycle. When the reader
wants the same pair, the writer keeps its line in the write skid, which holds
two lines, as long as at most one line waits, or two with no half line pending
after the cycle. The reader takes one header a cycle once the previous
packet's last line has been issued, reads only lines that have been written,
and for a failed packet moves its read pointer past the packet's lines in one
cycle. Line credits return in order, one a cycle, for lines that have been
both written and passed, as a registered pulse. The read of a packet's first
line is issued from ``head_valid`` without waiting for the header decode, so
a read that turns out to be unused is harmless.

Egress has a read stage register, the output registers and two skid entries,
so ``fab_ready`` only selects between registers. ``fab_last`` and ``fab_keep``
are reset, the header and data registers are not.

4. Memories
===========

Every SRAM sits behind a wrapper, so no macro is named outside the wrappers.
The kit's simulation models have wrong or missing ports, so the project keeps
its own models of both macros. A read of the row being written in the same
cycle returns undefined data in those models, and the design never relies on
it.

=====================  ======================  =====  =========================  ==============================================
Use                    Macro                   Count  Wrapper                    Organization
=====================  ======================  =====  =========================  ==============================================
Tag table              ``fakeregfile_128x64``  16     ``lpd_sram_2p_128x64``     128 rows of two 32-bit entries per bank
Checked-header queue   ``fakeregfile_128x64``  2      ``lpd_sram_2p_128x64``     side by side, 128 entries of 128 bits
Payload buffer         ``fakeram_256x128``     4      ``lpd_sram_1p_256x128``    512 lines of 256 bits; even lines in macros
                                                                                 0 and 1, odd lines in macros 2 and 3
=====================  ======================  =====  =========================  ==============================================

The macros have typical timing views only, so they are timed with a 10%
derate. The tag read-modify-write loop is the block's critical path. Its budget
at the slow corner is derived below.

==================================  ========
Item                                ps
==================================  ========
Period                              941
Setup uncertainty                   -30
Macro read, 218 ps with 10% derate  -240
Macro write setup                   -50
Left for logic and wires            621
==================================  ========

The payload buffer holds 512 lines of 32 bytes (16 KiB), which is the line
credit count, so the link layer can never overrun it. The 16 header credits
equal the header queue ahead of CHK, which also bounds the backlog that bank
conflicts can build.

5. Tag tracker
==============

5.1 Entries and banks
---------------------

An entry is 32 bits: bits 12:0 hold the expected bytes, bits 25:13 the next
offset, bit 26 is set while the tag is open, and bits 31:27 are zero. Tag *t*
lives in bank *t*\[3:0], row *t*\[10:4] and entry *t*\[11], entry 0 in bits 31:0
of the 64-bit row. A freed entry only has its open bit cleared, and the fields
of a free entry are never read. Bits 31:27 are written as zero and never read,
so the forwarding register holds 54 bits. The overrun compare is 14 bits wide,
since offset plus length reaches 4,351.

5.2 Pipeline
------------

A response reads its row at the end of CHK and is checked in TAG. A passing
response writes the whole row at the end of TAG, carrying the other entry as
TAG read it; a failing one writes nothing. The forwarding register loads in
every cycle with a response in TAG, and a read sampled at the same edge as a
TAG write to the same row takes the row from it. The hit is decided at that
edge, so the register needs no row number.

An allocation is registered at the port, then held in a one-entry skid. While
the skid is full, CHK issues no response to its bank, and the allocation is
written in the first cycle in which the bank has no response in TAG, whether
or not that response writes. For a transfer at the edge that ends cycle *T*,
the allocation is in the skid from cycle *T* + 2 and is written at the end of
*T* + 2, or of *T* + 3 when its bank had a response in TAG. A response that
issues from CHK in cycle *T* + 2 or later sees the new entry, and one that
issued earlier sees the old entry and writes first. A response reaches CHK at
least three cycles after its first slot was on ``rx_data``, so every response
whose first slot arrives in cycle *T* - 1 or later sees the allocation, one
cycle more than the interface promises. ``alloc_ready`` is low while the skid
is full and in the cycle after each transfer, so the port takes at most one
allocation every three cycles with the bank idle and one every four with a
response in TAG. An allocation whose bank is not below ``TAG_BANKS`` is counted
and dropped. It never enters the skid, so ``alloc_ready`` rises in the next
cycle, and the next allocation can be taken two cycles after it. A response whose bank is not below ``TAG_BANKS`` gets class 5
without a read.

After a link reset the xbar writes zeros to rows 0 to 127 of every bank in the
128 cycles after the reset ends, and ``sweep_done`` rises in cycle 129.

5.3 Model checking
------------------

The ordering rules and this pipeline were model-checked in Murphi before the
read-modify-write logic was written. The message model covers allocations,
responses and faulty responses on two tags of one row and one tag of another
bank. The pipeline model covers two banks cycle by cycle, with the forwarding
register, the skid and the CHK hold, at one row per bank and a header queue of
two. ``make model`` runs both, and their scope, sizes and what they leave out
are described beside them in the ``model`` folder. Each rule was taken out in
turn, and every resulting counterexample is a testbench case. The checking
settled the points below.

* A response in CHK in the cycle at whose end an allocation enters the skid is
  ordered before the allocation and sees the old entry.
* The condition "no read of the same row" on the allocation write is implied
  by the CHK hold.
* An allocation of 0 bytes opens an entry that every response overruns, so
  ``alloc_bytes`` must be 1 to 4,096.
* The transmit block must not restart an open tag while responses of the old
  transfer can still arrive, because those are checked against the new entry
  and can pass.
* The transmit block sends its request only after the allocation transfer, or
  a good response can fail as an unknown tag.
* A faulty response that equals the next response of an open transfer cannot
  be told from it and passes.

6. Registers and crossings
==========================

``lpd_regs`` holds the APB slave and the registers of the interface
specification. ``OPCODE_EN``, ``ERR_STATUS``, ``ERR_MASK`` and ``apb_irq`` live
in the APB domain. The counters and ``ERR_LOG`` live in the link domain, each
behind its own clock gate. Every crossing goes through ``lpd_sync`` or
``lpd_handshake``, as listed below.

==============================  ==========  ======  ==========================================
Crossing                        Direction   Bits    Use
==============================  ==========  ======  ==========================================
enables handshake               APB, link   7       link copy of ``OPCODE_EN``
snapshot request handshake      APB, link   2       which link register to read
snapshot reply handshake        link, APB   32      the register's value
event handshake                 link, APB   8       seven pending error bits and the fetch request
link state ``lpd_sync``         link, APB   1       the link domain is up
APB state ``lpd_sync``          APB, link   1       the APB domain is out of reset
==============================  ==========  ======  ==========================================

``lpd_handshake`` is a four-phase crossing of a held word. The request and the
acknowledge each pass an ``lpd_sync``, and the destination's synchronized
request serves as the acknowledge. A reset of either side drops the request
and starts a flush, a request without data that must be acknowledged, and the
source stays busy with its word frozen until the flush completes. A word that
the destination caught just before the reset is delivered whole, and its
acknowledge is never taken for a later word. If the source misses a short
destination reset, the word is delivered again after it.

Errors are pending bits in the link domain, held until the event handshake
has delivered them, so a burst of drops within one APB cycle is not lost.
Drops are discarded while the link side sees the APB domain in reset. A drop
sets its ``ERR_STATUS`` bit within 8 APB cycles, counting the synchronizer
stages, and ``apb_irq`` follows one cycle later.

The link copy of the enables follows ``OPCODE_EN``. After a link reset the
link side requests the value through the event handshake, and
``enables_ready`` rises on the first enables word that arrives after the
request has been acknowledged. The APB side starts no enables word while it
sees the link side down, and counts the link side as down until that fetch,
so that even a reset of two cycles is seen. Every APB access, and the first
one after an APB reset, waits until the link copy matches ``OPCODE_EN``
unless the link side is down. A plain register access takes one wait state, a
snapshot read about five and an ``OPCODE_EN`` write about six.

7. Clocks, resets and test
==========================

7.1 Clocks
----------

``link_clk`` clocks every unit but the APB side of ``lpd_regs``, which runs on
``apb_pclk``. The two clocks are asynchronous and meet only in the crossings of
Section 6. The SRAM clock pins hang on the register tree of ``link_clk``, so
that the macros and the flops around them see one insertion delay. Clock gates
are ``lpd_clock_gate`` instances on the tag bank stages, the crossbar's TAG
and VER lane registers, the header queue storage, the checked-header register
head, the payload line registers and the link-domain counters and log. Each
gate's test enable is ``scan_en``, so every gate is open while scan shifts.

7.2 Resets
----------

Each domain has an ``lpd_reset_sync``: two flops with asynchronous assertion
and synchronous release, whose output is the reset port itself while
``scan_mode`` is high. These four flops are the only ones with an asynchronous
reset, and they stay out of the scan chains:

* ``u_link_reset_sync`` (both stages), the link domain
* ``u_apb_reset_sync`` (both stages), the APB domain

Every other flop has a synchronous reset on the synchronized reset of its
domain, or none. The behaviour that a reset of one domain alone shows at the
ports is given in the interface specification, Section 5.

7.3 Test
--------

Synthesis maps every flop to a cell with a scan twin, and the flow swaps them
for ``SDFH`` cells and stitches 16 chains by placement, at most 1,500 flops
each. Chains are split by clock domain, so no chain crosses domains and no
lockup latch is needed, and no chain ends on the first stage of a
synchronizer. ``scan_mode`` and ``scan_en`` are held by case analysis in each
timing mode: both low in ``func``, both high in ``shift``.

8. Floorplan
============

The block is a 1.6:1 rectangle of 226.53 by 141.48 um, sized for 54%
utilization of the routed layout. Flits
enter at the west edge, headers turn north to the tag field, and payload runs
south-east through the payload field to the fabric pins on the east edge. The
main objects are placed as below. The derivations, the grid and the pin order
are in the Rusel-LPD Flow Description, Section 3.

==============  ==========================================  ======================  ======================
Object          Arrangement                                 x (um)                  y (um)
==============  ==========================================  ======================  ======================
Tag field       two rows of four facing pairs, banks 0 to   3.0 to 115.88           66.24 to 137.472
                7 south, 8 to 15 north, 10 um channels
Payload field   two facing pairs, even then odd lines,      119.65 to 218.53        0.288 to 84.288
                14 um channels
Header pair     one facing pair over the payload field      154.73 to 183.45        90.288 to 123.888
Keep-out        square of one fifth of the east edge        198.234 to 226.53       113.13 to 141.48
==============  ==========================================  ======================  ======================

The pins lie by interface: ``rx_*``, ``link_clk`` and ``link_rst_n`` on the
west edge, ``alloc_*`` on the north edge west of the keep-out, ``fab_*`` on the
east edge below it, and ``apb_*``, ``scan_*``, ``apb_pclk`` and
``apb_presetn`` on the west half of the south edge. Macros are ``R0`` or
``MY`` only, with their pins facing into the channels. Signals route on M1 to
M7, M8 and M9 carry only power, and the block's supply pins are its M9 straps.
The keep-out holds no cell, row, macro, pin or M1 to M6 shape.
