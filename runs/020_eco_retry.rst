.. ============================================================================
.. 020_eco_retry.rst : full run with the ECO route's retry
.. ============================================================================

==============================================
Run 020: Full Run with the ECO Route's Retry
==============================================

Run 020 was ``make signoff NUM_CORES=8`` on a clean clone of e05ffcf, started
at 15:13: the outline of run 019 (228.204 by 142.56 um), the present tree
with the second balance pass of run 018 (d), and the ECO route that removes
a pin's nets and routes again after DRT-1231. Its ECO route stopped on
DRT-1231 twice, on two different pins, and the third attempt had not ended
when this record was written. The routed layout before the ECO was therefore
taken through ``final``, sign-off and the own checks in a copy of the build
folder (``$(ORFS) finish``, ``signoff run signoff/rusel_lpd.toml -j 6
--record``, ``make own-checks``, the steps that ``make signoff-resume``
runs after a failed ECO), from 19:38 to 20:15. Sign-off gave SIGNOFF FAIL
with 25 checks passed.

.. image:: 020_eco_retry.png

1. Flow
=======

=================  ========================================================================
Stage              Result
=================  ========================================================================
Clock tree         as run 018 (d): 1,102 clock delay buffers, flops within 25.6 ps at
                   SS, port registers within 14.2 ps of their mean, SRAM clocks 337.3 to
                   354.7 ps, 2,275 hold buffers, 16 min
Global route       0 overflow, 504,705 um, setup +13.7 ps, 20 min
Detailed route     0 violations, 14,081 after the first pass and 1,772 after the
                   second; 1 h 54 min, 22.1 GB (run 019: 1 h 46 min)
ECO repair         -46.6 / -7.4 ps extracted to +10.3 / +10.0 ps in its own timing;
                   96 slew violators to 0 with 18 buffers in 17 nets, 12 cells sized,
                   4 leaf clock nets split, 932 hold buffers; 954 new cells, 1,925
                   nets changed, 44,338 signal nets kept their wires
ECO route          attempt 1 stopped after 16 min of its first pass on the SE pin of
                   run 019 (``u_header_check.g_ring[4].entry[63]``); its cell's five
                   nets were unrouted. Attempt 2 routed past that point, ended its
                   first pass with 2,965 violations and its second with 1,242, and
                   stopped in the third on the SE pin of
                   ``u_tag_xbar.bank[1].u_bank.forward_row[10]``. Attempt 3 began at
                   19:37 and was in its second pass at 20:30
=================  ========================================================================

.. code-block:: text

   [INFO FLW-0967] 44338 signal nets keep wires after global routing
   [ERROR DRT-1231] Pin u_header_check.g_ring\[4\].entry\[63\]$_DFF_P_/SE does not have access point
   [INFO FLW-0973] attempt 1: wires of net10006 removed (pin u_header_check.g_ring\[4\].entry\[63\]$_DFF_P_/SE without access point)
   [INFO DRT-0199]   Number of violations = 2965.
   [INFO DRT-0199]   Number of violations = 1242.
   [ERROR DRT-1231] Pin u_tag_xbar.bank\[1\].u_bank.forward_row\[10\]$_DFF_P_/SE does not have access point

Both pins are SE pins of scan flops on kept scan-enable nets, and the router
reports them one at a time, in whichever pass first visits the net. A retry
that starts the route again therefore costs up to a whole route for each
such pin (30 to 60 min here), so the retry, though it passed each pin that
it unrouted, does not bound the stage's time. The next step is to find such
pins before routing: either unroute every kept net on a scan flop's SE pin
near a new cell, or run pin access first and unroute the nets of pins that
it leaves without an access point.

2. Sign-off of the layout before the ECO
========================================

.. code-block:: text

   SIGNOFF FAIL rusel_lpd (not signed off): 25 passed; failed: clocks, electrical; open: slack
   fail slew/func/FF: 96 pins over; worst _39965_/A2 0.3784 ns (at most 0.32)
   fail setup/func/SS: -0.026178 ns (at least 0), fab_ready to u_egress.skid_beat[0][206]$_DFFE_PP_/D; 58 of 18530 endpoints miss
   fail hold/func/FF: -0.007366 ns (at least 0), u_payload_buffer.g_skid[0].entry[64]$_DFF_P_/QN to u_payload_buffer.g_pair[0].g_half[0].u_sram.u_macro/wd_in[64]; 44 of 18525 endpoints miss
   fail pending/slew/*: nothing fails under the pending row rusel_lpd:clocks:slew/*: remove the row

The figures are set against run 019 below.

==============================  ==============================  ==============================
Figure                          Run 019                         Run 020
==============================  ==============================  ==============================
Setup, SS                       -11.5 ps, 30 endpoints          -26.2 ps, 58 endpoints
Hold, worst corner              -11.8 ps at SS (scan input)     -7.4 ps at FF, 44 endpoints;
                                                                -4.3 ps at SS (scan input)
Signal slew                     0 over, worst 284 ps at TT      96 pins over at FF, 70 at TT,
                                                                worst 378 ps at FF
Port registers, SS              14.1 ps                         18.9 ps, 0 over (limit 47.05)
Clock-pin slew, TT              79.5 ps, 18 pins                56.1 ps, 0 over (limit 60)
Static drop from bumps          1.77% VDD, 1.92% VSS            1.77% VDD, 1.92% VSS
DRC                             0, 104,926 stock markers        0, 105,334 stock markers
Wire length                     423,196 um                      419,637 um
Power at TT                     175.9 mW                        176.4 mW
Utilization                     53.01%                          53.13%
==============================  ==============================  ==============================

The tree with the second balance pass routed within the clock-pin slew
limit and kept the port registers well inside theirs, so both clock rows of
``signoff/pending`` are closed. The worst setup path now starts at
``fab_ready``: it passes ``place8324`` (``BUFx24``), which drives 115 loads
across the egress skid registers (net ``net8323``), and its worst loads
(``_39965_/A2``, ``_39964_/B``) see 342 ps of slew at SS and 378 ps at FF,
as in run 014's five long nets. They are the worst of the 96 slew misses,
whose nets were not all traced. The ECO repaired all 96 in its own timing,
with setup then at +10.3 ps. The hold misses at FF are payload skid registers into the payload
SRAMs' write data, which the ECO's 932 hold buffers cover in its timing.

3. Own checks and the clock report
==================================

Scan shift (16 chains), reset, SLVT, RC correlation (6 layers within 8%) and
cell count pass. The floorplan check fails on utilization alone: 53.13%,
under the window of 53.5% to 54.5%, as run 019. The outline has since been
derived again (run 021). The stage margins set from run 019 were judged on
this run, the first full run after them, as below.

.. code-block:: text

   endpoint_slack: place, 18952 endpoints, worst setup slack 2.5 ps
   endpoint_slack: cts, 18952 endpoints, worst setup slack 18.8 ps
   endpoint_slack: final, 18952 endpoints, worst setup slack -46.6 ps
   stage   margin ps        met    missing      needed ps  result
   place       121.0      98.3%          0          106.0  PASS
   cts          72.0      90.6%          0           92.0  FAIL

The placement margin of 121 ps is confirmed, since 106 ps would have
served. The tree margin of 72 ps is not: 92 ps would have been needed.
The final slack here is that of the layout before the ECO, whose worst
paths are the slew misses above, so the tree margin is judged against
estimates that the ECO corrects. It stays at 72 ps until a run whose ECO
lands judges it again.

.. code-block:: text

   CLOCK cts slew_ss 43.6 ungated 332.7/346.6/354.9 gates 337.2..357.5 sram 337.3/343.4/354.7 flops_skew 25.6 port_worst 14.2 port_over35 0 port_over47 0
   CLOCK final slew_ss 64.5 ungated 319.9/340.0/353.7 gates 326.3..371.4 sram 326.9/340.7/380.6 flops_skew 71.4 port_worst 26.5 port_over35 0 port_over47 0

4. What Remains
===============

- The ECO route must find pins that lose their access point before it
  routes, rather than after a whole pass.
- Setup (-26.2 ps), hold (-7.4 ps) and signal slew (96 pins) are misses of
  the layout before the ECO, which repaired each of them in its own timing.
  The long egress enable net should also be buffered before routing.
- Utilization is 0.37 point under the window on this outline; the next run
  uses the outline of run 021.
- The tree margin (72 ps) was not confirmed.
