.. ============================================================================
.. 025_eco_on_024.rst : run 025, the ECO of 032ddb4 on run 024's routed database
.. ============================================================================

======================================================================
Run 025: the ECO of 032ddb4 on run 024's routed database, SIGNOFF PASS
======================================================================

1. What Was Run
===============

A clone of b9d1791 whose files ``flow/eco.tcl``, ``flow/eco_route.tcl``,
``flow/config.mk``, ``flow/stage_margins.tcl`` and ``signoff/pending`` were
replaced by those of 2c19c75 and 032ddb4, so that every file but
``doc/flow.rst`` equals 032ddb4. Its build folder was a copy of run 024's
(``make signoff NUM_CORES=8`` on a clean clone of 8d48725, advanced to
f727fe8 before the ECO). The stages up to fill were up to date and were not
run again; ``5_4_eco.odb`` was removed, and ``make signoff-resume
NUM_CORES=8`` ran the ECO's three sessions, ``final``, ``signoff run
signoff/rusel_lpd.toml -j 8 --record`` and the own checks, 10:04 to 13:01.

This is not the closing run that the closure asks for: that is one ``make
signoff`` from a clean clone of one commit. A clean clone of 032ddb4 (run
026) was started at 10:29. Its placement, scan chains and clock tree were
identical to run 024's (``3_3_place_gp.json``, ``3_5_place_dp.json``,
``4_1_cts.json`` and ``scan_chains.tsv`` compared equal). It was stopped in
detailed routing when run 025 and run 026's router together left 5 GB of
memory free, since the deterministic ECO route of run 025 showed that run
026 would need a second route attempt and could not end before this
record.

2. The Changes Judged
=====================

- The ECO reads the port budgets after the extracted parasitics, so that
  their reference pins come from the routed tree as in sign-off (FLW-0992:
  ``u_tag_xbar.stage_header[153]`` for ``link_clk``,
  ``u_regs.request_sent`` for ``apb_pclk``). Run 024's ECO had used the
  pins of the clock tree stage and missed hold -0.6 ps at SS on
  ``scan_in[10]``.
- The ECO's setup margin is 20 ps (run 024 lost 11.8 ps on the net of a
  buffer that the ECO sized up).
- The ECO route reports the router's last count and leaves the layout to
  sign-off's routing check (run 024: 615 in the router, 0 at sign-off).

3. ECO and Route
================

.. code-block:: text

   [INFO FLW-0961] routed, worst of both corners: setup -3.2, hold -4.0 (as run 024)
   [INFO RSZ-0094] Found 70 endpoints with setup violations.   (run 024: 25)
   [INFO RSZ-0051] Resized 55 instances: 44 up, 0 up match, 0 down, 11 VT
   [INFO FLW-0977] 2 leaf clock nets split, 0 clock buffers sized up
   [INFO RSZ-0032] Inserted 800 hold buffers.                  (run 024: 747)
   worst slack max 20.2, min 10.0
   [INFO FLW-0962] 818 new, 42 resized and 13 moved cells; 1731 nets changed, 913 of them still had wires
   [INFO FLW-0967] 44841 signal nets keep wires after global routing

The ECO route stopped on attempt 1 with DRT-1231 on the SI pin of
``u_header_queue.g_head[1].entry[120]``, the same pin as in run 024, in its
third iteration (5,710 and 791 markers after the first two). The retry
removed the wires of that flop's four nets. Attempt 2 counted 6,319, 1,386,
1,190, 617, then 593 from the fifth iteration and 592 from the
twenty-third to the thirtieth, in 1 h 09 min (peak 23.1 GB); FLW-0991 warned
of the 592 and the stage wrote the layout at 12:31. The whole ECO stage took
about 2 h 25 min, of which the stopped first attempt about 1 h.

4. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS rusel_lpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================  ==============================  ==============================
Figure                        Run 025                         Run 024
============================  ==============================  ==============================
Setup SS / TT / FF            +3.1 / +150.2 / +212.0 ps       -1.8 / +149.4 / +211.8 ps
Hold SS / TT / FF             +11.8 / +13.8 / +8.6 ps         -0.6 / +8.0 / +6.0 ps
Routing (sign-off)            0 violations                    0 violations
DRC                           0 (103,481 stock markers)       0 (103,481 stock markers)
Utilization                   54.17%                          54.15%
Wire length                   435,843 um                      435,708 um
Clock-pin slew, port skew     47.6 ps, 46.2 ps                47.6 ps, 46.2 ps
Clock skew                    74.8 ps                         74.8 ps
Static drop                   1.93%                           1.93%
Power at TT                   176.7 mW                        176.6 mW
============================  ==============================  ==============================

The hold figures are the same in ``func`` and ``shift``. ``runs/signoff.csv``
is this run's record.

5. Own Checks
=============

``make own-checks`` passed: scan shift through 16 chains, no unknown control
output after reset, SLVT share, RC correlation (6 layers within 8%), the
floorplan check (18 of 18, 54.17% routed inside 53.5% to 54.5%) and the
stage margins:

.. code-block:: text

   stage   margin ps        met    missing      needed ps  result
   place       121.0      98.6%          0           68.7  PASS
   cts          72.0      98.5%          0           44.7  PASS
   CLOCK final slew_ss 53.1 ... flops_skew 79.5 port_worst 46.7 port_over35 17 port_over47 0

6. Layout
=========

.. image:: 025_eco_on_024.png

The final layout (``6_final.def``), drawn by ``flow/layout_image.py``:
macros, standard cells and the keep-out at the north-east corner.

7. What Remains
===============

- One ``make signoff`` from a clean clone of one commit with these flow
  files, then ``--release`` and ``make views``: release 1.0. Run 026, the
  first such run, was stopped as above.
- The ECO route's DRT-1231 stop on a pin that the ECO did not touch recurs
  at the same pin on the same database (runs 024 and 025), so it is
  deterministic, and it costs about 1 h each time. Its cause in the router
  is not found.
- The router's last count (592) is not in the written layout by sign-off's
  check; it is reported, not judged, by the stage.
