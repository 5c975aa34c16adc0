.. ============================================================================
.. verification.rst : test plan of the rusel_lpd testbench
.. ============================================================================

==================================
Rusel-LPD Verification Plan
==================================

The block is verified by one self-checking testbench, ``rusel_lpd_tb``, written
from the Rusel-LPD Interface Specification and from the pipeline cycles of the
Rusel-LPD Block Specification (Section 2). It holds one instance of
``rusel_lpd`` (``dut``) with the default ``TAG_BANKS`` of 16, drives every port
and checks every output against a transaction-level reference model,
``lpd_ref_model``. Each run is selected by ``+test=NAME`` and ends with
``BENCH PASS`` or ``BENCH FAIL``. The testbench builds in Verilator
(``--binary --timing``) and in Icarus Verilog (``-g2012``).

1. Testbench
============

1.1 Clocks and drivers
----------------------

``link_clk`` takes its period from ``+period_ns`` (0.941 ns), split into
470 ps low and 471 ps high. ``apb_pclk`` runs at 10 ns and starts 3.37 ns
after time zero, so that its edges drift against the link clock. Every driver
and monitor acts on the falling edge of its clock. It samples the outputs that
the design registered at the preceding rising edge and sets the inputs for the
next one, so a transfer is known to the testbench in the cycle in which it
takes place. Cycle *n* is the cycle after the *n*-th rising edge of
``link_clk``.

The drivers are listed below.

====================  ===============================================================
Driver                Behaviour
====================  ===============================================================
link layer            Holds no credits until ``rx_active`` rises, then 16 header and
                      512 line credits. Takes one header credit and
                      ceil(*d*/2) line credits when a packet's first slot is sent
                      and adds every returned credit. Fills both slots of a flit
                      from a queue of packets, so a packet may start in slot 1.
                      Per packet it can force the start slot, the spacing in cycles
                      to the previous packet, the cycle relative to an allocation's
                      transfer, and empty slots before any slot of the packet.
                      Drives random data on invalid slots. Forgets its packet and
                      credits when the link reset is asserted.
allocation port       Offers queued allocations in order and holds ``alloc_valid``
                      until ``alloc_ready``. An allocation of tag *t* waits until
                      the verdict of the latest response to *t* is known, so no
                      response meets an allocation of its tag from before it.
                      Drives random ``alloc_tag`` and ``alloc_bytes`` while idle.
fabric                ``fab_ready`` high, or low at random with a set rate, or held
                      low for stretches.
APB master            One access at a time from a queue: setup cycle, then access
                      cycles until ``apb_pready``. Random address and data while idle.
resets                ``link_rst_n`` and ``apb_presetn`` are asserted and released on a
                      falling edge of their own clock, each alone, at any point of a run.
====================  ===============================================================

1.2 Reference model
-------------------

``lpd_ref_model`` is a package. It frames packets by opcode and length
(Interface Section 2.1), builds the expected ``fab_header`` (Section 2.4),
runs the field checks of classes 1 to 4 in their order (Section 3.1), keeps the
4,096 tag entries and runs classes 5 to 7 (Section 3.2), and forms the
``ERR_LOG`` word (Section 4.3). Payload slot *k* of packet *p* is a hash of
*p* and *k*, so the scoreboard needs no copy of the payload.

A packet's verdict is computed when its first slot is sent, after any
allocation transferred in the same cycle and after the packet in slot 0, which
is the order of Interface Section 6. Packets are numbered in that order. For
every number the model keeps the counts of passed and dropped packets and the
``ERR_LOG`` word after it, the time of its first slot, and the earliest time
by which its verdict is known to have been taken. That time is set when the
packet or a later one appears on ``fab_header``, or 6 cycles after its header
credit returns (header credits return in header order, and the verdict is
registered one cycle after the header leaves the queue).

A read of ``PKT_PASS``, ``PKT_DROP`` or ``ERR_LOG`` must return the value after
some number of verdicts between the packets known to be checked when the
access starts and the packets whose first slot arrived before it completes.
``ALLOC_COUNT`` is judged the same way against the transfers of the
allocation port. Each ``ERR_STATUS`` bit is judged only where every order of
the events allows one value: a drop sets its bit at some time between its
first slot and 8.5 APB cycles after its verdict is known, a clear acts at some
time within its write access, and an APB reset holds every bit at zero. With
no traffic in flight every value is exact.

1.3 Checks
----------

The checks below are made in every cycle of every run.

======================================  =====================================================
Item                                    Check
======================================  =====================================================
fabric beats                            Every beat against the next good packet in order:
                                        header, ``fab_data`` halves that ``fab_keep``
                                        marks, ``fab_keep`` and ``fab_last`` for beat *k* of
                                        ceil(*d*/2), one beat with ``fab_keep`` 00 for
                                        *d* = 0. A beat of a dropped packet, a lost good
                                        packet or a packet out of order is a mismatch.
stalled beats                           While ``fab_ready`` is low, ``fab_valid`` stays high
                                        and the header, ``fab_last``, ``fab_keep`` and the
                                        marked data hold.
credits                                 ``rx_header_credit`` never 3; no return while the link
                                        layer holds none; never more than 16 header or 512
                                        line credits held; all held at the end of a run.
``rx_active``                           Low in link reset and for at least 128 cycles after
                                        its release, rises with ``alloc_ready``, falls only in
                                        link reset, rises within 1,000 cycles.
link reset                              ``rx_active``, ``alloc_ready``, ``fab_valid`` and the
                                        credit outputs low from the first rising edge with
                                        the reset low.
``alloc_ready``                         Low in the cycle after a transfer, low while
                                        ``rx_active`` is low, rises with ``rx_active``.
APB handshake                           ``apb_pready`` low in the setup cycle and the first
                                        access cycle, high for exactly one cycle of each
                                        access, low outside accesses and in APB reset.
register reads                          Every read of every register against the model,
                                        with ``apb_pslverr``; a failed read returns zero.
register writes                         ``apb_pslverr`` low for the three writable registers,
                                        high for read-only and unmapped addresses.
``apb_irq``                             Low in APB reset; high when a masked status bit has
                                        been set for the last 2.5 APB cycles, low when no
                                        masked bit can have been set in that time.
latency (``latency`` run)               Every header exactly 7 cycles after its first slot, 8
                                        for the second header completed in a flit and for a
                                        split two-slot header, also when ``fab_ready`` is low
                                        as the first beat is offered.
header credit timing (``conflict``)     Per cycle, against the pair rule of Section 4: a
                                        burst of *n* two-header flits after an idle queue
                                        returns 2 credits in each of the 4th and 5th cycles
                                        after its first flit (one pair for *n* = 1) and 1 in
                                        each of the next 2\ *n* - 4 cycles, then none; a
                                        stream of one header a cycle returns each credit 4
                                        cycles after its flit (5 for the second of a pair)
                                        and never makes the link layer wait.
burst exits (``conflict``)              In the bursts and streams above, each good header
                                        appears on ``fab_header`` exactly at its 7 or 8
                                        cycles or one cycle after the previous header of
                                        the stream, passed or dropped, whichever is later.
unknown values                          No X or Z on the link and APB control outputs after
                                        the first rising edge of reset (Icarus).
======================================  =====================================================

2. Runs
=======

The ten runs are listed below with what each drives and what it adds to the
checks of Section 1.3. Every run ends by draining the block with the fabric
ready, waiting for the status crossings, and reading all eight registers, which
must then hold their exact model values.

==================  ===========================================================  ====================================
Run                 Stimulus                                                     Adds
==================  ===========================================================  ====================================
``workload``        14,000 cycles of back-to-back packets of every opcode,       ``FIGURE rx_bits_per_cycle``
                    random lengths, responses to up to 32 open transfers with    over cycles 400 to 14,000 of the
                    tags over all 16 banks, 5% failing packets of all seven      traffic; egress busy share
                    classes, ``fab_ready`` low in 3% of cycles, offered beats
                    held at 0.8 a cycle; APB reads of every register, mask
                    writes and status clears beside it
``latency``         Header-only packets in either slot, two headers a flit,      exact 7 or 8 cycles per header;
                    split two-slot headers, four lone packets offered while      ``FIGURE latency_cycles``
                    ``fab_ready`` is low, back-to-back data packets of 2, 3,
                    4 and 17 slots, two-slot headers back to back, then 400
                    random packets; headers paced to the egress rate, response
                    banks differ within a flit, fabric otherwise always ready
``errors``          Every class 1 to 7 in slot 0 and slot 1, classes 1 to 3 and  ``ERR_STATUS``, ``ERR_LOG``,
                    5 to 7 in lane 0 and lane 1, data packets dropped whole,     ``PKT_DROP`` after each group;
                    class 1 by ``OPCODE_EN``, ``ERR_MASK`` one bit at a time,    ``apb_irq``; ``ERR_LOG`` after
                    RW1C clears, all seven classes within one APB cycle,         every drop of the sweep
                    streams of class 3 drops across a clear of bit 2, classes
                    5 to 7 in every bank and entry with expected bytes of 0x55
                    and 0xAA, exact overrun and close boundaries on both
                    entries of every bank with expected bytes of 0x555, 0xAAA
                    and 0x1000 (Section 3.2), then 3,000 cycles with 30%
                    failing packets
``conflict``        16 header-only responses to one bank, two a flit; 16 data    order and outcome through the
                    responses to one bank back to back; responses to one tag     header queue and bank stalls;
                    two a flit and 1, 2 and 3 cycles apart; a failing and a      header credit timing and burst
                    passing response to one tag in one flit, both orders;        exits; exactly one credit a
                    bursts of 1 to 8 two-response flits in different banks       cycle and 320 good packets in
                    after an idle queue; 400 responses at one header a cycle,    the two-lane stream
                    as one two-header flit every other cycle and as one
                    header a flit in alternate slots; 1,280 header-only
                    responses two a flit in different banks, one in four
                    passing; then 3,000 cycles of responses crowded into
                    two banks
``alloc``           Response in the cycle of its allocation's transfer and 1     exact placement relative to each
                    to 3 cycles after, in either slot; allocation of *t* ^       transfer
                    0x800 with a response to *t* in one cycle; re-allocation
                    of open tags; 16 back-to-back allocations; tag 0x000 open
                    for 4,096 bytes answered by 256 flits of one header and
                    one data slot, with 0x010 and 0x810 allocated during it and
                    answered in the cycle of their transfer; the 16 cases of
                    the tag models (Section 3.1), then a link reset and 3,000
                    cycles of allocation races on eight tags
``gaps``            Idle flit between a packet's first and second data slot;     payload order through gaps
                    an empty slot before every slot of packets of 2 to 17
                    slots and of two-slot headers; ``rx_valid`` 10; then 3,000
                    cycles with gaps in 40% of packets, ``fab_ready`` low in
                    5% of cycles
``backpressure``    Packets of one header and one or three data slots with       credits stop and nothing is lost
                    ``fab_ready`` low in 15% of cycles; 200 header-only packets
                    against a stopped fabric until header credits stop; 80
                    packets of 16 data slots until line credits stop; then
                    3,000 cycles with 30% single-cycle stalls and long stops
``link_reset``      Three link resets of 500 cycles in mid-traffic (one with     link-domain reads ``pslverr`` in
                    the fabric stopped and queues full), one with the link       reset; fresh credits; stale
                    idle; random valid slots while ``rx_active`` is low;         responses fail as class 5;
                    link-domain reads and an ``OPCODE_EN`` write during the      enables fetched before
                    reset; an access in the first APB cycle after it; stale      ``rx_active``
                    responses, a flit and an allocation in the first cycle of
                    ``rx_active``; four link resets of 2 to 92 cycles that
                    start and end inside an APB reset
``apb_reset``       Three APB resets in mid-traffic with an opcode disabled      link traffic unchanged; enables
                    and ``ERR_MASK`` set, the bus held active during two of      back to 0x7F after the first
                    them, and an access queued for the first APB cycle after     access; status and mask cleared;
                    each; then 24 short APB resets, each followed by one drop    each lone drop's status bit
                    0 to 92 cycles after it ends and an ``ERR_STATUS`` read
``apb``             Reset values; writes to every read-only register and to      every register value and
                    unmapped addresses; address bits 1:0; unused data bits;      ``pslverr``
                    each opcode disabled in turn with one packet of every
                    opcode right after the write, all disabled, all enabled;
                    3,000 cycles of traffic with counter snapshots beside it
==================  ===========================================================  ====================================

3. Cases
========

Each finding of the plan review, and each case of Interface Section 6 and of
the reset rules, is covered by the runs below.

=====================================================================  ==============================
Case                                                                   Run
=====================================================================  ==============================
Review 1: writer starved by the reader, one-slot headers with one or   ``backpressure``, ``workload``
three data slots and single-cycle fabric stalls
Review 2: first line read before written, idle cycle before the        ``gaps``
second data slot
Review 3: conflict backlog ahead of CHK, flits of two responses to     ``conflict``
one bank
Review 4: responses to one tag two cycles apart                        ``conflict``
Review 5: allocation written beside a read of the other entry of       ``alloc``
its row
Review 6: second header of a flit                                      ``latency``
Review 7: crossings when one domain resets alone, error bursts         ``link_reset``, ``apb_reset``,
                                                                       ``errors``
Review 8: macro fields                                                 not a testbench case
Review 9: payload bus layers                                           not a testbench case
Review 10: cell ceiling                                                not a testbench case
Review 11: allocation behind one response a flit to its bank           ``alloc``
Review 12: checked-header queue against a stalled fabric               ``backpressure``, ``latency``
Review 13: link reset withdraws credits, ``rx_active``                 ``link_reset``
Review 14: split header's first line behind writer priority            ``latency``
Two headers in one flit, any banks                                     ``latency``, ``conflict``
Two responses to one tag, any spacing (0 to 3 cycles)                  ``conflict``
Two responses in one bank, one cycle                                   ``conflict``
Allocation and response on one tag, same cycle and 1 to 3 after        ``alloc``
Allocation and response on the two entries of one row                  ``alloc``
Allocation waiting behind responses to its bank                        ``alloc``
Re-allocation of an open tag                                           ``alloc``
Payload write and read on one line                                     ``gaps``, ``workload``
Drop and credit return                                                 ``errors``, ``backpressure``
``OPCODE_EN`` write and the first header after it                      ``apb``, ``errors``
APB clear of ``ERR_STATUS`` and a drop                                 ``errors``
Counter read during traffic                                            ``apb``, ``workload``
Every error class, both slots, both lanes                              ``errors``
Link reset in mid-traffic, access in the first APB cycle after it,     ``link_reset``
flit and allocation in the first cycle of ``rx_active``
APB reset in mid-traffic, access in the first APB cycle after it       ``apb_reset``
First access after an APB reset alone, failing or not, 0 to 4          ``first_access``
APB cycles after it, and headers from its completion
APB reset in every APB cycle of an access of each kind, alone and as   ``cut_access``
the first access after an earlier reset, and headers from the next
access's completion
Slots while ``rx_active`` is low are ignored                           ``link_reset``
Sustained 256 bits a cycle                                             ``workload``
Two headers a cycle checked together in bursts, one header a cycle     ``conflict``
sustained, passed or dropped
Link reset inside an APB reset                                         ``link_reset``
Exact overrun and close on both entries of every bank                  ``errors``
Counterexamples of the tag models                                      ``alloc``
Header latency of 7 and 8 cycles                                       ``latency``
=====================================================================  ==============================

3.1 Cases of the tag models
---------------------------

The cases that the Murphi models of the tag protocol and the tag pipeline
found are typed into the ``alloc`` run from the project's list of them. An
allocation listed at cycle *C* transfers at the end of cycle *C* - 1, and a
response at *C* has its first slot on ``rx_data`` in cycle *C* - 3. Each event
is placed against the one before it. Because ``alloc_ready`` alternates while
the port is idle, a case that opens with a response starts on the phase that
finds ``alloc_ready`` high in the cycle of its first allocation, and two
allocations can be no closer than three cycles. Each case runs alone on fresh
rows of banks 5 and 6 and is judged on which of its responses reach the
fabric, the steps of ``PKT_PASS`` and ``PKT_DROP``, ``ERR_LOG`` and
``ERR_STATUS``. Where a response arrives before an allocation of its tag, every
outcome that either entry gives is accepted. The case with an allocation of
0 bytes is left out, because the port takes 1 to 4,096 bytes. The run ends the
cases with a link reset, since the register model does not follow their
open outcomes.

4. Acceptance where the specification leaves room
=================================================

Where the Interface Specification allows more than one outcome, the testbench
accepts every allowed one and avoids stimulus whose outcome it leaves open.
The rules below are the testbench's reading, listed so that they can be
checked against the specification.

* A response that arrives before an allocation of its tag may see either
  entry, so no allocation of a tag is offered until the verdict of the latest
  response to it is known.
* Headers in flight during an ``OPCODE_EN`` write may be checked against
  either value, so the link is held idle with every verdict taken before the
  write and released in the first cycle after it completes.
* After an APB reset, headers whose first slot arrives from 40 cycles before
  the reset ends until the first access after it completes may be checked
  against either value. Packets whose outcome would differ wait in that time.
  Headers earlier in the reset are checked against the old link copy.
* A link-domain read must fail with ``apb_pslverr`` when it starts at least
  2 APB cycles after ``link_rst_n`` falls and ends before it rises. A read that
  overlaps the reset, the sweep or the 4 APB cycles after ``rx_active`` rises
  may fail or not, and returns zero when it fails. The end of the link-down
  window after the reset is not observable, so it is not judged.
* An ``OPCODE_EN`` write that starts at least 2 APB cycles into a link reset
  must complete before the reset ends.
* ``rx_active`` must rise within 1,000 cycles of the link reset's release.
* ``alloc_ready`` is judged only where the specification names it: low in the
  cycle after a transfer, low while ``rx_active`` is low, rising with
  ``rx_active``. A port that is never ready hangs the run.
* A dropped packet's status bit is set at most 8.5 APB cycles after the
  verdict, and a verdict is taken at most 6 cycles after the header credit
  returns. Drops whose verdict lies between the start of an APB reset and two
  APB cycles and three link cycles after its end set nothing.
* The pair rule of the checked-header queue (Block Specification Sections 2.3
  and 3.3) is read as follows: ``room_two`` in a cycle counts the places
  reserved at the start of the cycle before, with the headers issued in it,
  but not a header that left the queue in it. A burst after an idle queue
  then issues a pair in each of its first two CHK cycles and one header a
  cycle after that, and in a stream of one two-header flit every other cycle
  the second header of each flit after the first two issues one cycle after
  the first. The
  design behaves this way. The specification does not say whether a header
  that leaves the queue in a cycle frees its place for that cycle's flag,
  which would let the every-other-cycle stream issue every pair at once.
* A stream of one header a cycle, passed or dropped, must never make the
  link layer wait for header credits. A longer run of two headers a cycle
  must make it wait, and then returns exactly one credit a cycle.
* ``fab_valid`` does not wait for ``fab_ready``. A first beat is offered at
  its 7 or 8 cycles whether or not the fabric is ready, since the bound of 8
  excludes only a beat that is offered and not taken.
* The latency of 7 and 8 cycles is checked exactly only for headers paced so
  that the egress is free when they are due.
* The latency test sends only headers that pass, and its model moves the
  egress on for passed headers alone. A header alone in its flit after a
  flit whose second header is dropped, which leaves in 8 cycles, is
  therefore not checked by it. The burst test's model gives every dropped
  header one egress cycle, but whether its stimulus holds that pattern was
  not measured.

5. Results
==========

5.1 Runs
--------

The runs were built by the sign-off bench check with Verilator 5.046 on the
RTL of the current checkout and run with ``+period_ns=0.941``. The table below
gives each run's length and outcome.

==================  =======  ========  ==========================================
Run                 Cycles   Outcome   Notes
==================  =======  ========  ==========================================
``workload``        14,812   pass      ``FIGURE rx_bits_per_cycle 256.0``; egress
                                       busy in 78% of cycles
``latency``         2,176    pass      ``FIGURE latency_cycles 8``; 524 headers,
                                       each exactly 7 or 8
``errors``          34,270   pass
``conflict``        6,725    pass      the two-lane stream sends its 1,280
                                       headers in 1,266 cycles (Section 5.2)
``alloc``           16,406   pass      all 16 model cases within the allowed outcomes
``gaps``            3,887    pass
``backpressure``    7,192    pass      header credits stop with 147 headers held
``link_reset``      17,787   pass
``apb_reset``       13,143   pass
``apb``             11,804   pass
==================  =======  ========  ==========================================

All ten runs take 1.2 s of Verilator run time together. The testbench also
builds in Icarus Verilog 13 (``-g2012``), where every run passes as well.

5.2 Two-lane stream
-------------------

The first version of the ``conflict`` run expected its stream of 1,280
header-only responses, two a flit in different banks and one in four
passing, to be sent in 640 cycles without a wait for header credits, from an
earlier text of Block Specification Section 2.3 that claimed two headers a
cycle sustained. The design took 1,266 cycles. The pair rule of the
checked-header queue does not give two a cycle sustained: a pair issues only
while at most two places of the four-entry register head are reserved, and
the queue drains one header a cycle, passed or dropped, so after the first two
pairs the headers in TAG, VER and the register head keep the reservation
above two for as long as the stream lasts. The specification has since been
corrected to one header a cycle sustained, with pairs in bursts.

The run now checks the corrected rule, with the credit and exit checks of
Section 1.3. The stream is sent in 1,266 cycles: 16 headers go out with the
credits held at the start, and the rest follow one a cycle as credits
return. Its header credits come back exactly as the burst rule gives for 640
flits, two in each of the 4th and 5th cycles after its first flit and one in
each of the 1,276 cycles after that, with no cycle missed, and all 320 good
packets reach the fabric. Bursts of 1 to 8 flits after an idle queue, passing,
failing or mixed, return their credits exactly as fast, and the two streams
of one header a cycle never wait for header credits. Each of these checks was
seen to fail once on a changed expectation: a third pair in a burst, and no
lag for the second header of a pair.

5.3 Gate-level start
--------------------

The first gate-level runs (sign-off run 009 of the flow records) failed every
run at time zero from random and all-ones starts: ``apb_pready`` and
``apb_irq`` were read before the first ``apb_pclk`` edge of the initial APB
reset. The testbench took that reset as started 100 ns before time zero, so
its check did not wait for a clock edge, and a gate-level start gives those
registers a random value until the first edge. The initial reset now starts
at time zero, and the check waits for half an APB period after it, as for
every later reset. The design was not changed.

5.4 Coverage and mutants
------------------------

The sign-off coverage check measured 100% of RTL lines and 99.4% of
branches over the ten runs, up from 99.6% and 99.0% with the counter reads
described below. The two branches left are the scan bypass of
``lpd_reset_sync`` and one arm in ``lpd_tag_xbar``. The mutant check gave the
results below on its default draw and on the draws of seeds 2 and 3, each
run as ``signoff run signoff/rusel_lpd.toml --only coverage,mutants -j 3`` on
the testbench of this revision.

======  ==================  ==================  ==================================
Draw    All modules         Control logic       Survivors
======  ==================  ==================  ==================================
1       29 of 30            20 of 20            ``lpd_regs`` snapshot request flag
2       30 of 30            20 of 20            none
3       30 of 30            19 of 20            ``u_enable`` held word load in its
                                                source reset
======  ==================  ==================  ==================================

On the testbench before the last three items below, the same draws left 29 of
30 and 19 of 20 in draw 2 and 18 of 20 in draw 3. Every survivor was answered
with a test derived from the specifications, as listed below, or cannot
change any port or register, and Section 5.5 gives the argument for each of
those.

* The egress fill condition (``fab_valid`` taken as high in ``!fab_valid``)
  held a first beat back until ``fab_ready`` rose. The ``latency`` run now
  offers four lone packets while ``fab_ready`` is low and requires each first
  beat at its 7 or 8 cycles, which catches it.
* A tag SRAM write data bit held at 1 or 0 in one bank changes one field of one
  entry. The ``errors`` run now takes both entries of every bank through a
  transfer of 0x555, 0xAAA and 0x1000 bytes in steps that put every bit of
  the expected bytes and of the next offset at 0 and at 1, with a response one
  byte too long before the close and one after it, the two entries of each row
  advancing in turn. Faults forced into a scratch copy of the project's SRAM
  model for bank 14, write data bits 16 and 33 held at 1 and bits 12, 21, 42,
  44 and 58 held at 0, were all caught by the ``errors`` run. Those of bits
  12, 21, 42 and 44 were first caught by this sweep.
* The error event crossing without its flush in the busy term (draw 2,
  ``lpd_handshake`` line 36, in ``u_event``) takes a new word in the first
  link cycles after a link reset shorter than about two APB cycles, before
  its flush has been acknowledged. The new word replaces a held word whose
  request the APB side sampled just before the reset, so the APB side reads
  the fetch word in its place and the drop's status bit is lost. The Block
  Specification (Section 6) requires a word that the destination caught
  before the reset to be delivered whole. The ``link_reset`` run now ends
  with six lone drops of classes 1 to 3, each followed by a link reset of 2
  or 3 cycles from the first APB edge after cycle 9 of the drop, and requires
  the drop's ``ERR_STATUS`` bit once the link is back. In this design the
  event request of a lone drop rises at the end of its cycle 6, because the
  verdict leaves the VER register in cycle 5 and the pending bit and the
  request are one register each. The APB side's first synchronizer flop
  therefore holds the request at that edge. The specification gives the rule
  and the design gives the cycle, so the trials must follow any change to the
  event path. All six trials fail on the mutant, the first with ``class 1
  drop lost at a 2-cycle link reset from the first APB edge after its cycle
  9 (ERR_STATUS 00000000)``.
* An event word started with no error pending (draw 3, ``lpd_regs`` line
  272) fails the same six trials. With empty words always in flight, a
  drop's word waits for the word ahead and is still pending in the link
  domain when the reset starts. This catch rests on the design's event
  timing alone, because the specifications allow both the wait and the loss
  (Section 5.5).
* An allocation of entry 0 in tag bank 12 that writes both halves of its row
  (draw 2, ``lpd_tag_bank`` line 152, bit 1 of the write mask held at 1)
  copies the new entry over entry 1 of the row. Every earlier allocation
  beside an entry in use either had the same expected bytes or came before
  the other entry was opened, so nothing showed it. The ``alloc`` run now
  ends with an allocation of each entry of row 60 in every bank, next to the
  other entry of the row, which is free when a response to it must fail as
  an unknown tag and then open in mid-transfer when its next response must
  pass and close it (Interface Section 6, allocation and response on the two
  entries of one row). The mutant fails the ``alloc`` run, the first line
  being ``good packet 1918 (first slot cycle 15638, header
  0000000000009da16525a020040bcc12) never reached the fabric``.

The ``link_reset`` run also ends with four counter reads that meet the start
of a 4-cycle link reset, from the read's setup cycle to three APB cycles into
it. Each must end, with the counter or with ``apb_pslverr``. They reach the
branch in which a waiting snapshot read ends on the link-down level, which no
run reached before, and on which the argument for the snapshot request flag
relies.

These additions lengthen the ``link_reset`` run from 13,749 to 17,692
cycles and the ``alloc`` run from 15,736 to 16,406 cycles, counted from the
all-ones start that the mutant check uses. The ten runs grow from 107,854 to
112,467 cycles (4%), about 0.05 s of Verilator run time. Each mutant
answered above by a new test was also applied by hand to a scratch copy of
the RTL, and the run that catches it failed there as it does in the draw.

5.5 Remaining survivors
-----------------------

The two survivors below cannot change any port or register under any
sequence of inputs, so no test can catch them. Each is a survivor of its own
draw, within the bars of the mutant check. The arguments follow, together
with the one for the event word mutant of draw 3, which the testbench
catches only through the design's timing.

The snapshot request flag held clear (default draw, ``lpd_regs`` line 498,
``respond`` held at 1 as the condition that clears ``request_sent``) lets
the APB side raise a second snapshot request within one read of a link
register, once the request crossing has returned to idle while the read
still waits. The crossing returns to idle five APB cycles after its request
rises at the earliest, because the request must pass the link side's
synchronizer and return as the acknowledge (two APB edges), then fall (one
edge), and the fall must return the same way (two edges). Every read of a
link register has ended before then, in one of three ways.

* With the link domain up, the link side takes the request within three link
  cycles and starts the reply at once. The reply crossing is idle at that
  time. It returns to idle two APB cycles after it delivers a reply, before
  the next read can raise its request. After an APB reset its flush ends
  before the request crossing's own flush does, and after a link reset it
  ends before the enable fetch that ends the link-down window. The APB side
  then takes the reply two or three APB cycles after the request rose.
* When a link reset starts before the reply has been taken, or the request
  lands while the enable fetch is still pending, the link-down level reaches
  the APB side within two APB cycles of the reset and ends the read with
  ``apb_pslverr``.
* An APB reset ends the read and clears the flag in the design as well.

The design's flag is therefore never set in a cycle in which the mutant
could raise a second request, and both give the same response in the same
cycle. The argument does not need the latitude that the specification
allows for snapshot values or wait states.

The enables crossing's held word loaded in an APB reset (draw 3,
``lpd_handshake`` line 59, in ``u_enable``, ``source_reset_n`` held at 1)
adds one load of the held word, at an APB edge inside an APB reset at which
the crossing would accept a word. The accept holds only while the crossing
is idle, with no request, flush or acknowledge and the link side up, and the
reset then starts a flush rather than a request. The link side reads the
held word only in the cycle after its synchronized request rises. The
request rises only at an accept outside reset, which loads the word at the
same edge, and the crossing stays busy from then until the link side has
read it, so no other load can come between. Every word that the link side
reads is therefore the one that the design loads, and the extra load is
always overwritten before any read.

The event word started with no error pending (draw 3, ``lpd_regs`` line
272, ``error_pending != 0`` held at 1) starts an event word whenever the
crossing is idle, so words without class or fetch bits cross all the time.
Such a word sets no status bit and starts no enables transfer. A drop's word
can wait for the word ahead, which takes four APB cycles, so its status bit
follows the verdict by up to seven APB cycles. That is also the design's
worst case, for a drop behind another drop's word or behind the flush after
an APB reset. The Interface Specification allows eight APB cycles (Section
4.3) and lets a drop in flight at a link reset be lost (Section 5), so no
check derived from it alone can fail the mutant. The ``link_reset`` trials
of Section 5.4 fail it only because they place the reset by the design's
event cycle.

These arguments were checked by a differential simulation, which is not kept
because it needs the mutated RTL. The design and a copy with one mutant ran
side by side from the same stimulus: header-only packets of which three
quarters fail classes 1 to 3, back-to-back reads of the link registers,
``ERR_STATUS`` reads and clears, ``OPCODE_EN`` and ``ERR_MASK`` writes, and
link and APB resets at random times, half of the link resets shorter than
3 ns. Every output was compared at every edge of both clocks.
In nine simulations of 0.5 ms for each of the first two survivors, with
38,899 reads of link registers, 7,477 link resets (3,814 of them shorter
than 3 ns) and 5,515 APB resets, each copy matched the design in
every cycle. The design never entered the state in which the snapshot flag
mutant raises a second request, although waiting snapshot reads ended on the
link-down level in every simulation, and the extra held-word load occurred
306 times. With the event word mutant the longest time from a verdict to the
APB side's event word was 68.1 ns in the copy and 70.0 ns in the design,
against the 80 ns allowed.

6. Release 1.1
==============

Release 1.1 adds ``CHECK_CTRL`` (Interface Specification, Sections 3.1, 4.1
and 4.2). Its testbench is release 1.0's with one patch, applied with the RTL
change to a copy under ``build/eco1/src``. The checks of Section 1.3 now cover
``CHECK_CTRL`` on every read and write, and every run ends by reading nine
registers. The reference model tracks the APB value, the link copy, the fetch
before ``rx_active`` and the refresh after an APB reset. The ``apb`` run takes
0x028 as its unmapped address in place of 0x020, and still reads 0x024. The
random generator can draw sparse ``WR_PART`` packets, at a share of zero in
the runs of Section 2, so those runs draw the same packets as before.

6.1 Runs
--------

The two new runs are listed below.

==================  ===========================================================  ====================================
Run                 Stimulus                                                     Adds
==================  ===========================================================  ====================================
``sparse``          ``CHECK_CTRL`` written all ones (reads 1) and through        class 4 by the bit; enables in
                    0x021 and 0x022; 0x024 read; eight placed ``WR_PART``        ``fab_header`` bits 111:96; the
                    packets with non-contiguous enables (counts 2 and 15) in     first header after a write's
                    either slot, with an empty slot between the header slots     completion checked with the new
                    or before the data slot, with the bit at 0 and at 1; no      value
                    enabled byte and wrong counts with the bit at 1; every
                    ``ATOMIC`` class-4 rule at lengths 4, 8 and 16; then 16
                    writes toggling the bit in traffic, each followed by a
                    sparse ``WR_PART`` placed first after ``apb_pready``
``check_reset``     Four link resets in traffic with the bit set: the value      a write in a link reset completes
                    from before the reset, written during it, and written in     without waiting; a read in it
                    the first APB cycle after it, each followed by a sparse      does not wait; the first header
                    ``WR_PART`` as the first header after ``rx_active``; three   after ``rx_active`` and after an
                    APB resets in traffic with sparse packets during them and    APB reset's refresh
                    a ``CHECK_CTRL`` read or write as the first access after
                    each
==================  ===========================================================  ====================================

During a write of ``OPCODE_EN`` or ``CHECK_CTRL`` in traffic, a header whose
verdict differs between the two values is accepted either way and settled
from what the fabric shows (Section 6 of the Interface Specification). A
difference that the fabric cannot show, for a response or between two
failing classes, waits until the write completes. Three faulty copies of the
bench showed that these checks can fail: a model that takes the new value
three cycles after completion fails ``sparse`` (17 mismatches), removing the
either-value allowance fails ``sparse`` (30 mismatches, so the design does
apply the new value to some headers before completion), and a wait-state
check tightened by one fails ``check_reset``. On release 1.0's RTL both new
runs fail with 30 mismatches each.

6.2 Results
-----------

On the patched copy the sign-off bench check passes all twelve runs (16 of 16
items, ``bench_rx_bits_per_cycle`` 256, ``bench_latency_cycles`` 8).
``check_reset`` takes 11,741 cycles. Coverage is 100% of lines and 99.4% of
branches (316 of 318), with the two misses of Section 5.4. The default draw
of the mutant check kills 29 of 30 mutants and 20 of 20 control mutants. Its
survivor is the snapshot request flag of Section 5.5 (``lpd_regs``,
``request_sent``), the same site as on release 1.0.

Draws on other seeds were also run. Their survivors led to two additions to
the bench, both in release 1.0's logic. The ``errors`` run now ends with
classes 5, 7 and 6 as the second header of a flit in every bank, each read
back through ``ERR_LOG``, ``RSP_ATOMIC`` responses of lengths 8, 4 and 16 that
close a transfer in lane 1, and ``RSP_ATOMIC`` headers of illegal lengths in
both lanes followed by data packets (34,546 to 44,238 cycles). The
``link_reset`` run now ends with four link resets of 2 to 92 cycles that start
while the second slot of a split ``WR_PART`` or ``ATOMIC`` header is owed
(18,096 to 21,772 cycles). With them the draws give the results below.

=======  ===========  ========  ==============================================
Draw     All          Control   Survivors
=======  ===========  ========  ==============================================
default  29 of 30     20 of 20  ``request_sent`` (Section 5.5)
seed 2   30 of 30     20 of 20  none
seed 3   30 of 30     19 of 20  enable held word loaded in reset (Section 5.5)
seed 4   28 of 30     18 of 20  argued below (25 of 30 before the additions)
seed 5   26 of 30     18 of 20  argued below
=======  ===========  ========  ==============================================

The survivors left on seeds 4 and 5 are argued as follows; none was shown by
a side-by-side simulation.

* ``snapshot_wanted`` without its hold term differs only when a request
  arrives after the fetch while the reply crossing is busy. A probe copy of
  the bench counted 816 requests after the fetch over all runs, and the reply
  crossing was never busy at one of them.
* The enable crossing's flush ending after one APB cycle only lets the refresh
  or the fetch arrive one or two APB cycles earlier, within the windows of
  Section 4.
* ``scan_mode`` held at 0 in the APB reset synchronizer is equivalent in
  functional mode, in which ``scan_mode`` is low.
* Entry 0 of the header queue clocked on the wrong edge loads the same value
  half a cycle early, from registers only, into a free place.
* The payload SRAM's chip enable held at 1 changes no write, and read data is
  used only in the cycle after a beat issues with its line.
* Bank 9's forwarding clock gate held open loads the same row, since the
  forwarded row is read only after a cycle with a tag write.
* The snapshot request dropped after one APB cycle is still caught by the
  link side, whose reply starts on the request's rising edge.

No draw placed a mutant on the new byte-enable rule. The new register logic
drew 14 mutants over the draws, each killed or shown equivalent.

6.3 Not covered
---------------

An APB reset that cuts a ``CHECK_CTRL`` write short (Section 5 of the
Interface Specification) is simulated only by the test ``cut_access`` of
Section 7.3, on release 1.2's RTL. Writes after a link reset are placed in
the reset and in the first APB cycle after it, not in every APB cycle up to
``rx_active``.
The bench itself was not run on the patched netlist. Sign-off of the ECO's
layout ran its gate-level simulation of the final netlist and compared that
netlist with the patched RTL, and both passed in runs 030 and 028.

7. Release 1.2
==============

Release 1.2 carries release 1.1's change in ``rtl/`` and ``tb/``, and every
APB access, a failing one and the first after an APB reset among them, waits
until the link copy of the enables is settled (Block Specification, Section
6). The tests below drive that rule at the ports, the second one also
through an APB reset that cuts an access short.

7.1 Runs
--------

The APB master can hold the first access after an APB reset for a set number
of idle cycles, and can assert the APB reset at a chosen falling edge of an
access, which it then drops unfinished. A run can name several tests
separated by commas, which run one after the other. The bench keeps twelve
runs, the most that the sign-off bench check takes, so the new tests run
after ``apb_reset`` in the run ``+test=apb_reset,first_access,cut_access``.

==================  ===========================================================  ====================================
Run                 Stimulus                                                     Adds
==================  ===========================================================  ====================================
``first_access``    35 cases with the link running, each an ``OPCODE_EN``        every ``WR_REQ`` from the
                    write of 0x7D (one ``WR_REQ`` then fails with class 1), an   completion passes, else a
                    APB reset alone of 2 to 8 cycles and, 0 to 4 APB cycles      mismatch that names the case; the
                    after it, one first access: a read of 0x7EC or 0x024, a      first one starts within one link
                    write of 0x7EC, ``ID`` or ``PKT_DROP``, a read of            period of the completion
                    ``ERR_LOG`` or of ``OPCODE_EN``. 32 ``WR_REQ`` of 16 bytes
                    wait for the completion, then start in slot 0 of every
                    other cycle. A wait of 0 to 40 link cycles before each
                    reset moves the APB edges against the link clock
``cut_access``      155 cases with the link running, one pass over the APB       every ``WR_REQ`` and ``RD_REQ`` from
                    cycles of each of 16 access kinds, the odd ones as the       the completion passes and every
                    first access after an earlier APB reset of 1 to 5 cycles     sparse ``WR_PART`` fails, else a
                    (Section 7.3). Each case writes ``OPCODE_EN`` 0x7D, cuts     mismatch that names the case; reset
                    the access by an APB reset of 1 to 8 cycles and queues the   values read back
                    next access 0 to 2 APB cycles after it, with the bus held
                    active during every other reset. 24 headers (``WR_REQ``,
                    ``RD_REQ`` and sparse ``WR_PART`` in turn) wait for its
                    completion, then four APB registers are read during 300
                    cycles of traffic
==================  ===========================================================  ====================================

7.2 Results
-----------

The run of the bench on the release 1.2 RTL (the sign-off bench check) passes
all twelve runs, 16 of 16 items, with ``bench_rx_bits_per_cycle`` 256 and
``bench_latency_cycles`` 8. The twelve runs take 1.7 s of Verilator run time.
``apb_reset,first_access`` takes 27,522 cycles, and the first ``WR_REQ`` of
each case arrives 0.006 to 0.933 ns after the completion. Coverage is 100% of
lines (688 of 688) and 99.4% of branches (316 of 318), with the two misses of
Section 5.4. The default draw of the mutant check kills 29 of 30 mutants and
20 of 20 control mutants. Its survivor is the snapshot request flag of Section
5.5, whose argument still holds, because the new condition delays only the
first request of a read. No mutant of that draw lies on the new lines, so
three were made by hand in scratch copies of the RTL: no error flag on a
response from ``ACCESS_SETTLE``, a failing read that returns the register's
value, and a failing write of a link register sent to ``ACCESS_SNAPSHOT``.
Each fails ``first_access``, the first with ``read of unmapped 7ec: 00000000
pslverr 0``.
A copy of the bench that holds the link for ten cycles after the completion
fails the test's own check, with ``bench started the first WR_REQ 4.939 ns
after the completion``.

The same bench on release 1.1's RTL fails ``apb_reset,first_access`` and
passes the other eleven runs. The run stops at 30 mismatches, after the lines
below.

::

   MISMATCH cycle 13046 (12276.287 ns): good packet 1044 (first slot cycle 13017, header 0000000000001d45b519a17001004502) never reached the fabric
   MISMATCH cycle 13102 (12328.713 ns): first access read of 0x7EC (unmapped) started 0 APB cycles after a 2-cycle APB reset: 11 of 32 WR_REQ headers from its completion at 12248.370 ns dropped
   MISMATCH cycle 13378 (12588.429 ns): first access read of 0x024 (unmapped) started 0 APB cycles after a 3-cycle APB reset: 11 of 32 WR_REQ headers from its completion at 12508.370 ns dropped

A copy of the bench without that limit, run as ``first_access`` alone, fails
20 of the 35 cases on release 1.1's RTL: every failing access started 0 to 3
APB cycles after the reset, with 5 to 11 headers dropped. The cases started 4
cycles after the reset, the ``ERR_LOG`` read and the ``OPCODE_EN`` read pass
there too. A failing access started in the first APB cycle after the reset
completed with two wait states there and waits nine on the release 1.2 RTL,
as a plain read does. A snapshot read started there completes with eight wait
states, one fewer than a plain read, and none of its cases failed. On the
release 1.2 RTL, which sends its request only after the refresh, it waits
twelve.

7.3 Accesses cut by an APB reset
--------------------------------

An APB reset can arrive while an access is in progress. The block then drops
the access, returns the APB registers to their reset values and holds
``apb_pready`` low. Its link copies keep the last value that reached them,
which can be that of the cut write, until the refresh that comes before the
first access after the reset completes (Interface Specification, Section 5).
The ``cut_access`` test asserts ``apb_presetn`` in each APB cycle of an
access in turn, with the link running.

The APB master drops the access unfinished, as a master that is reset with
the block would. The reset is asserted at the falling edge *n* APB cycles
after the one that drove the setup phase. At *n* = 0 it comes with the
setup, which the block never samples, and at *n* = 1 it falls in the setup
cycle. Later cuts fall in the wait states and last in the cycle with
``apb_pready`` high, whose response the master ignores. The wait states are
those of Block Specification Section 6. An access waits in ``ACCESS_SETTLE``
while the link copy is behind ``OPCODE_EN``, which is the case for a write of
``OPCODE_EN`` or ``CHECK_CTRL`` and for every first access after an APB
reset, and a snapshot read waits in ``ACCESS_SNAPSHOT`` before and after its
request. The pass over *n* for one access ends with the first case in which
the access completes before its cut, and that case is then an APB reset
right after a completed access.

Each case runs in the steps below.

1. ``OPCODE_EN`` is written 0x7D, shown by one failing ``WR_REQ``, and
   ``ERR_MASK`` 0x7F.
2. Random traffic starts, with 12% failing packets, 10% sparse ``WR_PART`` and
   ``fab_ready`` low in 2% of cycles. For the odd kinds an APB reset of 1 to 5
   cycles comes first, and the access is queued in it, so that it is the
   first access after that reset.
3. The access is cut by an APB reset of 1 to 8 cycles.
4. The next access is queued in the reset and starts 0 to 2 APB cycles after
   it, with ``apb_psel`` and ``apb_penable`` held high during every other
   reset. It rotates over plain reads, snapshot reads, a failing read and
   write, and a mask write. A cut snapshot read is always followed by another
   snapshot read, because request state that the cut leaves behind shows only
   there.
5. 24 headers (``WR_REQ``, ``RD_REQ`` and sparse ``WR_PART`` in turn) wait for
   the next access to complete. Every ``WR_REQ`` and ``RD_REQ`` must pass and
   every sparse ``WR_PART`` must be dropped, which holds only under the reset
   values (``OPCODE_EN`` 0x7F, ``CHECK_CTRL`` 0). The first header must be the
   first to start after the completion.
6. ``OPCODE_EN``, ``CHECK_CTRL``, ``ERR_MASK`` and ``ERR_STATUS`` are read
   back during 300 cycles of traffic, which would also show a late landing of
   the old link copy.

The checks of Section 1.3 stay on throughout, among them ``apb_pready`` low
in the reset. A cut access has no response and is not judged. A cut clear
of ``ERR_STATUS`` may act until one APB cycle after the cut, and a cut write
of ``OPCODE_EN`` or ``CHECK_CTRL`` may leave either value in the link copy
until the next access completes. When a reset starts before the first access
after an earlier one has completed, the window of Section 4 in which headers
may be checked against either enable value runs from 40 cycles before the
end of the earlier reset.

The access kinds are listed below with the APB cycles at which the run cut
them.

========================================  =============  =================  =====
Access                                    Earlier reset  Cut at APB cycles  Cases
========================================  =============  =================  =====
write of 0x7C to ``OPCODE_EN``            no             0 to 7             9
write of 1 to ``CHECK_CTRL``              yes            0 to 11            13
write of 0x55 to ``ERR_MASK``             no             0 to 2             4
write of 0x7F to ``ERR_STATUS``           yes            0 to 11            13
read of ``ID``                            no             0 to 2             4
read of ``OPCODE_EN``                     yes            0 to 11            13
read of ``ERR_STATUS``                    no             0 to 2             4
read of ``CHECK_CTRL``                    yes            0 to 11            13
read of ``ERR_LOG`` (snapshot)            no             0 to 6             8
read of ``PKT_PASS`` (snapshot)           yes            0 to 14            16
read of ``PKT_DROP`` (snapshot)           no             0 to 6             8
read of ``ALLOC_COUNT`` (snapshot)        yes            0 to 14            16
read of 0x7EC (unmapped)                  no             0 to 2             4
read of 0x024 (unmapped)                  yes            0 to 11            13
write of ``ID`` (read-only)               no             0 to 2             4
write of ``PKT_DROP`` (read-only, link)   yes            0 to 11            13
========================================  =============  =================  =====

7.4 Results of the cut accesses
-------------------------------

The sign-off bench check on release 1.2's RTL
(``--only lock,design,bench``) passes all twelve runs, 16 of 16 items, with
``bench_rx_bits_per_cycle`` 256 and ``bench_latency_cycles`` 8. The run
``apb_reset,first_access,cut_access`` takes 149,126 cycles and 0.84 s of
Verilator run time, and the twelve runs take 2.2 s together, well inside the
40 s that the bench is given for all runs. Of the 155 cases, 16 cut the access
with its setup, 16 in the setup cycle, 91 in a wait state and 16 in the cycle
with ``apb_pready`` high, and 16 completed first. The next access took 7 to 12
wait states, the first header of each stream started 0.009 to 0.938 ns after
its completion, and all 3,720 stream headers had the outcome that the reset
values give. Built in Icarus Verilog 13 (``-g2012``), ``cut_access`` run
alone passes with the same 155 cases. Sign-off's gate-level simulation
(``--only gatesim``) of run 031's synthesized and final netlists passed all
24 items, the combined run on each netlist from three seeds and with every
flop starting at one among them, in 313 s.

The sign-off coverage and mutant checks (``--only coverage,mutants``) on the
same RTL and bench measure 100% of lines (688 of 688) and 99.4% of branches (316
of 318), with the two misses of Section 5.4. The default draw catches 29 of
30 mutants and 20 of 20 control mutants. Its survivor is still the snapshot
request flag held clear of Section 5.5 (``respond`` held at 1 as the
condition that clears ``request_sent``).

Two faults were made by hand in scratch copies of ``lpd_regs``. The twelve
runs without ``cut_access`` pass on both. With it, each fails the combined
run and passes the other eleven, as the table below shows for a build with
the flags of the sign-off bench check.

=====================================================  ==============================================================
Fault                                                  First failure in ``apb_reset,first_access,cut_access``
=====================================================  ==============================================================
``request_sent`` without its reset                     the next access after a read of ``ERR_LOG`` cut at APB cycle
                                                       2, a read of ``PKT_DROP``, never completes: ``APB access to
                                                       018 did not complete``
``apb_pready`` loaded from ``respond`` in the reset    ``apb_pready not low in the APB reset``, once in the pass of
                                                       each of the 16 kinds (16 mismatches)
=====================================================  ==============================================================

The first fault sets the request flag at the reset's first edge when the
read is cut in ``ACCESS_SNAPSHOT`` just before its request, and the next
snapshot read then waits for a request that is never sent. The second shows
when the reset's first edge meets a cycle in which the block would respond.
