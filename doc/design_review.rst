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

3. Release 1.1 change
=====================

The change of release 1.1 (``CHECK_CTRL`` and sparse ``WR_PART`` enables, made
as a functional ECO on release 1.0's layout) was read twice. A reading of the
request against the requirements and the released design found rows 15 to 19.
The plan review of the change, by a reviewer given only the requirements, the
Interface Specification and the change with its implementation plan, found
rows 20 to 27. It worked ordinary traffic, a write in mid-traffic, each reset
alone and at each point of a write's completion, and the first access after
each reset. Overlapping resets of both domains and scan capture across the
crossing were not worked.

====  ============================================  ========  ==============================================  ==============================
No.   Failing case                                  Severity  Fix or reason for none                          Covered by
====  ============================================  ========  ==============================================  ==============================
15    A clean release run builds 1.0's database     high      The release run starts first with the machine   the release run's record
      in 3 to 5.7 hours, so with the ECO, its                 kept free. It may break after 1.0's database
      sign-off and 1.0's sign-off it outlasts the             and its identity check (``make base``), with
      time in which work must land.                           the build kept, and go on with ``make
                                                              signoff-resume``. 1.0's own sign-off is a
                                                              target of its own.
16    1.0's final database is filled, so every new  high      Only the fill cells under new cells are         the ECO configuration's frozen
      cell displaces fill cells, each a removed               removed, the rows are filled again, fill cells  check and goals
      start cell that bounds from the logic alone             are the only exception of placement, and the
      do not allow.                                           bounds count the fill that new cells displace.
17    A write of ``CHECK_CTRL`` 1 us into a 10 us   high      The register rides in the enable word and       ``check_reset``
      link reset waited for the link copy and                 follows every rule of ``OPCODE_EN``: it
      stalled the APB bus for the rest of the                 completes with one wait state while the link
      reset.                                                  domain counts as in reset, and the fetch
                                                              carries it.
18    A sign-off run from a copied project root     medium    Sign-off runs from the checkout's root. The     CI's lock check under both
      compared the patched ``rtl/`` and ``tb/``               ECO's design description names the patched      configurations
      with the lock.                                          copy under ``build/eco1/src``.
19    The new flops join one APB and one link       medium    The claim holds in functional mode only. The    scan shift check through every
      chain, so a 1.0 scan pattern is misplaced by            integration notes list each changed chain with  chain of the ECO's netlist
      one bit after each insertion point.                     its length and the new flops' positions.
20    A write answered at once just after a link    high      No change. The APB side starts no transfer      ``check_reset`` (writes during
      reset travels in the transfer after the                 while it counts the link domain as in reset,    the reset and in the first APB
      fetch, so headers after ``rx_active`` rises             so the fetch's word is captured after every     cycle after it); a sweep over
      could be checked with the old value. The                write that completed at once. The plan's        every APB cycle up to
      case rests on the plan's description, which             description had left that rule out.             ``rx_active`` is not run
      left out a rule of the crossing.
21    The specification made a read wait for the    medium    Reworded: a read waits for an earlier write's   ``check_reset`` (a read during
      link copy for the whole of a link reset.                value only while the link domain runs.          the reset must not wait)
22    An APB reset just after the link caught a     low       Reworded in Section 5 of the Interface          not covered: the bench never
      transfer leaves in the link copy a value                Specification; no design change.                resets the APB domain during an
      whose write never completed.                                                                            access
23    The new held bit's reset was not stated; an   low       No change. The held word has no reset and       the crossings check of the
      asynchronous reset would change it while the            loads only when a transfer is accepted.         ECO's sign-off
      link side loads it.
24    The plan named no constraint for the new      medium    No change. The constraints bound every path     the constrained and crossings
      crossing bit.                                           between the two clocks (941 ps), not paths by   checks of the ECO's sign-off
                                                              name.
25    "Exactly 0x020" disagreed with address bits   low       The decode compares address bits 11:2.          ``sparse`` (writes to 0x021 and
      1:0 being ignored.                                                                                      0x022)
26    "Count" was not defined; a span count fails   low       Section 3.1 says the count of enabled bytes,    ``sparse`` (non-contiguous
      enables 0x0011 with length 2.                           and the check counts the ones.                  enables with counts 2 and 15)
27    Three sentences named only ``OPCODE_EN``      low       Reworded in Sections 1.2 and 5.                 the Interface Specification
      for the fetch.
====  ============================================  ========  ==============================================  ==============================
