.. ============================================================================
.. 028_release_base.rst : run 028, release 1.1's run
.. ============================================================================

=====================================================================
Run 028: release 1.1's run from a clean clone
=====================================================================

1. What Was Run
===============

Release 1.1's run was made in two parts, since building release 1.0's
database took from 3 to 5.7 hours and the ECO, its sign-off and its checks
follow. The first part is ``make base NUM_CORES=8`` from a clean clone of
b4637b5 in a folder other than run 027's, started at 01:45: release 1.0's
flow from a clean build to its final database, then ``make check-identity``.
Release 1.0's flow files at b4637b5 are those of 4a3dc6d. The second part
went on in the same build folder (Sections 3 to 5), with the clone brought
up to each commit before the stages that ran at it. Other work ran on the
machine during both parts: the ECO's development runs, the bench and mutant
runs of the patched copy, and CI.

2. Stages
=========

The stages ran as in run 027 and gave the same files up to the clock tree,
checksum for checksum. From the global route on, the databases differ from
run 027's in their checksums but not in their layout (ECO document,
section 6): the DEF of ``5_4_eco_grt.odb``, the timing ECO's input to its
route, is byte-identical to run 027's.

The stage times and ends are given in the table below.

=================================  ================  =========
Stage                              Time              Ended
=================================  ================  =========
Synthesis                          2 min 8 s         01:47
Floorplan                          about 5 min       01:53
Placement (global 7 min 20 s)      about 20 min      02:10
Clock tree                         16 min 36 s       02:26
Global route                       25 min 53 s       02:52
Detailed route                     2 h 4 min         04:57
Timing ECO, placement and repair   4 min             05:01
ECO route, attempt 1               about 1 h 15 min  06:17
ECO route, attempt 2               cut short         -
Timing ECO again (second part)     5 min             07:25
ECO route, attempt 1 and 2         2 h 15 min        09:40
Final report and GDS               6 min             09:46
=================================  ================  =========

The timing ECO gave the same figures as in run 027, and its route stopped
on DRT-1231 at the same pin, with the same count of 592 markers when it
stopped:

.. code-block:: text

   [INFO FLW-0961] routed, worst of both corners:
   worst slack max -3.2
   worst slack min -4.0
       Completing 70% with 592 violations.
   [ERROR DRT-1231] Pin u_header_queue.g_head\[1\].entry\[120\]$_DFF_P_/SI does not have access point

The second attempt was cut short before it ended. The second part redid the
timing ECO from its extraction (Section 3).

3. Identity
===========

The first part was cut short while the
second attempt of the timing ECO's route was running. The second part went
on in the same build folder after the clone was brought up to b469a43, whose
release 1.0 flow files are those of 4a3dc6d. ``make final NUM_CORES=8``
redid only the timing ECO, which the first part had not finished: its
extraction and repair (07:20 to 07:25) and its route, whose first attempt
stopped on DRT-1231 at the same pin and whose second attempt ended at 09:40
with the router's last count at 592, as in run 027. ``make check-identity``
then passed at 09:46:

.. code-block:: text

   PASS  COMPONENTS: 122961 statements
   PASS  NETS: 46760 statements
   PASS  LAYOUT: 173734 statements
   layout_digest: PASS, 0 section(s) differ from runs/027_layout.digest

The final database's checksum is a7d0bc2e, against run 027's b45a2ce9, for
the reason given in the ECO document, section 6. The GDS files differ in
their checksums too (23dda97a against df492c79), and were not compared.

4. ECO
======

The ECO ran in the same build folder through make, stage by stage, as the
fixes of its scripts landed, with the clone brought up to each commit
before the stage. The table below gives each stage's commit and times.

=============================================  =======  ==============
Stages                                         Commit   Time
=============================================  =======  ==============
``eco-source``, ``eco-synth``                  ad77f2b  08:20 to 08:23
``eco-diff``, ``eco-logic``,                   832d662  10:08 to 10:40
``eco-logic-check``, ``eco-place``
``eco-route``                                  6f00808  10:40 to 11:12
``eco-repair``, ``eco-finish``,                420e66b  11:12 to 11:47
``eco-summary``
Sign-off with ``--record``                     969a4af  11:47 to 12:08
=============================================  =======  ==============

The scripts that these stages run did not change between the commits, apart
from the sign-off configuration (420e66b and 969a4af) and the repair
cells' prefix (52c2ae1), which came before the repair. Every stage gave the
figures of run 030: the same logic patch (proven in the second round), the
same placement and chains, the same route (1,656, 313, 213, 1 and 0 markers
with 227 nets released), 154 endpoints broken by the route and none after
the repair:

.. code-block:: text

   mode   corner check        start        eco   broken
   func   SS     setup          3.1        4.2        0
   func   SS     hold          11.8       12.1        0
   func   FF     hold           8.6        8.6        0
   shift  SS     setup       5007.8     5008.1        0
   shift  SS     hold          11.8       12.1        0
   shift  FF     hold           8.6        8.6        0
   eco_compare: 0 endpoints broken by the ECO

Both routes ended at 0 in the router's count on their only attempt. Their
local checks each listed 5 markers that release 1.0's layout lacks in the
same areas, and at the scripts of this run no new marker failed the stage.
The five were not classified by rule and layer. Their marker files were in
the run's build folder, which was not kept, so it is not known whether they
all fall in the classes that the local check now lists without failing
(spacing of one net, corner spacing on M2, end-of-line keep-out on M3; ECO
document, sections 4.1 and 4.3). The check as it now stands would fail the
stage on a marker of any other class. Sign-off's routing check counts 0 on
the final layout, and LVS passes.
``eco-summary`` failed first on 245 rerouted nets whose pins equal the
start's: the nets that the routes released, and six that were routed while
new loads hung on them, which the repair's buffers took off again. The
summary now accepts nets that a route of the ECO lists, and still fails on
any other (d9dec58). Run again at d9dec58, it passed:

.. code-block:: text

   eco_summary: cells added 183, removed 0, moved 0, resized 0; fill removed 228, added 354
   eco_summary: 337 nets with changed pins, 582 nets rerouted, 245 of them listed only by a route, 0 rerouted without a change or a listing, 16 nets removed

5. Sign-off
===========

``signoff run signoff/rusel_lpd_eco1.toml -j 8 --record`` gave SIGNOFF
PASS, 28 passed, and its figures went into ``runs/signoff.csv`` (b604d66).
The clone had no locked copy beside it, so the lock check had nothing to
compare in this run. ``--release`` then ran from b604d66 with the locked
copy beside the clone (12:09 to 12:28) and gave SIGNOFF PASS, 30 passed,
the lock check (2 of 2) and the record check (17 of 17 figures) among them.
The record run's lines are below.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 228 s
   PASS  crossings    9 of 9 items passed, 203 s
   PASS  equiv        6 of 6 items passed, 290 s
   PASS  routing      6 of 6 items passed, 818 s
   PASS  gatesim      24 of 24 items passed, 1076 s
   PASS  drc          3 of 3 items passed, 1221 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS rusel_lpd_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The figures against run 027's are given in the table below.

==================================  =====================  =====================
Figure                              Run 027 (1.0)          Run 028 (1.1)
==================================  =====================  =====================
Setup, SS / TT / FF (ps)            3.1 / 150.2 / 212.0    4.2 / 149.6 / 212.0
Hold, SS / TT / FF (ps)             11.8 / 13.8 / 8.6      12.1 / 13.8 / 8.6
Port skew (ps)                      46.2                   45.9
Clock-pin slew at TT (ps)           47.6                   47.6
Synthesized / placed cells          37,641 / 45,464        38,206 / 45,647
Utilization                         54.17%                 54.23%
Router violations (sign-off)        0                      0
IR drop, worst rail                 1.93%                  1.93%
Power at TT (mW)                    176.7                  176.7
Cells added / removed / moved       -                      183 / 0 / 0
Nets rerouted                       -                      596
==================================  =====================  =====================

The ECO's own checks passed on its layout: scan shift through all 16 chains
(chain 2 now 515 flops, chain 15 119), four-state reset (1,000 link and 94
APB samples, ``rx_active`` from link cycle 142), SLVT share 4.3%, the
floorplan check (18 of 18) and RC correlation (6 layers within 8%). The
clock report on both final layouts reads:

.. code-block:: text

   base: CLOCK final slew_ss 53.1 ungated 324.5/349.2/396.6 gates 321.8..376.8 sram 317.0/336.1/376.0 flops_skew 79.5 port_worst 46.7 port_over35 17 port_over47 0
   eco1: CLOCK final slew_ss 53.1 ungated 324.8/349.3/396.6 gates 321.8..376.8 sram 317.0/336.1/376.0 flops_skew 79.5 port_worst 46.6 port_over35 17 port_over47 0

``make eco-views`` (11:53 to 12:03) wrote the 13 views of the ECO's layout
into ``build/views_eco1``. Its manifest names d9dec58 and the final
database's checksum (ccd86d31...). ``make eco-check-views`` passed every
check: LEF, pins, supply pins, keep-out and M9 access, each Liberty's
ports, corner and port arcs within 0.01 ps of the block's own timing, and
both SDC files. The layout picture is ``runs/028_release.png``.

6. Not Run
==========

A second clean clone in another folder, to show the identity check once
more, was not built. ``make eco-integration-report`` was not run, so the
port timing of the integration notes is release 1.0's. The stages ran at
several commits rather than as one ``make signoff``; the scripts of each
stage did not change after it ran, except the summary, which ran again.
