.. ============================================================================
.. 029_eco_trial.rst : run 029, first ECO of release 1.1 on run 027's layout
.. ============================================================================

===============================================================
Run 029: first ECO of release 1.1 on run 027's final database
===============================================================

1. What Was Run
===============

The ECO stages of commit 6ebb0ea ran on run 027's final database, in a build
folder of their own, at 4 threads: ``make tech eco-synth eco-diff eco-logic``
(04:59 to 05:17), then ``make eco-place eco-route eco-repair eco-finish
eco-summary`` with ``BASE_RESULTS`` naming run 027's results. The bounds of
the ECO document, section 5, were derived from the logic difference of this
run before its placement. ``make eco-logic-check`` ran beside the route.
Sign-off of the ECO's layout was not run.

2. Logic
========

``eco-diff`` took 18 minutes, most of it a proof between release 1.0's and
the patched synthesized netlists, which listed the endpoints whose function
changed.

.. code-block:: text

   logic_equiv: 8351 points, 8305 proven, 46 unproven, 9 only in gold, 0 only in gate
   [INFO FLW-1218] logic patch: 141 new gates, 3 new flops, 35 cells left without load, 22 nets touched

The check of the patched database against the patched synthesized netlist
failed:

.. code-block:: text

   logic_equiv: 19379 points, 19361 proven, 18 unproven, 0 only in gold, 0 only in gate

Every unproven point is bit 2 of a class of the header queue ahead of CHK or
of the tag stage (class 4 is 3'b100). Two faults of ``eco/logic_diff.py``
cause them, and each was shown with a concrete input.

* Ten endpoints (``g_ring[0,2,...,12].entry[119]``, ``head[0][240]``,
  ``u_tag_xbar.stage_error[5]``) were never patched, and still compute release
  1.0's rule: with ``WR_PART_SPARSE`` set, a ``WR_PART`` of length 6 with
  enables 0x03D8 fails class 4 in the patched database. The difference marks
  an endpoint as changed only when its simulated value differs, and its
  counterexamples carried no value for the new flops, because the proof
  deleted their outputs as ports that only the patched netlist has.
* Nine endpoints (``g_ring[1,3,...,13].entry[119]``, ``head[0][119]``,
  ``stage_error[2]``) were patched with a net of release 1.0 that agreed with
  the needed one on every simulated pattern but is another function: new gate
  ``eco1_57348`` takes ``_20682_`` where the patched netlist has ``_20879_``.
  With the bit at 0, a ``WR_PART`` of length 7 with enables 0xFFFE passes
  class 4 in the patched database, against release 1.0 and the patched RTL.

The check did its job: a patch built from simulation alone is not accepted.
The fix makes the proof binding on the difference (every endpoint that the
first proof lists is patched, and the check's counterexamples, with the new
flops' values, go back into the difference until nothing is unproven).

3. Placement, Scan and Clock
============================

The 144 new cells took fill sites within a few micrometres of their nets, and
177 fill cells were removed under them. No cell of release 1.0 moved. The new
flops joined one APB chain and one link chain, as listed below.

=================================================  =====  ======  ==========  ==================================
New flop                                           Chain  Length  Position    Clock net
=================================================  =====  ======  ==========  ==================================
``u_regs.check_ctrl``                              15     119     25          ``clknet_4_3__leaf_apb_pclk``
``u_regs.u_enable.destination_data[7]``            15     119     115         ``clknet_4_6__leaf_apb_pclk``
``u_regs.wr_part_sparse``                          2      515     168         ``clknet_leaf_300_link_clk_regs``
=================================================  =====  ======  ==========  ==================================

Chain 15 had 117 flops and chain 2 had 514 in release 1.0. 275 nets differ
from release 1.0 in their pins and were left for routing, against the bound
of 696; 177 removed fill cells stand against the bound of 1,235.

4. Route
========

The 275 nets whose pins changed were routed with every other net held as
fixed special wiring (46,428 nets, 963,748 shapes). The router's own count
fell over its first iterations and then stopped falling:

.. code-block:: text

   [INFO FLW-1142] 275 nets to route, 46428 held
   [INFO DRT-0199]   Number of violations = 576.
   [INFO DRT-0199]   Number of violations = 142.
   [INFO DRT-0199]   Number of violations = 141.
   [INFO DRT-0199]   Number of violations = 79.
   [INFO DRT-0199]   Number of violations = 35.
   [INFO DRT-0199]   Number of violations = 32.
   [INFO DRT-0199]   Number of violations = 18.    (and 18 to the 11th iteration)
   Viol/Layer          M2
   EOL                  1
   Short               14
   eolKeepOut           3

Every marker left is on M2. A held wire cannot move, so a marker between a
changed net and a held wire stays unless the changed net finds another way,
and the last iterations took about ten minutes each at 12 GB. The route was
stopped in its 12th iteration, 37 minutes in, to keep memory for run 028's
detailed route, so the router wrote no marker report and the stage did not
end. The markers are to be read from a completed route, and a held net that
meets a changed net in a marker is then to be released and routed with it,
inside the bound on rerouted nets.

5. Figures
==========

The figures of the run are given in the table below against the ECO's
bounds.

===================================  =========  ===========
Figure                               Run 029    Bound
===================================  =========  ===========
New cells                            144        (1,372 added)
Fill cells removed                   177        1,235
Cells of release 1.0 moved           0          0
Nets with changed pins               275        696
Gates of release 1.0 without load    35         (kept)
Router's count at the stop           18         0
Unproven points of the logic check   18         0
===================================  =========  ===========

6. What Was Not Run
===================

Repair, fill, the final report, GDS and sign-off of the ECO's layout were
not run, since the route did not end. The logic was wrong (section 2), so no figure
of this run stands for release 1.1.

7. Layout
=========

The placement after ``eco-place`` (``7_2_place.odb``), drawn by
``eco/eco_image.py``: the 144 new cells in red, each drawn 2 um wide, beside
the header check (upper cluster) and the register block (bottom edge).

.. image:: 029_eco_trial.png
