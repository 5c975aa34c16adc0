.. ============================================================================
.. interface.rst : ports, packets, registers and ordering of rusel_lpd
.. ============================================================================

=====================================
Rusel-LPD Interface Specification
=====================================

Rusel-LPD receives packets from the link layer of one link port, checks their
headers and the order of responses against a table of open tags, and passes
good packets to the fabric. This document gives everything that can be seen at
the ports and registers of ``rusel_lpd``. Cycles are ``link_clk`` cycles unless
an APB cycle is named.

1. Ports
========

1.1 Clocks and resets
---------------------

The block has two clocks, which are asynchronous to each other.

=================  =====  ==========================================================
Port               Dir    Function
=================  =====  ==========================================================
``link_clk``       in     link clock, 941 ps (1.0625 GHz)
``link_rst_n``     in     link domain reset, active low, asynchronous assertion
``apb_pclk``       in     APB clock, 10 ns
``apb_presetn``    in     APB domain reset, active low, asynchronous assertion
=================  =====  ==========================================================

1.2 Link layer (``rx_``)
------------------------

The link layer delivers two 128-bit slots a cycle. Slot 0 is in
``rx_data[127:0]`` and slot 1 in ``rx_data[255:128]``. When both slots are
valid, slot 0 is the older. Any combination of ``rx_valid`` bits is legal.

=========================  =====  =====================================================
Port                       Dir    Function
=========================  =====  =====================================================
``rx_valid[1:0]``          in     bit *n* is high when slot *n* holds a valid slot
``rx_data[255:0]``         in     two slots, slot 0 in bits 127:0
``rx_header_credit[1:0]``  out    number of header credits returned in this cycle (0 to 2)
``rx_line_credit``         out    one line credit returned in this cycle
``rx_active``              out    high while the block accepts flits and owns the credit loop
=========================  =====  =====================================================

The link layer sends only with credits. Each packet takes one header credit,
and one line credit for each 256-bit line of its payload, which is the number
of data slots divided by two, rounded up. When ``rx_active`` rises, the link
layer holds 16 header credits and 512 line credits. A header credit is
returned when its header leaves the header queue for the checks, and a line
credit when its line has been read for the fabric or skipped for a dropped
packet. Returns can lag the traffic by any number of cycles, but every credit
comes back once the fabric has taken every good packet. A credit may be used
in the cycle in which it is returned. A line's credit may be taken when the
line's first slot is sent, so a packet's line credits need not all be held
before its header.

``rx_active`` is low during a link reset and stays low after it until the tag
table has been swept and ``OPCODE_EN`` and ``CHECK_CTRL`` have been fetched from the APB domain
(Section 5). While it is low, the link layer holds no credits, sends nothing,
and starts again at a packet header when it rises. Slots that arrive while
``rx_active`` is low are ignored. A slot sent without a credit is a protocol
error of the link layer while ``rx_active`` is high, and the block's
behaviour is then undefined.

1.3 Allocation port (``alloc_``)
--------------------------------

The transmit block opens tags through a valid/ready port. A transfer takes
place at a rising edge of ``link_clk`` at which ``alloc_valid`` and
``alloc_ready`` are both high.

=====================  =====  ============================================================
Port                   Dir    Function
=====================  =====  ============================================================
``alloc_valid``        in     an allocation is offered
``alloc_tag[11:0]``    in     the tag to open
``alloc_bytes[12:0]``  in     the bytes that the responses will carry, 1 to 4,096
``alloc_ready``        out    the block can take an allocation in this cycle
=====================  =====  ============================================================

``alloc_ready`` is a register output. It is low during a link reset and the
sweep after it, never high in two consecutive cycles, and low while a taken
allocation waits to be written. The port takes at most one allocation every
three cycles, or every four when the allocation's bank is busy. After an
allocation that is discarded (Section 3.2), the next can be taken two cycles
later. ``alloc_valid`` may fall, and the offered tag and bytes change, before
a transfer.

1.4 Fabric (``fab_``)
---------------------

Good packets leave as beats on a valid/ready port, one packet after another in
the order in which their headers arrived. A beat is taken at a rising edge at
which ``fab_valid`` and ``fab_ready`` are both high. Once ``fab_valid`` is
high, it and the other outputs hold until the beat is taken.

=====================  =====  ============================================================
Port                   Dir    Function
=====================  =====  ============================================================
``fab_valid``          out    a beat is offered
``fab_ready``          in     the fabric takes the beat
``fab_header[127:0]``  out    the packet's header (Section 2.4), the same on every beat
``fab_data[255:0]``    out    one payload line, data slot 2k in bits 127:0 of beat k
``fab_last``           out    last beat of the packet
``fab_keep[1:0]``      out    bit *n* is high when half *n* of ``fab_data`` holds a data slot
=====================  =====  ============================================================

A packet with *d* data slots leaves as ceil(*d*/2) beats. A packet without data
leaves as one beat with ``fab_keep`` at zero and ``fab_last`` high. The last
beat of a packet with an odd number of data slots has ``fab_keep`` at 01.
``fab_data`` bits that ``fab_keep`` does not mark are undefined, and hold
with the rest of the beat.

1.5 APB (``apb_``)
------------------

The register block is an APB slave on ``apb_pclk`` (Section 4).

=====================  =====  =========================================================
Port                   Dir    Function
=====================  =====  =========================================================
``apb_psel``           in     select
``apb_penable``        in     access phase
``apb_pwrite``         in     write
``apb_paddr[11:0]``    in     byte address, bits 1:0 are ignored
``apb_pwdata[31:0]``   in     write data
``apb_prdata[31:0]``   out    read data, valid with ``apb_pready``
``apb_pready``         out    the access completes in this cycle
``apb_pslverr``        out    the access failed, valid with ``apb_pready``
``apb_irq``            out    interrupt, high while a masked error status bit is set
=====================  =====  =========================================================

Every access has at least one wait state, because the inputs and outputs are
registered at the edge. ``apb_pready`` is high for exactly one cycle of each
access. ``apb_pready`` is low from the first rising edge of ``apb_pclk`` with
``apb_presetn`` low until the reset ends.

1.6 Scan (``scan_``)
--------------------

====================  =====  ============================================================
Port                  Dir    Function
====================  =====  ============================================================
``scan_mode``         in     test mode: both reset synchronizers pass their reset port through
``scan_en``           in     shift enable: scan flops shift, clock gates open
``scan_in[15:0]``     in     chain inputs
``scan_out[15:0]``    out    chain outputs
====================  =====  ============================================================

In functional mode ``scan_mode`` and ``scan_en`` are low. The chains are
stitched by the physical flow, so ``scan_out`` is low in the RTL. Chain
membership and lengths are in the flow documentation.

2. Packets
==========

2.1 Slots and framing
---------------------

A packet is a one- or two-slot header followed by 0 to 16 data slots, all in
consecutive valid slots. The first header slot carries the opcode, and the
opcode alone says whether a second header slot follows and how many data slots
follow, together with the length field where the table says so.

==========  ==============  ==========  =========================  ==============  ==========================
Opcode      Name            Header      Data slots                 Length (bytes)  Tag checked
==========  ==============  ==========  =========================  ==============  ==========================
0x01        ``RD_REQ``      1 slot      0                          1 to 256        no
0x02        ``WR_REQ``      1 slot      ceil(length/16)            1 to 256        no
0x03        ``WR_PART``     2 slots     1                          1 to 16         no
0x04        ``ATOMIC``      2 slots     1                          4, 8 or 16      no
0x11        ``RSP_DATA``    1 slot      ceil(length/16)            1 to 256        yes
0x12        ``RSP_ACK``     1 slot      0                          1 to 256        yes
0x13        ``RSP_ATOMIC``  1 slot      1                          4, 8 or 16      yes
other       unknown         1 slot      ceil(length/16)            none legal      no
==========  ==============  ==========  =========================  ==============  ==========================

Where the table gives ceil(length/16), a length of 0 gives no data slot and a
length of 256 or more gives 16. Framing never depends on a check, so a failed
packet occupies exactly the slots that the table gives, and the next slot
after it is the next packet's first header slot.

2.2 First header slot
---------------------

The first header slot holds the fields below. Bits not listed are ignored.

============  =============  =====================================================
Bits          Field          Meaning
============  =============  =====================================================
7:0           opcode         Section 2.1
19:8          tag            requests: the requester's tag, passed on; responses: the tag to check
28:20         length         bytes, 0 to 511
79:32         address        requests: address bits 47:0; responses: bits 44:32 are the byte offset
============  =============  =====================================================

2.3 Second header slot
----------------------

``WR_PART`` and ``ATOMIC`` have a second header slot. It may lie in the next
flit. Bits not listed are ignored.

============  ===================  ================================================
Bits          Field                Meaning
============  ===================  ================================================
15:0          address extension    address bits 63:48
31:16         byte enables         bit *n* enables byte *n* of the 16-byte data slot
39:32         atomic operation     passed on
============  ===================  ================================================

2.4 Fabric header
-----------------

``fab_header`` carries the fields of both header slots in one 128-bit word.
For a one-slot header, bits 127:80 are zero.

============  ================================================================
Bits          Contents
============  ================================================================
79:0          first header slot bits 79:0, with bits 31:29 set to zero
95:80         second slot bits 15:0 (address extension)
111:96        second slot bits 31:16 (byte enables)
119:112       second slot bits 39:32 (atomic operation)
127:120       zero
============  ================================================================

3. Checks
=========

3.1 Field checks
----------------

Every header is checked in the order below, and the first check that fails
gives the packet's error class. Classes 1 and 4 depend on registers, which the
link domain reads from its own copies (Section 4.2). A packet that fails any check is dropped
whole: none of its beats reach the fabric, and its credits are returned.

=====  ===============  ======================================================================
Class  Name             A packet fails when
=====  ===============  ======================================================================
1      opcode           the opcode is unknown, or its bit in ``OPCODE_EN`` is zero
2      length           the length is outside the range of Section 2.1
3      alignment        ``RD_REQ``, ``WR_REQ``, ``WR_PART``: address bits 3:0 are not zero;
                        ``ATOMIC``: the address is not a multiple of the length
4      byte enable      ``WR_PART``, ``ATOMIC``: the enabled bytes are none, are not one
                        contiguous run, or their count differs from the length;
                        ``ATOMIC`` also when the lowest enabled byte differs from address bits 3:0;
                        with ``WR_PART_SPARSE`` set, a ``WR_PART`` fails only when no byte is
                        enabled or the count differs from the length
5      unknown tag      a response's tag entry is free, or the tag's bank is not below ``TAG_BANKS``
6      order            a response's offset differs from the entry's next offset
7      overrun          a response's offset plus length exceeds the entry's expected bytes
=====  ===============  ======================================================================

3.2 Tags
--------

The block tracks 4,096 tags. Each tag has an entry with a state (free or
open), the expected bytes and the next offset. Every entry is free after a
link reset.

An allocation of tag *t* with *b* bytes makes the entry open, with *b* expected
bytes and a next offset of zero. An allocation of an open tag restarts it.
An allocation whose tag's bank (bits 3:0) is not below ``TAG_BANKS`` is taken
and discarded.

A response that passes the field checks is checked against its entry (classes
5 to 7). If it passes, the next offset becomes its offset plus its length, and
the entry becomes free when the next offset equals the expected bytes. A
response that fails any check leaves its entry unchanged. Requests never touch
the tag table.

4. Registers
============

4.1 Map
-------

Registers are 32 bits wide. An access to an address not in the table, or a
write to a read-only register, completes with ``apb_pslverr`` high and changes
nothing; a read then returns zero.

========  ===============  ======  =======  ==============  =============================================
Offset    Name             Access  Domain   Reset           Contents
========  ===============  ======  =======  ==============  =============================================
0x000     ``ID``           RO      APB      0x4C50_4401     block identifier
0x004     ``OPCODE_EN``    RW      APB      0x0000_007F     enable bits 6:0 for opcodes 0x01 to 0x04 and 0x11 to 0x13
0x008     ``ERR_STATUS``   RW1C    APB      0x0000_0000     bit *c*-1 is set by a packet dropped with class *c*
0x00C     ``ERR_MASK``     RW      APB      0x0000_0000     bit *c*-1 lets status bit *c*-1 raise ``apb_irq``
0x010     ``ERR_LOG``      RO      link     0x0000_0000     the latest dropped packet (Section 4.3)
0x014     ``PKT_PASS``     RO      link     0x0000_0000     packets passed to the fabric
0x018     ``PKT_DROP``     RO      link     0x0000_0000     packets dropped
0x01C     ``ALLOC_COUNT``  RO      link     0x0000_0000     allocations taken
0x020     ``CHECK_CTRL``   RW      APB      0x0000_0000     bit 0 ``WR_PART_SPARSE``: byte enables of ``WR_PART`` need not be contiguous
========  ===============  ======  =======  ==============  =============================================

``OPCODE_EN`` bits map to opcodes 0x01, 0x02, 0x03, 0x04, 0x11, 0x12 and 0x13,
in that order from bit 0. Bits above those listed in each register read as
zero and are ignored on writes.

``CHECK_CTRL`` is new in release 1.1. Release 1.0 has no register at 0x020 and
answers an access to it with ``apb_pslverr``. With ``WR_PART_SPARSE`` at 0,
release 1.1 behaves in functional mode exactly as release 1.0, apart from that
answer. Offsets from 0x024 up are not in the map.

4.2 Enables and check control
-----------------------------

``OPCODE_EN`` and ``CHECK_CTRL`` live in the APB domain, and the link domain
checks headers against its own copies of both. The two registers cross to the
link domain as one word, so the rules below hold for each of them alike. A
write to either completes only once the link copy holds the new value, so
every header whose first slot reaches ``rx_data`` after the write has
completed is checked against it. While the APB side counts the link domain as
in reset (Section 5), the write completes with one wait state, as a plain
access does, and its value reaches the link copy before ``rx_active`` rises. A read of either register returns the APB value. While the link domain
runs, a read that follows a write waits until the write's value has reached the
link copy, and while the APB side counts the link domain as in reset, a read
never waits for it.

4.3 Error status, log and interrupt
-----------------------------------

Each dropped packet sets the ``ERR_STATUS`` bit of its class within 8 APB
cycles, however many packets are dropped in between. A write of one to a status
bit clears it, unless a new drop of that class sets it in the same cycle, which
wins. ``apb_irq`` is high while ``ERR_STATUS & ERR_MASK`` is not zero. It
follows at most two APB cycles after the write that changes ``ERR_MASK`` or
clears a status bit completes, or after a drop sets a bit.

``ERR_LOG`` holds the latest dropped packet: bit 31 is set once any packet has
been dropped since the link reset, bits 26:24 are its class, bits 23:12 its tag
and bits 7:0 its opcode.

The counters count packets at their verdict, wrap at 2^32, and clear only on a
link reset. Verdicts are taken in arrival order, and a packet is in the
counters and ``ERR_LOG`` from the third cycle after its header credit
returns. A read of ``ERR_LOG`` or a counter takes a snapshot from the link
domain and so has several wait states. The value is the register's value at
some cycle during the access.

5. Resets
=========

The two resets act independently. A reset of one domain leaves the other
running.

``link_rst_n`` low empties every buffer, drops every packet in flight,
withdraws all credits and frees every tag. ``rx_active``, ``alloc_ready``,
``fab_valid`` and the credit outputs are low from the first rising edge of
``link_clk`` with the reset low. After the reset ends, the block clears the tag
table in 128 cycles and fetches ``OPCODE_EN`` and ``CHECK_CTRL`` from the APB domain, and then
raises ``rx_active`` and ``alloc_ready`` together. The link domain's registers
read as zero after a link reset. The APB side counts the link domain as in
reset from at most one link cycle and two APB cycles after ``link_rst_n``
falls until before ``rx_active`` rises, so that even a reset of two cycles is
seen. An APB access to a link-domain register in that window completes with
``apb_pslverr`` high, and a write of ``OPCODE_EN`` or ``CHECK_CTRL`` completes
with one wait state, as a plain access does. Drops that
were in flight to ``ERR_STATUS`` at the link reset may be lost.

A link reset alone leaves ``OPCODE_EN`` and ``CHECK_CTRL`` as they are. Their
link copies are cleared and fetched again with the APB values before
``rx_active`` rises, so the first header after the reset is checked against the
APB values, including those of every write that completed in that window.

``apb_presetn`` low returns the APB registers to their reset values
(``OPCODE_EN`` to 0x7F, ``CHECK_CTRL`` to 0) and holds ``apb_pready`` and
``apb_irq`` low. Link traffic goes on, checked against the link copies. Until
they are refreshed from the reset values once the APB reset ends, before the
first APB access after it completes, they hold the values of the last transfer
that reached them, which can be a write whose access the APB reset cut short.
Drops during the APB reset and up to two APB cycles after ``apb_presetn``
rises do not set ``ERR_STATUS``. Drops later than three APB cycles and three
link cycles after it do. Between the two, either can happen.

6. Ordering where requests meet
===============================

The cases below are where two requests meet on one tag, row, buffer or
register. Each gives the outcome, or says that the order is free.

=================================================  ============================================================
Case                                               Outcome
=================================================  ============================================================
two headers in one flit, any banks                 checked in arrival order, as if one after the other
two responses to one tag, any spacing              the second sees the entry as the first left it
two responses in one bank, one cycle               the second waits one cycle; the outcome is unchanged
allocation and response on one tag                 a response whose first header slot reaches ``rx_data`` in the
                                                   cycle of the allocation's transfer or later sees the new
                                                   entry; one that arrives earlier may see either
allocation and response on the two entries of      each sees or changes only its own entry
one row, any cycle
allocation waiting behind responses to its bank    written within 3 cycles of its transfer, whatever the traffic
payload write and read on one buffer line          a line leaves only after it has been written; good packets'
                                                   data leave in arrival order
drop and credit return                             a dropped packet's line credits return once its lines have
                                                   been written and skipped; its header credit returns as for
                                                   any header
APB write of ``OPCODE_EN`` or ``CHECK_CTRL`` and   headers that reached ``rx_data`` before the write completed
headers in flight                                  may be checked against either value
APB clear of ``ERR_STATUS`` and a drop             the drop wins
APB read of a counter during traffic               the value of some cycle during the access
=================================================  ============================================================

7. Performance
==============

The block takes two slots every cycle without stalling the link layer, within
its credits, as long as the offered headers, passed or dropped, and the beats
offered to the fabric each stay below one a cycle. Two headers that arrive in
one cycle are checked together unless both are responses in one bank, but the
sustained rate is one header a cycle, and a longer run of two headers a cycle
returns header credits at one a cycle. A header that lies in one flit leaves on ``fab_header`` (with
``fab_valid`` high) 7 cycles after its first slot is on ``rx_data``. The
second header of a flit (a header that completes in slot 1 of a flit in which
another header completed in slot 0, the second slot of a split header
included), and a two-slot header split across two flits, leave in 8. These
figures, and the bound of 8, hold for a header that meets no bank conflict
and no fabric stall, whose first payload line is complete in the flit after
its last header slot or earlier, while the headers, passed or dropped, and the
beats offered to the fabric stay within one a cycle, so that no header waits
behind another packet. A dropped header takes one egress cycle, as a
header-only packet does, so a header waits behind dropped headers although no
beat is offered for them. A header alone in its flit after a flit whose
second header is dropped leaves in 8 cycles.
