.. ============================================================================
.. 030_eco_proven.rst : run 030, release 1.1's ECO on run 027's layout
.. ============================================================================

=================================================================
Run 030: release 1.1's ECO on run 027's final database, proven
=================================================================

1. What Was Run
===============

The ECO stages ran on run 027's final database in a build folder of their
own, at 4 threads, while the scripts were being fixed. ``make eco-diff`` ran
at ad77f2b, ``make eco-logic eco-logic-check eco-place`` at 9a58283, and
``make eco-route`` with the release rule of the ECO document, section 4.1,
which landed as 832d662. The repair was developed in three trials on the
routed database. Its last trial is the repair script of 6f00808, run by hand
with the stage's own commands (session, route, extraction, timing in both
modes at SS and FF, comparison). ``make eco-finish`` then ran at 52c2ae1,
and sign-off of ``signoff/rusel_lpd_eco1.toml`` and the ECO's own checks
followed on that layout, with ``build/`` pointing at the run's folder.

2. Logic
========

The difference, with each proof's counterexample and 63 patterns near it,
was proven in its second round, in 12 minutes and 1.7 GB:

.. code-block:: text

   logic_diff: proof 1: 19379 points, 19361 proven, 18 unproven, 0 only in the patched netlist, 0 only in the patched base
   logic_diff: round 1 leaves 18 points unproven, 18 counterexamples and 1134 of their neighbours added, 0 reused nets in their fan-in now suspect (0 in all)
   logic_diff: proof 2: 19379 points, 19379 proven, 0 unproven, 0 only in the patched netlist, 0 only in the patched base
   [INFO FLW-1218] logic patch: 168 new gates, 3 new flops, 101 cells left without load, 22 nets touched
   logic_equiv: 19379 points, 19379 proven, 0 unproven, 0 only in gold, 0 only in gate
   eco-logic-check: PASS

The last two lines are ``eco-logic-check`` on the patched database. The 18
points are those that failed the check in run 029, which shows the check
failing on a wrong patch. The first round's patch had the 1.0 net
``_20544_`` in the fan-in of every open point, equal to the needed function
on all random patterns and different on the counterexample. The patch is
described in the ECO document, section 2.

3. Placement and Route
======================

``eco-place`` took 2 min 41 s. It placed the 171 new cells in fill sites,
removed 209 fill cells and moved no cell of release 1.0. The new flops
joined chain 15 at positions 25 and 115 (117 to 119 flops) and chain 2 at
position 168 (514 to 515 flops), on the leaf nets ``clknet_4_3__leaf_apb_pclk``,
``clknet_4_6__leaf_apb_pclk`` and ``clknet_leaf_300_link_clk_regs``.

The route released 227 held nets that cross a new cell and routed them with
the 325 changed nets. Its only attempt ended at 0 in the router's count:

.. code-block:: text

   [INFO FLW-1157] 227 held nets cross the footprints of 171 new cells and are released
   [INFO DRT-0199]   Number of violations = 1656.
   [INFO DRT-0199]   Number of violations = 313.
   [INFO DRT-0199]   Number of violations = 213.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-1154] 552 nets routed, 46363 other nets equal to the start

The stage took 28 min 44 s with its local check, whose three markers are
discussed in the ECO document, section 4.3.

4. Timing Repair
================

The routed ECO broke 154 setup endpoints at SS in ``func``, down to
-57.3 ps. The worst paths carried no new cell. New cells far away hung on
start nets near critical flops: ``u_header_check.occupied[0]`` went from
1.9 to 11.0 fF and 68 to 112 ps, and ``_57091_`` from 1.9 to 18.9 fF. The
new class-4 logic of the ring entries was also slower than release 1.0's
(-26.2 ps against +50.3 ps).

The flow's ``repair_timing``, allowed to size only new cells, made no
progress and then crashed in ``dbInst::swapMaster`` through the global
router's callback. The repair was rewritten (ECO document, section 3) and
tried three times on the routed database, as the table below shows.

=====================================================  ===============
Repair                                                 Worst SS setup
                                                       (ps)
=====================================================  ===============
None (routed ECO)                                      -57.3
BUFx4f on each start net, 9 new cells to SLVT          -7.7
BUFx4 fed from the start net's strongest buffer        -0.0
BUFx4 fed from its buffer with the most slack          +4.2
=====================================================  ===============

Only the last trial was timed in both modes and compared endpoint by
endpoint. The second trial rerouted the buffer's own start net, which lies on the
worst path, and added 3.8 ps of wire to it. The last trial added 12
buffers and set 9 new cells to SLVT, and its route of 31 changed and 31
released nets ended at 0 after four iterations (407, 51, 21, 0). Its
timing against run 027's is given below.

.. code-block:: text

   mode   corner check        start        eco   broken
   func   SS     setup          3.1        4.2        0
   func   SS     hold          11.8       12.1        0
   func   FF     hold           8.6        8.6        0
   shift  SS     setup       5007.8     5008.1        0
   shift  SS     hold          11.8       12.1        0
   shift  FF     hold           8.6        8.6        0
   eco_compare: 0 endpoints broken by the ECO

Its buffers carry the names ``eco_iso_*``, which 52c2ae1 changed to the
ECO's prefix, so the picture marks only the 171 cells of the logic patch.

5. Finish and Sign-off
======================

``eco-finish`` added 354 fill cells around the new cells and wrote
``6_final.odb`` and ``6_final.gds`` through the flow's own report and GDS
steps.

``signoff run signoff/rusel_lpd_eco1.toml -j 6`` (10:57 to 11:25) passed 27
checks and failed three, all in the configuration, not the layout:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 230 s
           fail listed: 1 frozen.except names that match no change: FILLER_*
   FAIL  crossings    7 of 8 items passed, 421 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: eco1_u_regs.u_enable.destination_data[7] (apb_pclk) to eco1_u_regs.wr_part_sparse (link_clk). ...
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL rusel_lpd_eco1 (not signed off): 27 passed; failed: crossings, frozen, record; not applicable: antenna, rebuilt, levels, faults

Sign-off does not count removed and refilled fill as a change of placement,
so ``FILLER_*`` matched nothing and was taken out of the exceptions (969a4af).
The new bit 7 of the held word carries the ECO's prefix, which the block's
entry for the held words does not match, so it got an entry of its own
(420e66b). With both, ``--only crossings`` passed 9 of 9 and ``--only
frozen,goals`` passed frozen 7 of 7 and measured the goals' figures. The
record check needs a ``--record`` run, which the release run makes.

The figures of this run are in the table below, with run 027's.

==============================  ===========  ===========
Figure                          Run 027      Run 030
==============================  ===========  ===========
Setup, SS / TT / FF (ps)        3.1 / 150.2  4.2 / 149.6
                                / 212.0      / 212.0
Hold, SS / TT / FF (ps)         11.8 / 13.8  12.1 / 13.8
                                / 8.6        / 8.6
Port skew (ps)                  46.2         45.9
Placed cells                    45,464       45,647
Utilization                     54.17%       54.23%
Router violations (sign-off)    0            0
IR drop                         1.93%        1.93%
Power at TT (mW)                176.7        176.7
Cells added / removed / moved   -            183 / 0 / 0
Nets rerouted                   -            596
==============================  ===========  ===========

Gate-level simulation (24 items), the comparison of the final netlist with
the patched RTL, DRC on 69 of 345 windows, LVS, bench, coverage (100% of
lines, 99.4% of branches) and mutants (29 of 30 and 20 of 20) passed. The
ECO's own checks passed on this layout: scan shift through all 16 chains
(chain 2 now 515 flops, chain 15 119), four-state reset (1,000 link and 94
APB samples, ``rx_active`` from link cycle 142, as in release 1.0), SLVT
share 4.3%, the floorplan check (18 of 18), RC correlation (6 layers within
8%) and the clock report, whose figures equal release 1.0's but for the
port registers (46.6 against 46.7 ps).

.. code-block:: text

   base:
   CLOCK final slew_ss 53.1 ungated 324.5/349.2/396.6 gates 321.8..376.8 sram 317.0/336.1/376.0 flops_skew 79.5 port_worst 46.7 port_over35 17 port_over47 0
   eco1:
   CLOCK final slew_ss 53.1 ungated 324.8/349.3/396.6 gates 321.8..376.8 sram 317.0/336.1/376.0 flops_skew 79.5 port_worst 46.6 port_over35 17 port_over47 0

6. Not Run
==========

The repair ran by hand, not through ``make eco-repair``, and its route's
local check was not run. The four-state reset check ran by its script, not
through ``make eco-reset-x``, since that target rewrites the patched copy
that sign-off was reading. Views and the integration report were not
written for this layout. The release run repeats every stage through make
from a clean clone.
