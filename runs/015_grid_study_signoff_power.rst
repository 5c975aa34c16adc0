.. ============================================================================
.. 015_grid_study_signoff_power.rst : drop proxy with sign-off's power split
.. ============================================================================

===============================================
Run 015: Grid Study with Sign-off's Power Split
===============================================

Run 013 compared grid variants with OpenROAD's ``analyze_power_grid`` on the
clock tree database of run 012, with the macros at 1.5 and 2.5 mW each and the
standard cells scaled to 138.5 mW. Sign-off of run 011 split the same 175 mW
the other way: 154.3 mW in the macros (their Liberty internal power, 117.3 mW,
with the limits' 1.5 and 2.5 mW added to each) and 20.7 mW in the standard
cells. This run repeats the study with that split. Each macro takes its
figure from run 011's ``power/instances.tsv`` of sign-off plus the added
power, and the standard cells keep run 013's distribution, scaled to
20.71 mW. Everything else is as in run 013: TT, the 24 bump points of each
rail, 0.401 ohm a square on M8 and M9, and each variant built on a copy of
the database with the old supply wires removed.

With this split the proxy reproduces sign-off of run 011 on its own grid
within 0.2 points, at the same pins, so it is a fair guide to the variants.
The worst pins are listed below.

=======  ===================================================  =====================  =====================
Name     Grid                                                 VDD                    VSS
=======  ===================================================  =====================  =====================
base     run 011 (sign-off read 12.99% and 14.73%)            90.1 mV, 12.87%        101.9 mV, 14.56%
c2       M8, M9 2.0 um at 5.0 um; M7 at 5.4 um                15.0 mV, 2.15%         22.8 mV, 3.25%
c3       c2 and M5 at 2.7 um                                  11.5 mV, 1.64%         18.6 mV, 2.66%
c4       c2 and M5 at 1.35 um (run 014's grid)                10.6 mV, 1.52%         17.1 mV, 2.45%
c5       c2 and M5 at 1.35 um over the macros only            11.5 mV, 1.65%         17.7 mV, 2.53%
=======  ===================================================  =====================  =====================

The ``VSS`` drop is worst at the tag SRAM of bank 8 in the north-west corner
(7.2, 122.3 um) in every variant. Its nearest ``VSS`` bump column is at
x = 24 um, while the ``VDD`` columns start at 6.4 um, and each tag SRAM draws
7.35 mW. Making M8, M9 and their vias ideal in c4 left 2.7 mV of the 17.1 mV,
so spreading the bump current in M8 and M9 is still most of the drop, even at
the deck's maximum width.

Variant c5 puts the dense M5 straps in the macro grid only (``add_pdn_stripe
-grid macros``, with an M5 to M6 connection), where no rows lie, and leaves
the core's M5 at 5.4 um. It comes within 0.1 point of c4 without the M2 to M5
via stacks on every rail, which slowed run 014's detailed routing
(14,281 violations after the first pass, against 8,858 in run 011, most of
them M3 spacing and M2 to M4 end-of-line). Its ``VDD`` worst moves to an
SRAM clock buffer in a channel (``lpd_sram_clock_31``).

On ``VSS`` c4 passes by 0.05 points and c5 misses by 0.03, and neither
margin is worth much in a proxy. None of the variants was routed here. The bump arrangement at the west edge, rather than the straps, is
what limits the corner banks.
