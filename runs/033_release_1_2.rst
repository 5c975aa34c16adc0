.. ============================================================================
.. 033_release_1_2.rst : run 033, release 1.2 from a clean clone
.. ============================================================================

=====================================================
Run 033: release 1.2, one make signoff from a clone
=====================================================

1. What Was Run
===============

Run 033 is ``make signoff NUM_CORES=8`` in a fresh clone of commit 270e2b2,
with an empty build folder and an empty ``HOME``, started at 00:46:15 and
ended at 04:20:15 (213 min 59 s). The target builds every stage from
synthesis to GDS, the timing ECO and the VT swaps among them, then runs
``signoff run signoff/rusel_lpd.toml --record`` and ``make own-checks``.
It exited 0. In the same build folder, ``signoff run --release``, ``make
views``, ``make check-views`` and ``make integration-report`` ran afterwards
at the same commit.

Every file that the flow, the views and sign-off read at 270e2b2 equals its
copy at bfd7137, the commit of run 031. Run 031 had been built in a working
copy, with ``make swap`` added after its first sign-off, so run 033 is the
first run of release 1.2 that follows the requirements' definition of
sign-off.

2. Stages
=========

The stage times below are read from the log files' last writes.

=================================  ============  =========
Stage                              Time          Ended
=================================  ============  =========
Synthesis                          about 1 min   00:47
Floorplan                          about 2 min   00:49
Placement and clock tree           about 18 min  01:07
Global route                       about 15 min  01:22
Detailed route                     about 60 min  02:22
Timing ECO, extraction and repair  about 3 min   02:25
ECO route, attempts 1 and 2        about 87 min  03:51
VT swaps                           about 2 min   03:53
Final report and GDS               about 6 min   03:59
Sign-off (``--record``)            about 16 min  04:15
Own checks                         about 5 min   04:20
=================================  ============  =========

The run took the same course as run 031. The timing ECO started from setup
-4.8 ps and hold -6.8 ps and inserted 470 hold buffers. The ECO route's first
attempt stopped on DRT-1231 at the same pin, and the retry ended at the
same last count:

.. code-block:: text

   [ERROR DRT-1231] Pin u_egress.skid_beat\[0\]\[201\]$_DFFE_PP_/SI does not have access point
   [INFO FLW-0973] attempt 1: wires of clknet_leaf_185_link_clk_regs removed (...)
   [WARNING FLW-0991] detailed route ended attempt 2 with 627 markers in the router's count, ...
   setup at SS before the swaps: -5.3 ps
   setup at SS after the swaps: 18.5 ps, 12 cells swapped
   hold at FF after the swaps: 5.2 ps

The swaps gave the same twelve cells their SLVT masters. The final DEF,
the final netlist and the scan chains are byte-identical to run 031's. The
database and GDS files differ in bytes, as they did between runs 031 and
032 after global routing.

3. Sign-off and Own Checks
==========================

.. code-block:: text

   SIGNOFF PASS rusel_lpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own-checks: PASS

Every one of sign-off's 94 figures equals run 031's except the RTL
simulation time (1.58 s against 1.42 s), so ``--record`` wrote
``runs/signoff.csv`` with the values it already held. The table below gives
the main figures.

============================  ==========================================
Figure                        Run 033
============================  ==========================================
Setup SS / TT / FF (ps)       +18.5 / +156.3 / +205.5
Hold SS / TT / FF (ps)        +12.6 / +11.6 / +5.2
Routing (sign-off)            0 violations
DRC                           0 (102,678 stock markers, not judged)
Utilization                   54.21%
Placed cells                  45,578 (37,885 synthesized)
Wire length                   433,689 um
Clock-pin slew, port skew     47.4 ps, 24.0 ps
Static drop                   1.93% (VSS), 1.83% (VDD)
Power at TT                   176.1 mW
Coverage                      100% lines, 99.4% branches
Mutants                       29 of 30, 20 of 20 control
============================  ==========================================

The own checks gave the figures of run 031: 16 chains (514 flops in chains
0 to 13, 502 in chain 14, 119 in chain 15), ``rx_active`` from link cycle
142 with no unknown control output, SLVT share 5.1%, six layers within 8%
of RC correlation, stage margins met at 98.1% and 97.7% (79.7 and 45.1 ps
needed), flops within 68.5 ps and port registers within 24.2 ps of their
mean on the final layout, and 18 of 18 floorplan checks.

4. Release Check and Views
==========================

``signoff run signoff/rusel_lpd.toml --release`` on the same build and
commit passed, with the lock check (3 of 3) and the record check (17 of 17)
among its checks:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rusel_lpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views`` (6.0 min) and ``make check-views`` (2.9 min), with 4
threads beside the release check, passed every check, and the manifest
names commit 270e2b2. The views equal run 031's apart from the paths and
dates in their comment lines, and both netlists are byte-identical. ``make
integration-report INTEGRATION_RUN="run 033"`` wrote the tables of run 031
again, with only the paths in their headers changed, so the integration
notes' figures hold for run 033.

At 18ef18e, which adds the bench test ``cut_access`` and changes no file
that the flow or the views read, ``signoff run signoff/rusel_lpd.toml`` on
the same build passed as well:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 166 s
   PASS  gatesim      24 of 24 items passed, 846 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rusel_lpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

5. Layout
=========

.. image:: 033_release.png

The final layout (``6_final.def``), drawn by ``flow/layout_image.py``. The
picture is the same file as run 031's, since the DEF is.

6. What Remains
===============

- The ECO route's first attempt still stops on DRT-1231 at the same pin,
  and the retry costs about 45 minutes. The router's last count (627) is
  reported, not judged.
- Only one clean clone was built, at 8 threads. Run 031 and run 033 agree
  on every output that is compared above, which shows the flow repeats at
  that thread count on this machine, not at another.
