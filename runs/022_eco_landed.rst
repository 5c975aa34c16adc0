.. ============================================================================
.. 022_eco_landed.rst : full run on the outline for 54%, with the ECO's route
.. ============================================================================

=====================================================
Run 022: Full Run on the New Outline, ECO Routed
=====================================================

Run 022 was ``make signoff NUM_CORES=8`` on a clean clone of 547746c,
started at 21:36 on a new machine with an empty build folder: the outline
derived again for 54% (226.53 by 141.48 um), the grid with dense M5 over the
macros only, and the clock tree of runs 018 (d) and 020. At 21:56, as
placement wrote its last database, the clone was fast-forwarded to
d32261a, which changes only the ECO route's script, one setting that only
that script reads (``LPD_ECO_LONG_PIN``) and the flow document; no stage
before the ECO reads any of them, so the stages that had run are those that
a clean clone of d32261a gives. d32261a removes the wires of every kept net
on a pin longer than 0.5 um before the ECO's route (section 10.2 of the
Rusel-LPD Flow Description), in place of finding such pins one route at a
time.

The ECO's route finished in its first attempt, 68 min, with no violation,
so for the first time sign-off judged a layout with the ECO in it. The run
took 4 h 33 min to the end of the own checks and gave SIGNOFF OPEN: 26
checks passed, and setup, hold and slew failed, each under its pending row.
The routed utilization, 54.04%, passes the floorplan check's window, and
every own check but the stage margins passes.

.. image:: 022_eco_landed.png

1. Flow
=======

=================  ========================================================================
Stage              Result
=================  ========================================================================
Placement          51.98%, worst setup +1.9 ps in the flow's placement report (ideal
                   clocks, with the margins), 20 min
Clock tree         1,137 clock delay buffers, flops at 326.2 to 358.4 ps after the
                   last leaf pass, mean 341.7 ps; 40 SRAM clock pins at 332.7 to
                   350.6 ps; 2,218 hold buffers, 15 min
Global route       0 overflow, 515,077 um, setup +20.7 ps, hold +2.1 ps after 317 hold
                   buffers, 53.85%, 15 min
Detailed route     0 violations, 14,443 after the first pass; 429,876 um; 1 h 51 min,
                   23.0 GB (run 020: 1 h 54 min, 22.1 GB)
ECO repair         -17.7 / -1.2 ps extracted to +4.0 / +10.0 ps in its own timing;
                   46 slew violators to 0 with 26 buffers in 29 nets, 4 cells sized,
                   5 leaf clock nets split, 510 hold buffers; 786 new cells,
                   1,567 nets changed, 44,314 signal nets kept their wires
ECO route          183 kept nets on long pins lost their wires first (below); the
                   route then finished in its first attempt: seven iterations,
                   5,349 violations after the first, 0 after the seventh; 0
                   antenna violations; 429,237 um; 68 min (00:22 to 01:30)
=================  ========================================================================

.. code-block:: text

   [INFO FLW-0970] 44314 signal nets arrive with wires
   [INFO FLW-0987] kept nets on long pin NAND3x2_ASAP7_75t_SL/A (0.739 um): 2 pins
   [INFO FLW-0987] kept nets on long pin SDFHx1_ASAP7_75t_L/SE (1.018 um): 7719 pins
   [INFO FLW-0987] kept nets on long pin SDFHx1_ASAP7_75t_SL/SE (1.018 um): 6 pins
   [INFO FLW-0988] 183 kept nets on pins longer than 0.5 um lose their wires before the route
   [INFO DRT-0199]   Number of violations = 5349.
   [INFO DRT-0199]   Number of violations = 848.
   [INFO DRT-0199]   Number of violations = 726.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0975] detailed route done on attempt 1 of 4

The ECO aimed at 10 ps of setup and reached +4.0 ps in its own timing.
Its route took 68 min for 786 new cells and 183 nets unrouted on purpose,
against a whole first pass per missed pin in runs 019 and 020; the stage's
time is still that of visiting every routing window.

2. Sign-off
===========

``signoff run signoff/rusel_lpd.toml -j 8 --record``, part of ``make
signoff``, from 01:37 to 02:01:

.. code-block:: text

   SIGNOFF OPEN rusel_lpd (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail slew/func/FF: 27 pins over; worst _40055_/B 0.3348 ns (at most 0.32), _40049_/A2 0.3347 ns (at most 0.32)
   fail setup/func/SS: -0.042269 ns (at least 0), fab_ready to u_egress.skid_beat[0][184]$_DFFE_PP_/D; 39 of 18530 endpoints miss, by 0.9581 ns in all
   fail hold/func/TT: -0.011521 ns (at least 0), u_payload_buffer.g_skid[1].entry[118]$_DFFE_PP_/QN to u_tag_xbar.stage_header[211]$_DFF_P_/SI; 3 of 18525 endpoints miss, by 0.02164 ns in all
   fail hold/func/FF: -0.019665 ns (at least 0), u_payload_buffer.g_skid[1].entry[118]$_DFFE_PP_/QN to u_tag_xbar.stage_header[211]$_DFF_P_/SI; 8 of 18525 endpoints miss, by 0.06726 ns in all

(The shift mode repeats the slew and hold items with the same figures.)

==============================  ==============================  ==============================
Figure                          Run 020, before the ECO         Run 022, after the ECO
==============================  ==============================  ==============================
Verdict                         FAIL, 25 passed                 OPEN, 26 passed
Setup at SS                     -26.2 ps, 58 endpoints          -42.3 ps, 39 endpoints
Hold                            -7.4 ps FF (44), -4.3 ps SS     -19.7 ps FF (8), -11.5 ps TT (3),
                                                                +5.8 ps SS
Setup at TT and FF              met                             +67.8 ps, +122.9 ps
Signal slew                     96 pins at FF, 70 TT, 51 SS     27 pins at FF (worst 334.8 ps),
                                (worst 378 ps)                  none at TT and SS
Clock-pin slew at TT            56.1 ps                         40.8 ps
Port registers from mean, SS    18.9 ps                         16.7 ps (0 of 1,431 over 47.05)
Drop from bumps                 1.77% VDD, 1.92% VSS            1.83% VDD, 1.93% VSS
Power at TT                     176.4 mW                        176.4 mW
DRC, LVS                        0 markers, match                0 markers (103,845 of stock
                                                                rules), match
Utilization                     53.13%                          54.04%
Wire                            419,637 um                      429,237 um
==============================  ==============================  ==============================

Setup and slew. The worst path runs from ``fab_ready`` through ``place8274``
(BUFx24) and ``wire12802`` (BUFx24) onto ``net12801``, the egress enable
net, with 87 loads over 38.8 um (half-perimeter of its pins); the NAND2
after it takes 156 ps at SS, mostly the wire to the far load, and all 27
slew misses at FF are loads of the same net. It is the kind of net on which
run 020 missed (``net8323``, 115 loads). The ECO read +4.0 ps in its own
timing; why it read these paths better than sign-off was not traced. Run
023 limits the fanout in the flow's repair, which removes every such net at
placement.

.. code-block:: text

        87   85.1024    0.0361    0.0508    1.0123 v wire12802/Y (BUFx24_ASAP7_75t_R)
         1    0.6280    0.0641    0.1561    1.1684 ^ _40006_/Y (NAND2x1_ASAP7_75t_R)
         1    0.8138    0.0251    0.0447    1.2131 ^ _40007_/Y (OA21x2_ASAP7_75t_R)
                                            -0.0423   slack (VIOLATED)

Hold. The eight misses at FF are scan paths from payload skid registers into
the SI pins of ``u_tag_xbar.stage_header``, each behind one BUFx2 hold
buffer of the ECO. On the worst, the capture leaf
``clkbuf_leaf_17_u_tag_xbar.stage_clk`` takes 69 ps (buffer and wire) and
the flop's clock arrives 43 ps after the mean of 187.7 ps, while the launch
leaf ``clkbuf_leaf_18_u_payload_buffer.g_skid[1].entry_clk``, from which
the ECO moved one sink to a new buffer, arrives 19 ps before it. The ECO
read +10.0 ps of hold in its own timing.

3. Own Checks
=============

``make own-checks``, part of ``make signoff``: every check passes but the
stage margins.

.. code-block:: text

   PASS  utilization            54.04% routed, window 53.5 to 54.5%, a die of 226.611 by 141.530 um would give exactly 54.0%
   check_floorplan: 18 passed, 0 failed
   stage   margin ps        met    missing      needed ps  result
   place       121.0      97.8%          0          109.3  PASS
   cts          72.0      73.3%          0          104.1  FAIL
   signed-off slack of the 1,000 worst endpoints: -49.2 to 70.5 ps
   CLOCK cts slew_ss 46.2 ungated 326.3/342.0/351.0 gates 333.8..357.0 sram 333.6/343.5/355.2 flops_skew 31.2 port_worst 15.9 port_over35 0 port_over47 0
   CLOCK final slew_ss 48.5 ungated 316.4/334.5/381.8 gates 316.3..355.1 sram 318.7/333.6/353.4 flops_skew 73.1 port_worst 47.4 port_over35 5 port_over47 1
   scan_shift: PASS, 16 chains
   reset_x: PASS
   slvt_share: PASS (4.2%)
   rc_correlation: PASS, 6 layers within 8.0%

The placement margin of 121 ps, set from run 019 and confirmed on run 020,
is confirmed again. The tree margin of 72 ps is not: the worst endpoints
are the egress paths of ``net12801``, which the tree stage times on
estimated wires, so the miss is that net's and not the tree's. The clock
report's final port figure (47.4 ps from the mean, one register beyond
47.05 ps) is taken over its own set of 1,842 port registers, which also
holds the last register before each output, on the flow's extraction;
sign-off's port skew over its 1,431 port registers is 16.7 ps. Which
register gives the 47.4 ps was not looked up. After the tree the same
report read 15.9 ps.

4. Release Bars and Views
=========================

At the same clone, after ``make signoff``, ``signoff run
signoff/rusel_lpd.toml --release -j 6 --out build/signoff/release`` (02:15
to 02:40) judged the same layout with no item admitted as open:

.. code-block:: text

   SIGNOFF FAIL rusel_lpd (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The failures are the setup, hold and slew items of section 2, with the same
figures. ``make views`` (9.6 min) and ``make check-views`` (4.0 min) ran on
the final database beside the sign-off run, and every view check passed; the
Liberty arcs equal the block's own timing to 0.01 ps at SS, TT and FF, for
example ``fab_valid`` clock-to-output 433.1 / 319.8 / 254.1 ps (rise). The
view SPEF equals sign-off's extraction line for line apart from its header.
``make integration-report`` ran on the same database; the integration notes
carry its figures. This is no release: the run is not SIGNOFF PASS, and its
clone was advanced from 547746c to d32261a during the run.

5. What Remains
===============

- The egress net: route a run with the fanout limit of run 023, and judge
  setup, slew and the tree margin on it.
- The hold misses on the scan paths into ``u_tag_xbar.stage_header``: the
  ECO's hold margin was not enough where it split a launch leaf and the
  capture leaf has a long wire.
