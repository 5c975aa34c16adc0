.. ============================================================================
.. 024_fanout_limit.rst : full run with the fanout limit and the ECO's split fix
.. ============================================================================

=====================================================
Run 024: Full Run with the Fanout Limit
=====================================================

Run 024 was ``make signoff NUM_CORES=8`` on a clean clone of 8d48725,
started at 03:18. 8d48725 adds the fanout limit of run 023 to the flow's
constraints (``set_max_fanout 32`` in ``flow/flow_sdc.tcl``). At 03:57, in
global routing, the clone was fast-forwarded to f727fe8. f727fe8 changes
only ``flow/eco_clock_slew.tcl`` and the flow document, and no stage before
the ECO reads either. The stages that had run are therefore those that a
clean clone of f727fe8 gives: placement, the tree and the global route
repeat run 023 to the unit (524,215 um, 411 hold buffers).

f727fe8 has the ECO estimate from placement each net that a leaf clock split
changes (section 10.1 of the Rusel-LPD Flow Description). This answers run
022's hold miss, where the ECO timed the sinks that stayed on a split leaf
with the SPEF of the leaf before the split.

The placement and the detailed route are clean, and the fanout limit does
what run 023 promised. The routed block, timed on the flow's extraction
before the ECO, misses setup by 3.2 ps and has no slew violator; run 022
had -17.7 ps and 46 violators. The ECO's route stopped once on DRT-1231,
in its third iteration. Its retry (attempt 2) ran all 30 iterations and
ended with 615 violations, which had stood unchanged from the seventh
iteration on. The stage still wrote its database, and the run went on
to ``make final`` and sign-off with that layout.

.. image:: 024_fanout_limit.png

The picture shows the routed block before the ECO (``5_2_route.odb``).

1. Flow
=======

=================  ========================================================================
Stage              Result
=================  ========================================================================
Placement          52.08%, worst setup -2.2 ps in the flow's placement report (ideal
                   clocks, with the margins); the global placement's repair inserted
                   3,023 buffers in 603 nets (192 fanout violations); 12 min
Clock tree         1,135 clock delay buffers; mean flop clock arrival 342.6 ps over
                   7,699 flops; 40 SRAM clock pins at 336.7 to 350.9 ps; 735 hold
                   buffers; 14 min
Global route       0 overflow, 524,215 um, setup +20.6 ps, 411 hold buffers, 54%
                   (17,232 um2), 19.5 min
Detailed route     0 violations, 14,898 after the first pass; 436,155 um, 490,502 vias;
                   1 h 42 min, peak 22.2 GB (run 022: 1 h 51 min)
ECO repair         -3.2 / -4.0 ps extracted to +10.0 / +10.0 ps in its own timing;
                   0 slew violators before and after; 16 buffers in 20 nets,
                   17 cells sized up for setup, 2 leaf clock nets split, 747 hold
                   buffers; 765 new, 14 resized, 7 moved cells, 1,558 nets changed,
                   44,961 signal nets kept their wires
ECO route          285 kept nets on long pins lost their wires first. Attempt 1:
                   5,466 violations after the first iteration and 819 after the
                   second; then DRT-1231 in the third. Attempt 2: 6,094, 1,434,
                   1,234, 633, then 615 from the seventh to the thirtieth
                   iteration; 435,707 um; 06:03 to 08:24
=================  ========================================================================

The tool's lines of the ECO (``5_4_eco.log``) and of its route:

.. code-block:: text

   [INFO FLW-0961] routed, worst of both corners:
   worst slack max -3.2
   worst slack min -4.0
   [INFO FLW-0979] routed: 0 slew and 0 capacitance violations
   [INFO FLW-0976] clknet_leaf_179_link_clk_regs: 1 sinks moved to lpd_clock_split_0, 49.8 um from clkbuf_leaf_179_link_clk_regs (sinks 124.4 ps)
   [INFO FLW-0989] lpd_clock_delay_1036_net: parasitics estimated from placement
   [INFO FLW-0989] clknet_leaf_179_link_clk_regs: parasitics estimated from placement
   [INFO FLW-0989] lpd_clock_split_0_net: parasitics estimated from placement
   [INFO FLW-0976] clknet_2_3__leaf_u_tag_xbar.bank\[13\].u_bank.stage_clk: 8 sinks moved to lpd_clock_split_1, 22.4 um from clkbuf_2_3__f_u_tag_xbar.bank\[13\].u_bank.stage_clk (sinks 73.6 ps)
   [INFO RSZ-0032] Inserted 747 hold buffers.
   [INFO FLW-0961] repaired before legalizing, worst of both corners:
   worst slack max 10.0
   worst slack min 10.0
   [INFO FLW-0962] 765 new, 14 resized and 7 moved cells; 1558 nets changed, 793 of them still had wires
   [INFO FLW-0967] 44961 signal nets keep wires after global routing
   [INFO FLW-0988] 285 kept nets on pins longer than 0.5 um lose their wires before the route
   [INFO DRT-0199]   Number of violations = 5466.
   [INFO DRT-0199]   Number of violations = 819.
   [ERROR DRT-1231] Pin u_header_queue.g_head\[1\].entry\[120\]$_DFF_P_/SI does not have access point
   [INFO FLW-0973] attempt 1: wires of clknet_4_14__leaf_u_header_queue.g_head\[1\].entry_clk removed (pin u_header_queue.g_head\[1\].entry\[120\]$_DFF_P_/SI without access point)
   [INFO DRT-0199]   Number of violations = 6094.
   [INFO DRT-0199]   Number of violations = 1434.
   [INFO DRT-0199]   Number of violations = 1234.
   [INFO DRT-0199]   Number of violations = 633.
   [INFO DRT-0199]   Number of violations = 615.
   (615 in each later iteration, to the thirtieth)
   [INFO FLW-0975] detailed route done on attempt 2 of 4
   [INFO FLW-0969] wrote 5_4_eco.odb

The 615 violations of the last iteration, by layer:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     M4     M5     V5     V6
   CutSpcTbl            0      0      0      0      0      0      8      1
   EOL                  0      3      0      2      1      0      0      0
   Metal Spacing       93    186      0     45      1      0      0      0
   Recheck              3     67      0     47      4      0      0      0
   Short                0    100      2      7      0      3      0      0
   eolKeepOut           0     24      0     15      3      0      0      0

2. The Fanout Limit
===================

Before the ECO, on the flow's extraction at the slow corner, the routed
block misses setup by 3.2 ps (run 022: -17.7 ps) and hold by 4.0 ps (run
022: -1.2 ps), and no pin exceeds its slew limit (run 022: 46). Run 022's worst
path and every one of its slew misses were on one 87-load net.
The ECO's slew repair found no pin over its limit. It buffered 20 nets
that met the limits but not the repair's 15% slew margin. The price is 1.8% more global-route wire
than run 022 (524,215 against 515,077 um) and 1.5% more routed wire (436,155
against 429,876 um). Placement's worst slack fell from +1.9 to -2.2 ps, within
the repair's margins.

3. The ECO's Clock Split
========================

The ECO split two leaf clock nets. FLW-0989 shows that the nets each split
changed were estimated from placement, three per split. The fix was repeated on a copy of run 022's routed database. Take the
worst scan path into ``u_tag_xbar.stage_header``. Without the fix, the
ECO's timing after the split saw no hold violation worse than -12.0 ps
anywhere. With it, that path read -22.5 ps at the fast corner, and sign-off
had found -19.7 ps on it (section 10.1 of the Rusel-LPD Flow Description). No sign-off of run 024
was available here to show the hold result on a routed layout.

One leaf, ``clknet_leaf_179_link_clk_regs``, read 124.4 ps of sink slew at
the slow corner, with one sink 49.8 um from its buffer. Why the tree left a
sink that far from its leaf buffer was not traced.

4. The Route's Stop
===================

The route stopped in its third iteration on the SI pin of
``u_header_queue.g_head[1].entry[120]``. SI is a short M2 pin (0.123 um), not
one of the long pins that lose their wires before the route. The flop did not
move in the ECO, and its four signal nets and its clock net kept their
wires. No new cell lies within 3 um and two rows of it, read from the ECO's
written database (``5_4_eco_grt.odb``). Its SE net loses its wires
before the route under the long-pin rule. As in run 019, the cause was not
found. The retry removed the wires of every net on that cell and started a
second attempt, which begins from the first iteration again. A stop costs
the time of a whole route (about 70 min).

The second attempt did not converge. From the seventh iteration to the
thirtieth, the count stayed at 615, mostly M1 and M2 spacing and M2 shorts.
Attempt 1 had shown the same pattern after its second iteration (93 M1
spacing, 185 M2 spacing, 104 M2 shorts). The iterations after the seventh
were all optimization passes. Run 022's route reached its guide-tile and
stubborn-tile passes by the fifth iteration and ended at 0. Where the 615
lie, and whether they touch the 7 cells that the ECO's legalization moved
(run 022: none), was not looked at. ``flow/eco_route.tcl`` counts an
attempt as done when the router returns without error, so it passed a
layout with 615 violations on to ``make final``. Section 6 shows that the
615 were not in the written layout. Sign-off's routing and DRC checks judge
the layout itself.

5. Sign-off
===========

``signoff run signoff/rusel_lpd.toml -j 8 --record``, part of ``make
signoff``, 08:32 to 08:53. The items below were read from its report;
the own checks were still running when this record was written.

.. code-block:: text

   SIGNOFF FAIL rusel_lpd (not signed off): 26 passed; failed: electrical; open: slack
   electrical fail pending/slew/*: nothing fails under the pending row rusel_lpd:electrical:slew/*: remove the row
   slack fail setup/func/SS -0.001838 ns, u_header_check.occupied[0]$_SDFF_PN0_/QN to u_tag_xbar.stage_header[180]$_DFF_P_/D; 1 of 18530 endpoints
   slack fail hold/func/SS -0.00062 ns, scan_in[10] to u_tag_xbar.bank[3].u_bank.forward_row[14]$_DFF_P_/SI; 1 of 18525 endpoints
   routing pass rules 0 violations

Hold at TT and FF +8.0 and +6.0 ps (run 022: -11.5 and -19.7 ps), setup at TT
and FF +149.4 and +211.8 ps, utilization 54.15%, wire 435,708 um, drop
1.93%, power 176.6 mW, clock-pin slew 47.6 ps, port skew 46.2 ps. The slew
row is removed from ``signoff/pending``. Sign-off's routing check counts 0
violations on the final layout, against the router's last count of 615
(section 6).

6. Own checks and the 615 markers
=================================

``make own-checks``, the last part of ``make signoff``, passed (its log in
the run's build folder, read after this record was first written):

.. code-block:: text

   stage   margin ps        met    missing      needed ps  result
   place       121.0      98.3%          0           69.2  PASS
   cts          72.0      98.6%          0           47.9  PASS
   CLOCK cts slew_ss 40.8 ungated 329.8/344.4/351.4 ... flops_skew 47.8 port_worst 14.4
   CLOCK final slew_ss 53.1 ungated 324.5/349.2/396.6 ... flops_skew 79.5 port_worst 46.6
   rc_correlation: PASS, 6 layers within 8.0%
   scan_shift: PASS, 16 chains
   check_floorplan: 18 passed, 0 failed (utilization 54.15% routed)
   own-checks: PASS

Both stage margins, set from run 019, are confirmed on this run's final
layout. The tree margin was not confirmed on runs 020 and 022, whose worst
endpoints were the egress paths of the 87-load net that the fanout limit
removed.

The router's 615 markers at the end of the ECO route were then read
against the layouts. 388 of them name one kept net (often a gated clock
net such as ``u_tag_xbar.bank[12].u_bank.forward_clk``) against ``VSS``,
``VDD`` or a cell, with no new, sized or moved cell within 0.3 um. The
router's checker (``drt::check_drc``), run directly on the databases over
the 122 areas of 12 by 12 um that hold the 615 markers, found 382 markers in
the layout written after the ECO and 388 in the routed layout before it,
where the router had ended at 0. Those are the checker's own markers on a
database read without sign-off's preparation, about equal before and after
the ECO; sign-off's check of the whole final layout found none. The 615
were therefore not in the written layout. The stage's check of 7a49f3a,
which would have failed this layout, was made a report in 2c19c75 (section
10.2 of the Rusel-LPD Flow Description).

7. What Remains
===============

- Setup -1.8 ps and hold -0.6 ps at SS. Their causes (a resized buffer's
  net estimated from placement; the port budgets' reference pin taken from
  the tree stage) are answered in 2c19c75, judged by the next full run.
- The ECO route's stops on pins that the ECO did not touch (runs 019 and
  024). The retry answers them at the cost of a whole route each.
