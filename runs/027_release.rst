.. ============================================================================
.. 027_release.rst : run 027, the closing and release run of 4a3dc6d
.. ============================================================================

=========================================================================
Run 027: the closing and release run, one make signoff from a clean clone
=========================================================================

1. What Was Run
===============

A clean clone of 4a3dc6d, with nothing but the committed files and an empty
build folder, ran ``make signoff NUM_CORES=8`` unattended, 15:14 to
21:27 (exit 0): the whole flow from synthesis to GDS with the timing ECO, then
``signoff run signoff/rusel_lpd.toml -j 8 --record`` and ``make
own-checks``. At the same build and commit, without a change to the clone,
these followed: ``signoff run signoff/rusel_lpd.toml --release`` (into its
own folder), ``make views``, ``make check-views`` and ``make
integration-report INTEGRATION_RUN="run 027"``.

The flow is deterministic at 8 threads. The synthesized netlist (apart from
its source paths), the placed database, the scan chains, the clock tree
database and the global route database had the same checksums as those of
run 024, a clean clone of 8d48725 whose flow files up to fill equal
4a3dc6d's; so had the routed database before the ECO (``5_2_route.odb``).
The final database (``6_final.odb``) and DEF have the same checksums as run
025's, the ECO of 032ddb4 on a copy of run 024's build, and the final GDS
differs from run 025's only in the dates of its library and structure
records (1 and 206 records). Run 027 is therefore run 025's layout, made
here by one unattended run from a clean clone.

2. ECO and Route
================

.. code-block:: text

   [INFO FLW-0992] port budgets of link_clk count from u_tag_xbar.stage_header[153]$_DFF_P_/CLK
   [INFO FLW-0992] port budgets of apb_pclk count from u_regs.request_sent$_SDFFE_PP0P_/CLK
   [INFO FLW-0961] routed, worst of both corners: setup -3.2, hold -4.0
   [INFO RSZ-0094] Found 70 endpoints with setup violations.
   [INFO RSZ-0051] Resized 55 instances: 44 up, 0 up match, 0 down, 11 VT
   [INFO FLW-0977] 2 leaf clock nets split, 0 clock buffers sized up
   [INFO RSZ-0032] Inserted 800 hold buffers.
   [INFO FLW-0961] repaired before legalizing, worst of both corners: setup 20.2, hold 10.0
   [INFO FLW-0979] repaired before legalizing: 0 slew and 0 capacitance violations
   [INFO FLW-0962] 818 new, 42 resized and 13 moved cells; 1731 nets changed, 913 of them still had wires
   [INFO FLW-0967] 44841 signal nets keep wires after global routing

The ECO's log equals run 025's line for line in the lines above, and its
global-route database (``5_4_eco_grt.odb``) has the same checksum. The ECO
route removed the wires of 285 kept nets on pins longer than 0.5 um
(FLW-0988) and started at 18:08. Attempt 1 counted 5,710 and 791 markers
after its first two iterations and stopped in its third with DRT-1231 on
the SI pin of ``u_header_queue.g_head[1].entry[120]``, the same pin as in
runs 024 and 025. The retry removed the wires of that flop's four nets
(FLW-0973). Attempt 2 counted 6,319, 1,386, 1,190, 617, then 593 from the
fifth iteration and 592 from the twenty-third to the thirtieth, in 1 h 18 min
of detailed routing (peak 23.5 GB). FLW-0991 warned of the 592 and the stage
wrote ``5_4_eco.odb`` at about 20:45, so the ECO stage took about 2 h 40 min,
of which the stopped first attempt about 1 h 15 min.

3. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS rusel_lpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   --release: SIGNOFF PASS rusel_lpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

============================  ==============================
Figure                        Run 027
============================  ==============================
Setup SS / TT / FF            +3.1 / +150.2 / +212.0 ps
Hold SS / TT / FF             +11.8 / +13.8 / +8.6 ps
Routing (sign-off)            0 violations
DRC                           0 (103,481 stock markers)
Utilization                   54.17%
Wire length                   435,843 um
Clock-pin slew, port skew     47.6 ps, 46.2 ps
Clock skew                    74.8 ps
Static drop                   1.93% (VSS), 1.83% (VDD)
Power at TT                   176.7 mW
Coverage                      100% lines, 99.4% branches
Mutants                       96.7% of all, 100% of control
============================  ==============================

Every one of the 94 figures in the record run's report equals run 025's,
apart from the RTL simulation's run time (1.9 s against 1.5 s).

The hold figures are the same in ``func`` and ``shift``. ``runs/signoff.csv``
is this run's record.

4. Own Checks
=============

``make own-checks`` passed: scan shift through 16 chains (514 flops in
chains 0 to 13, 501 and 117 in chains 14 and 15), no unknown control output
after reset (1,000 link and 94 APB samples), SLVT share, RC correlation
(6 layers within 8%, each layer's figures equal to run 025's), the cell
count, the clock report and the floorplan check (18 of 18). The stage
margins, set from run 019, are confirmed again:

.. code-block:: text

   stage   margin ps        met    missing      needed ps  result
   place       121.0      98.6%          0           68.7  PASS
   cts          72.0      98.5%          0           44.7  PASS
   CLOCK cts slew_ss 40.8 ... flops_skew 47.8 port_worst 14.4 port_over35 0 port_over47 0
   CLOCK final slew_ss 53.1 ... flops_skew 79.5 port_worst 46.7 port_over35 17 port_over47 0

5. Views and Integration Report
===============================

``signoff run signoff/rusel_lpd.toml --release -j 6 --out
build/signoff/release`` ran beside the record run, 20:50 to 21:23, and gave
SIGNOFF PASS with 29 passed: the 28 of the record run and the record check,
which compared the figures with ``runs/signoff.csv`` (17 of 17 items).

``make views`` (20:50 to 21:03, beside both sign-off runs) wrote the 13
views; the manifest names commit 4a3dc6d and the final database's checksum
(b45a2ce9...). ``make check-views`` (5.0 minutes) passed every check: LEF
size, pins, supply pins, keep-out on M1 to M6 and M9 access; pin order (798
ports); each Liberty's ports and corner; the three port arcs at each corner
within 0.01 ps of the block's own timing; both SDC files. The views' SPEF
equals the sign-off extraction apart from its date.

``make integration-report INTEGRATION_RUN="run 027"`` wrote the clock and
port tables of the integration notes. The worst slack of each interface
equals, to 0.1 ps, the worst that sign-off's timing lists for a path from or
to that interface's ports, in both modes at all three corners. The
testbench of the record run printed the reset figures of the notes
(``rx_active`` 131 cycles after a link reset in mid-traffic, 148 at
start-up, 336 to 359 after link resets inside APB resets).

6. Layout
=========

.. image:: 027_release.png

The final layout (``6_final.def``), drawn by ``flow/layout_image.py``:
macros, standard cells and the keep-out at the north-east corner.

7. What Remains
===============

- The ECO route's first attempt stopped on DRT-1231 at the same pin as in
  runs 024 and 025, on a net that the ECO did not touch; the retry costs
  about 1 h of every full run. Its cause in the router is not found.
- The router's last count after the ECO route (592) is reported, not
  judged, by the stage; sign-off's routing check counts 0 in the written
  layout.
- Port register skew is 46.2 ps against sign-off's 47.05 ps, so a change of
  the block's clock tree has little room.
- Two supply points of the sign-off bump grid, (206.5, 131.77) on VDD and
  (224.0, 129.27) on VSS, lie over the keep-out, where the M9 straps carry
  no pin; the chip's bump plan decides.
- The SRAM Liberty views are typical only, so every figure through an SRAM
  arc is an estimate.
