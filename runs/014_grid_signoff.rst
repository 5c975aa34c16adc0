.. ============================================================================
.. 014_grid_signoff.rst : full run with the grid for bump supply
.. ============================================================================

===============================================
Run 014: Sign-off Run with the Bump Supply Grid
===============================================

``make signoff NUM_CORES=8`` was started on a clean clone of commit 9d36296.
Against run 011 it carries the grid of run 013's fourth variant (M8 and M9
2.0 um wide at a 5 um pitch, M7 at 5.4 um, M5 at 1.35 um), bump columns
found by distance, scan chains regrouped by clock leaf after the tree, setup
repair aimed 20 ps above zero at the tree and at global routing, and the
ECO's don't-use list and 10 ps setup margin.

Detailed routing took 3 h 06 min, twice run 011's, so the run was stopped
once it had written the routed database (4 h 18 min after the start), before
its ECO. The ECO of that commit would have routed every net again, and the
ECO scripts had changed since (commit 74e8f2e). The routed database then went
through the flow's ``finish``, ``signoff run signoff/rusel_lpd.toml -j 8
--record`` and ``make own-checks`` in the same folder. The ECO of commit
09bca0d was tried on a copy, through its repair and global route only.

.. image:: 014_grid_signoff.png

1. Flow
=======

The stages are listed below with their results.

=====================================  ======================================================
Step                                   Result
=====================================  ======================================================
Placement                              setup +1.4 ps, hold -1.1 ps (ideal clocks)
Clock tree                             mean flop arrival 311.1 ps, SRAM clock pins 286.8 to
                                       374.9 ps; scan regrouped (5,386 leaf changes along the
                                       chains to 1,551); repair to +20.5 ps setup, 2,152 hold
                                       buffers (1,928 endpoints, run 011: 6,301), 11 min
Global route                           0 overflow, 522,256 um (run 011: 485,954); setup
                                       repair to +20.0 ps, then hold repair from -68.3 ps on
                                       1,374 endpoints to +4.9 ps, which left setup at
                                       -5.3 ps; 36 min
Detailed route                         19,694, 3,292, 2,253, 100, 42, 38, 38, 0 violations;
                                       3 h 06 min (run 011: 13,368 after the first pass,
                                       1 h 35 min)
Final                                  setup -33.3 ps in the flow's report, GDS written
=====================================  ======================================================

The first pass of detailed routing left 2,219 M3 spacing markers against
703 in run 011, and more end-of-line and cut-spacing markers on M2 to V4. The
M2 to M5 via stacks every 1.35 um along every rail take M3 and M4 tracks
throughout the logic, and the first pass laid 442,422 um of wire against
402,992 um.

2. Sign-off
===========

.. code-block:: text

   SIGNOFF FAIL rusel_lpd (not signed off): 24 passed; failed: ir, slack, clocks, electrical
   fail setup/func/SS: -0.033314 ns, u_header_check.queue_empty$_SDFF_PN1_/QN to
        u_header_check.head[0][174]$_DFF_P_/D; 82 of 18530 endpoints miss, by 0.9043 ns
   fail hold/func/FF: -0.007295 ns, u_tag_xbar.bank[12].u_bank.tag_end[13]$_DFF_P_/QN to
        u_tag_xbar.bank[13].u_bank.forward_row[24]$_DFF_P_/SI; 40 of 18525 endpoints miss
   fail slew/func/TT: 98 pins over; worst place7923/A 0.3534 ns (at most 0.32)
   fail port_skew/func/SS/link_clk: 0.085433 ns (at most 0.04705),
        u_egress.skid_beat[1][204]$_DFFE_PP_/CLK at 0.3931, mean 0.3076; 741 of 1431 over
   fail slew/func/TT: 94.221 ps (at most 60), u_tag_xbar.bank[13].u_bank.tag_busy$_SDFF_PN0_/CLK;
        4 of 7818 pins over
   fail pending/drop/*: nothing fails under the pending row rusel_lpd:ir:drop/*

The static drop from the bumps is now 1.29% on ``VDD`` (9.0 mV) and 2.02%
on ``VSS`` (14.1 mV), within the 2.5% limit, where run 011 read 12.99% and
14.73%. The study of run 015 had predicted 1.52% and 2.45% for this grid.

The grid's cost in routing shows in every other miss, against run 011 before
its ECO (setup -30.0 ps, hold -5.8 ps, 0 slew misses, port registers within
40.1 ps, clock-pin slew 61.3 ps).

- Slew: 98 signal pins over 320 ps at TT (91 at SS, 142 at FF), where the
  global-route estimates that repair worked from were 15% under the limit.
- Port registers: the register tree that carries the ungated flops (the
  tree builder's ``link_clk_regs``, behind ``delaybuf_13_link_clk`` and
  ``clkbuf_regs_0_link_clk``) reached the egress port registers at 393.1 ps,
  85.4 ps after the mean, and 741 of the 1,431 port registers lie more than
  47.05 ps from it.
- Setup: the worst paths start on that tree and end on gated trees, which
  arrive earlier. The worst path launches at 346.8 ps and captures at
  257.0 ps behind ``u_header_check.u_head_gate``, so it loses 89.8 ps to
  clock skew.
- Clock-pin slew: 94.2 ps at ``tag_busy`` of tag bank 13, on a leaf of the
  register tree whose seven flops lie 92 um from their buffer.

Passed: lock, placement, size, structure, design, grid, equiv, crossings,
lvs, coverage, parasitics, corners, bench, power, macros, exceptions,
constrained, sdc, gatesim, routing, mutants, drc, rtl, goals. DRC reports 0
violations beyond the stock block's classes (164,442 stock markers, against
37,260 in run 011, from the denser grid). ``ir`` failed only on its pending
row, which is removed. Other figures: 48,273 placed cells, 6,631.9 um2 of
cell area, 53.4% utilization, 439,969 um of signal wire and 530,029 vias,
175.8 mW at TT (154.3 mW of it macros), mean clock arrival 307.6 ps at SS.
The figures are recorded in ``runs/signoff.csv``.

3. ECO repair on run 014's database
===================================

The ECO of commit 09bca0d (the wires of unchanged nets kept, and leaf clock
nets split above 60 ps at SS) ran on a copy of the routed database through
its extraction and repair, not through routing:

.. code-block:: text

   FLW-0961 routed: worst slack max -33.3, min -17.7, tns max -904.3
   FLW-0972 5 leaf clock nets over 60.0 ps at the slow corner
   FLW-0976 clknet_5_15_0_link_clk_regs: 7 sinks moved to lpd_clock_split_4, 92.1 um from
            clkbuf_5_15_0_link_clk_regs (sinks 97.3 ps)
   FLW-0961 repaired before legalizing: worst slack max -7.2, min 10.0
   FLW-0962 1098 new, 56 resized and 23 moved cells; 2284 nets changed
   FLW-0967 48197 signal nets keep wires after global routing
   FLW-0966 2 unchanged nets lost their wires and are routed again

Sizing alone brings setup only to -7.2 ps on this database, and the ECO does
not repair slew, so the slew and port-skew misses would remain after it.

4. Own checks
=============

``make own-checks`` on the final database gave the results listed below.

====================  ===================================================================
Target                Result (run 014, before the ECO)
====================  ===================================================================
``scan-shift``        PASS, 16 chains
``reset-x``           PASS, 1,000 link and 94 APB samples, none unknown
``slvt-share``        PASS, 2,026 of 48,273 cells, 4.2%
``rc-correlation``    PASS, every layer within 8% (M2 C -6.1%, M5 C -7.2%, R within 0.8%)
``stage-margins``     FAIL at 105 and 47 ps, 66.3% placed and 59.9% after the tree; 161.7
                      and 112.2 ps needed
``cell-count``        37,641 cells, 21.6% under the planned 48,000
``check-floorplan``   PASS, 18 of 18, scan stitching included; 53.4% routed, and a die of
                      228.223 x 142.639 um gives exactly 54%
====================  ===================================================================

The M2 capacitance scaling of run 011 holds. The stage margins fail because
the routed layout lost 30 to 50 ps more against the stages than run 011 did,
for the reasons of section 2, and the margins were not raised to follow.

5. Findings
===========

- The grid meets the drop limit, but the M5 straps at 1.35 um over the logic
  cost twice the detailed routing time, 10% more wire and the slew, skew and
  setup misses above. Run 015's variant c5, with the dense M5 over the macros
  only, reads within 0.1 point of this grid in the proxy and leaves the logic
  as in run 011.
- The tree builder puts the ungated flops on a tree of their own behind two
  delay buffers, and that tree arrives 40 to 90 ps after the gated ones. The
  ungated-to-gated paths lose that skew, in run 011 as well (its worst path
  after the ECO started on ``u_header_queue.sram_count``, on that tree).
- The ECO repairs neither slew nor port skew.
