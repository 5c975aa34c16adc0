.. ============================================================================
.. 031_release_1_2.rst : run 031, release 1.2's layout
.. ============================================================================

=========================================================
Run 031: release 1.2's layout, the whole flow on new RTL
=========================================================

1. What Was Run
===============

Release 1.2 holds release 1.1's change in ``rtl/`` and ``tb/`` and mends the
first APB access after an APB reset in ``lpd_regs`` (b6fe505). In release
1.1 an access that failed answered in its first cycle without waiting for
the link copy of the enables, so after an APB reset it could complete while
the link copy still held the value of before the reset, and a ``WR_REQ``
that arrived 2.75 ns after ``apb_pready`` was dropped with class 1. Such an
access now waits in ``ACCESS_SETTLE`` and answers with the error there, and
a snapshot read sends its request only once the link copy is settled. The
bench test ``first_access`` (4fc31b3) fails on release 1.1's RTL in 20 of
its 35 cases and passes on release 1.2's (verification plan, section 7).

A functional ECO on release 1.1's database was not chosen, since that
database would first have to be rebuilt from release 1.0's (about 5 h) and
release 1.1's ECO run on it. Run 031 is ``make final NUM_CORES=8`` in a
working copy whose RTL and flow files were those of b6fe505, started at
20:04 in its own build folder, then the stage ``make swap`` added at 7336c19
(Section 3), ``make final`` again, and at 7336c19 and bfd7137 the sign-off
runs, ``make own-checks``, ``make views`` and ``make check-views`` on the
same build. A clean clone of 4fc31b3 (run 032, flow files equal to
b6fe505's) was taken through the clock tree and global route at 8 threads:
its synthesized, floorplan, placed and clock tree databases and its scan
chains have the same checksums as run 031's, and the DEF and route guides of
its global route database are byte-identical to run 031's, while the
database files differ. Run 032 stopped there, since two detailed routes of
this block exceed the machine's memory.

2. Stages
=========

=================================  ============  =========
Stage                              Time          Ended
=================================  ============  =========
Synthesis                          1 min         20:05
Floorplan                          about 2 min   20:06
Placement                          about 7 min   20:13
Clock tree                         7 min 40 s    20:21
Global route                       11 min 25 s   20:33
Detailed route                     56 min 41 s   21:29
Timing ECO, extraction and repair  about 3 min   21:32
ECO route, attempt 1               37 min        22:09
ECO route, attempt 2               42 min        22:51
Final report and GDS               about 3 min   22:54
=================================  ============  =========

Synthesis gave 37,885 cells (release 1.0: 37,641). Placement and the tree
met their stage margins (Section 5). The global route ended with setup
+13.95 ps at SS and no overflow, and detailed routing with 0 markers. The
timing ECO started from setup -4.8 ps and hold -6.8 ps on the extracted
layout and repaired it as in run 027:

.. code-block:: text

   [INFO FLW-0961] routed, worst of both corners:
   worst slack max -4.8
   worst slack min -6.8
   [INFO FLW-0977] 4 leaf clock nets split, 0 clock buffers sized up
   [INFO RSZ-0032] Inserted 470 hold buffers.
   [INFO FLW-0961] repaired before legalizing, worst of both corners:
   worst slack max 16.3
   worst slack min 10.0
   [INFO FLW-0962] 823 new, 37 resized and 7 moved cells; 1718 nets changed, 895 of them still had wires

The ECO route's first attempt stopped in its third iteration on DRT-1231, at
the SI pin of ``u_egress.skid_beat[0][201]`` (in runs 024 to 028 it was a
flop of the header queue). The retry removed the wires of that flop's four
nets and ran 30 iterations: 6,106, 1,437, 1,258, 635, then 628 and from the
23rd on 627, which FLW-0991 reports as the router's last count and
sign-off's routing check finds none of (ECO document, section 7.2).

3. Sign-off and the VT Swaps
============================

The first sign-off of the final layout failed on setup alone:

.. code-block:: text

   FAIL  slack        41 of 42 items passed
   setup/func/SS -0.005316 ns (at least 0), u_header_check.occupied[0]$_SDFF_PN0_/QN
     to u_tag_xbar.bank[12].u_bank.tag_end[12]$_DFF_P_/D; 2 of 18536 endpoints miss, by 0.009191 ns in all
   SIGNOFF FAIL rusel_lpd (not signed off): 27 passed; failed: slack

The path runs from ``occupied[0]`` through three buffers of placement's
repair and twelve gates, eight of them RVT, to the tag end flops of bank
12. The timing ECO's repair had ended at +16.3 ps worst setup with the
changed nets estimated, and the route of those nets took the rest. The flow's own extraction of the
routed database gave the same -5.3 ps as sign-off's. The stage ``make swap``
(flow document, section 10.4) gives every cell on a path below 10 ps at SS
the SLVT flavour of its master, whose footprint, pins and metal shapes are
the same (the LEF macros differ only in their VT implant layers), so no
wire changes, and then checks hold at FF:

.. code-block:: text

   setup at SS before the swaps: -5.3 ps
   round 1: place10665 BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
   round 1: _42913_ AND2x2_ASAP7_75t_R -> AND2x2_ASAP7_75t_SL
   ...
   setup at SS after the swaps: 18.5 ps, 12 cells swapped
   hold at FF after the swaps: 5.2 ps

Its hold check failed, as it should, on the routed database before the
timing ECO (-6.8 ps at FF). ``make final`` then wrote the final layout
again, and the sign-off with ``--record`` at 7336c19 passed:

.. code-block:: text

   SIGNOFF PASS rusel_lpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   --release: SIGNOFF PASS rusel_lpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The table below compares the two sign-off runs. Only the setup figure at SS
moved, since the swaps changed no wire and hold paths through the swapped
cells kept their slack.

============================  ====================  ==========================
Figure                        Before the swaps      Run 031
============================  ====================  ==========================
Setup SS / TT / FF (ps)       -5.3 / +156.3 /       +18.5 / +156.3 / +205.5
                              +205.5
Hold SS / TT / FF (ps)        +12.6 / +11.6 / +5.2  +12.6 / +11.6 / +5.2
Routing (sign-off)            0 violations          0 violations
DRC                           0 (102,678 stock      0 (102,678 stock markers)
                              markers)
Utilization                   54.21%                54.21%
Wire length                   433,689 um            433,689 um
Clock-pin slew, port skew     47.4 ps, 24.0 ps      47.4 ps, 24.0 ps
Static drop                   1.93%                 1.93% (VSS), 1.83% (VDD)
Power at TT                   176.1 mW              176.1 mW
Coverage                      100%, 99.4%           100% lines, 99.4% branches
Mutants                       29 of 30, 20 of 20    29 of 30, 20 of 20
============================  ====================  ==========================

4. Own Checks
=============

``make own-checks`` passed on the final layout after the swaps: scan shift
through 16 chains (514 flops in chains 0 to 13, 502 in chain 14 and 119 in
chain 15), no unknown control output after reset (1,000 link and 94 APB
samples, ``rx_active`` from link cycle 142, as in release 1.0), SLVT share
5.1%, RC correlation (6 layers within 8%), the cell count, the clock report
and the floorplan check (18 of 18, utilization 54.21%). The stage margins
set from run 019 are confirmed again:

.. code-block:: text

   stage   margin ps        met    missing      needed ps  result
   place       121.0      98.1%          0           79.7  PASS
   cts          72.0      97.7%          0           45.1  PASS
   CLOCK cts slew_ss 54.0 ... flops_skew 25.5 port_worst 12.4 port_over35 0 port_over47 0
   CLOCK final slew_ss 54.8 ... flops_skew 68.5 port_worst 24.2 port_over35 0 port_over47 0

The port registers lie within 24.2 ps of their mean (release 1.0: 46.7 ps),
so the clock tree of this run leaves the room that release 1.0's lacked.

5. Views
========

``make views`` and ``make check-views`` ran at bfd7137, beside the release
run of sign-off, with documents uncommitted in the working copy, so the
manifest names "bfd7137 with uncommitted changes"; no script or input of
the views was among them. ``make check-views`` passed every check: LEF
pins (798 ports), pin order, each Liberty's ports and corner, the port
arcs at each corner within 0.01 ps of the block's own timing, and both SDC
files.

``make integration-report INTEGRATION_RUN="run 031"`` gave every interface
positive slack at every corner. The least are 39.7 ps of setup at SS on
``fab_ready`` (release 1.0: 28.8 ps) and 9.4 ps of hold at FF on the
``rx_`` inputs. The mean register arrival of ``link_clk`` is 327.5 ps at
SS, 245.5 ps at TT and 198.9 ps at FF. Its tables are those of the
integration notes, sections 4 and 5.

6. Layout
=========

.. image:: 031_release.png

The final layout (``6_final.def``), drawn by ``flow/layout_image.py``:
macros, standard cells and the keep-out at the north-east corner. The
macros, pins and supply grid are those of release 1.0.

7. What Remains
===============

- Run 031 was built in a working copy, with the stage ``make swap`` added
  and run after the first sign-off, not by one ``make signoff`` from a clean
  clone. Run 032 holds it to the committed files up to the global route.
- The ECO route's first attempt stopped on DRT-1231 at a new pin, and the
  retry cost 42 min. Its cause in the router is not found, and the router's
  last count (627) is reported, not judged.
- The swap margin of 10 ps is taken against the flow's extraction, which
  gave sign-off's figure on this path; other paths were not compared.
- The snapshot-read part of the mend is not shown to be needed by a test:
  on release 1.1's RTL a first read of ``ERR_LOG`` completed after the
  refresh in every case tried.
- An APB reset that cuts an access short is still not simulated.
