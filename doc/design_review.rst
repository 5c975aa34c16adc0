.. ============================================================================
.. design_review.rst : findings of the plan reviews and their cover
.. ============================================================================

======================
Rusel-LPD Plan Review
======================

The plan was reviewed against the hand-off sheet before design work began, and
again later by a second reading of the plan alone. Each row below gives the
failing case worked through in the review, its severity, the change made
or the reason for none, and the bench run, model or flow run that covers it.
Bench runs are named as in the verification plan (``+test=NAME``).

1. First review
===============

The first review found ten faults, listed in the table below.

====  ===========================================  ========  ==============================================  ==============================
No.   Failing case                                 Severity  Fix or reason for none                          Covered by
====  ===========================================  ========  ==============================================  ==============================
1     Payload writer starved by the reader:        high      The writer has priority on a macro pair and     ``workload``, ``backpressure``
      one-slot headers with one or three data                keeps a second completed line in a one-line
      slots at full rate and single-cycle                    skid; the reader retries and egress absorbs
      ``fab_ready`` drops overflowed the skid.               the lost cycle.
2     First payload line read one edge before      high      The read scheduler reads only lines that have   ``gaps``
      it was written, when a packet had an idle              been written, the first beat included.
      cycle before its second data slot.
3     Bank-conflict backlog had no storage ahead   high      A 16-entry header queue between DEC and CHK,    ``conflict``
      of CHK: eight flits of two responses to                two writes and up to two reads a cycle;
      bank 0 overwrote the decoder's output.                 header credits count it.
4     Forwarding disagreed with the write timing   high      The new entry is written at the end of TAG;     tag pipeline model,
      for responses to one tag two cycles apart.             only a read at the same edge is forwarded,      ``conflict``
                                                             and forwarding carries the whole row.
5     An allocation written at the same edge as    high      An allocation is written only in a cycle in     tag pipeline model,
      a read of the other entry of its row left              which its bank has no TAG write and no read.    ``alloc``
      that read undefined.
6     The second header of a flit took the header  high      Egress reads a four-entry register head; the    ``latency``
      SRAM and left in cycle 9.                              SRAM extends the queue behind it.
7     Crossings misfired when one domain reset     high      Errors are pending bits until acknowledged;     ``link_reset``, ``apb_reset``,
      alone: false interrupts, stale enables,                both ends of each handshake return to idle on   ``errors``
      lost bursts.                                           either reset; enables are fetched after a
                                                             link reset and refreshed after an APB reset.
8     Macro fields did not fit their coordinates.  medium    Fields restated with 2 um halos between pairs   floorplan run and the
                                                             and 4 um between rows; the header pair moved    floorplan check
                                                             west of the keep-out column.
9     Payload buses planned on M5 and M7, which    medium    The east-west payload buses cross the payload   global-route congestion map
      run north and south, over an obstructed M4.            field on M6.
10    A cell ceiling of twice the estimate would   medium    No change: the estimate is not a limit. The     cell count in the runs table
      pass a design 1.5 times too large.                     project's own count is reported against
                                                             48,000 cells.
====  ===========================================  ========  ==============================================  ==============================

2. Second review
================

The second reading found four more cases, all of which held for the plan.

====  ============================================  ========  ==============================================  ==============================
No.   Failing case                                  Severity  Fix or reason for none                          Covered by
====  ============================================  ========  ==============================================  ==============================
11    An allocation in bank 0 could wait without    high      While an allocation waits, CHK issues no        ``alloc``, tag pipeline model
      bound behind one response a flit to an open             response to its bank, so it is written within
      tag of that bank, and a response to the new             two cycles of entering the skid.
      tag was dropped as unknown meanwhile.
12    Header credits return at CHK, so a stalled    high      Headers in TAG and VER count as occupying the   ``backpressure``, ``latency``
      fabric let CHK overflow the checked-header              checked-header queue; a header issues only
      queue, and three flits of header pairs met              with a place reserved, and a pair only while
      four registers.                                         the SRAM part is empty and the register head
                                                              has room for all headers in flight.
13    A link reset withdrew credits without         high      A registered ``rx_active`` output, low from     ``link_reset``
      telling the link layer, which could send on             reset until the sweep and the enable fetch
      old credits and then hold 22 header credits.            finish; the link layer clears its credits
                                                              while it is low.
14    Writer priority delayed a split header's      high      The writer steps aside when the reader wants    ``latency``, ``workload``
      first line read by one cycle, so it left                its macro pair, keeping its line in a write
      in cycle 9.                                             skid of two lines while that has room. A
                                                              register bypass was also tried and met the
                                                              bound, but let the reader fall behind after
                                                              fabric stalls, so it was not kept.
====  ============================================  ========  ==============================================  ==============================
