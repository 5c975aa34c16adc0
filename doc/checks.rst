.. ============================================================================
.. checks.rst : the project's own checks beside sign-off
.. ============================================================================

=========================
Rusel-LPD Own Checks
=========================

The sign-off command measures function, logic, layout and timing of
``rusel_lpd``. The targets of the specification that it does not measure are
held by short scripts of the project, each with its own make target.
``make own-checks`` runs them all, continues past a failure and fails if any
of them failed. A check that cannot run, for a missing tool, file or
database, fails with a message that names what is missing.

Every check was made to fail once on a bad input before it was trusted. The
bad inputs were made in a scratch folder and are not kept.

1. Checks
=========

The checks are listed in the table below with the database or files that each
reads, its limit, the bad input on which it was seen to fail, and its result
on the present design. The present design is the placed database
``3_place.odb`` (37,956 standard cells and 22 macros); no clock tree, routed
or final database of the block existed when the table was written.

====================  ==================================  ========================  ====================================  ==============================
Target                Reads                               Limit                     Seen to fail on                       Result on the present design
====================  ==================================  ========================  ====================================  ==============================
``scan-shift``        final or placed odb, chain list     every chain shifts, with  a chain list with one flop taken off  PASS, 16 chains (14 of
                      ``scan_chains.tsv``                 its output first known    chain 3: that chain was first known   514 flops and one of 501 on
                                                          after exactly its length  after 514 edges, 292 of 579 bits      ``link_clk``, 117 on
                                                                                    wrong                                 ``apb_pclk``), every bit right
``reset-x``           RTL of ``design.json``,             no control output         the RTL with the reset of             PASS, 1,000 link and 94 APB
                      ``models/``                         unknown after reset       ``fab_last`` removed: unknown in all  samples, none unknown;
                                                                                    1,000 link samples                    ``rx_active`` rose in cycle 142
``slvt-share``        final or placed odb                 SLVT at most 35% of       the placed odb with every RVT cell    PASS, 1,475 of 37,956 cells,
                                                          standard cells            swapped to SLVT: 68.9%                3.9%
``rc-correlation``    routed odb, ``set_rc.tcl``,         R and C within 8% per     no routed odb; the placed odb; a      FAIL, no routed database
                      the kit's extraction rules          layer, nets over 10 um    routed example design (section 2.4)
``stage-margins``     placed, clock tree and final odb,   95% of the 1,000 worst    final slacks 100 ps below the         FAIL, ``4_cts.odb`` and
                      final SPEF, ``stage_margins.tcl``   endpoints within margin   placed ones: 0% met                   ``6_final.odb`` missing
``cell-count``        synthesized odb                     none (report)             a missing odb                         37,641 cells, 21.6% under the
                                                                                                                          planned 48,000
``clock-report``      clock tree and final odb, final     none (report); fails on   a tree with 18 of the 40 SRAM clock   run 018 (d), tree: flops 332.7
                      SPEF, ``set_rc.tcl``                a clock pin without       pins cut off (run 018): "no clock     to 358.3 ps at SS, port
                                                          arrival                   arrival at" each; a folder without    registers within 14.2 ps of
                                                                                    ``6_final.odb``: "6_final.odb         their mean, clock-pin slew
                                                                                    missing"                              43.6 ps
``check-floorplan``   final or placed odb, chain list     utilization 53.5 to       copies of run 010's ``5_route.odb``:  PASS, 16 of 16 on the present
                      ``scan_chains.tsv``                 54.5% routed and 51.5 to  an M8 segment added to a signal net   outline's ``3_place.odb``
                                                          52.5% placed, nothing in  gave ``layers/wires`` 1 above M7, an  (run 021): 51.98%, longest
                                                          the keep-out, signal      M3 segment in the keep-out gave       chain 514 flops
                                                          wiring on M1 to M7, only  ``keepout/metal`` 1 inside, an M9
                                                          VDD and VSS on M8 and     box on a signal net gave
                                                          M9, chains of at most     ``layers/supply`` 1 on other nets.
                                                          1,500 flops               Run 014's ``6_final.odb`` gave
                                                                                    53.45% routed, and copies of it and
                                                                                    of the present placement with a die
                                                                                    10% larger or with 1,000 to 1,500
                                                                                    ``BUFx16f`` cells added gave 46.56
                                                                                    to 54.92% (Rusel-LPD Flow
                                                                                    Description, section 9)
====================  ==================================  ========================  ====================================  ==============================

On the final database of run 022, routed with its timing ECO and taken
through ``finish``, ``make own-checks`` gave the results listed below. The
run was built at d32261a, whose utilization windows (53.5% to 54.5%
routed) and stage margins it was judged against.

====================  ===================================================================
Target                Result (run 022)
====================  ===================================================================
``scan-shift``        PASS, 16 chains
``reset-x``           PASS, 1,000 link and 94 APB samples, none unknown
``slvt-share``        PASS, 4.2%
``rc-correlation``    PASS, 6 layers within 8%
``stage-margins``     FAIL: placement at 121 ps PASS (97.8% met, 109.3 ps needed), tree at
                      72 ps FAIL (73.3% met, 104.1 ps needed); both set from run 019
``cell-count``        37,641 cells, 21.6% under the planned 48,000
``clock-report``      final layout: flops within 73.1 ps, port registers within 47.4 ps of
                      their mean, clock-pin slew 48.5 ps at SS
``check-floorplan``   PASS, 18 items, 54.04% routed
====================  ===================================================================

Run 020, judged before its ECO, failed the floorplan check on utilization
alone (53.13% on the previous outline) and gave 90.6% for the tree margin.
The outline was derived again from run 019's area (Rusel-LPD Flow
Description, section 3.1), run 021 placed it, and run 022 routed it. The
new placed window was seen to fail on run 020's placement on the previous
outline (51.25%).

2. Methods
==========

2.1 Scan shift
--------------

``scripts/scan_shift.sh`` writes the netlist of the final database, or of the
placed one until the final one exists, with ``write_verilog`` into
``build/checks/scan``. Fill, decap and tap cells are left out. The standard
cell models are generated there at each run by ``read_liberty`` of Yosys from
the function and ``ff`` groups of the kit's typical Liberty files, for the
LVT, RVT and SLVT cells. Yosys does not read a state table, so the clock gate
``ICGx1_ASAP7_75t_L`` takes the project's model in ``models/``, written from
the Liberty state table, and the macros take their models from ``models/``.

The testbench ``tests/scan/scan_shift_tb.sv`` holds ``scan_mode`` and
``scan_en`` high and runs both clock ports at 100 MHz. It drives a random bit
into every ``scan_in`` on each cycle for twice the longest chain plus 64
cycles, and compares each ``scan_out`` with the bit applied to its chain as
many cycles earlier as the chain has flops. QN feeds the next SI, so every
stage inverts, and a chain of odd length returns the complement. The flops
start unknown in Icarus, so a chain's output must also stay unknown until
exactly its length in edges has passed. A run takes about a minute.

2.2 Four-state reset
--------------------

``scripts/reset_x.sh`` simulates the RTL in Icarus with the testbench
``tests/reset/reset_x_tb.sv``. Both resets are asserted from time zero for
16 APB cycles with every input unknown. The inputs then go idle, with random
data, and both resets end together. For 1,000 link cycles after that, on
every falling edge of its clock, no control output may be unknown:
``rx_active``, ``rx_header_credit``, ``rx_line_credit``, ``alloc_ready``,
``fab_valid``, ``fab_last``, ``fab_keep`` and ``scan_out`` on ``link_clk``,
and ``apb_pready``, ``apb_pslverr`` and ``apb_irq`` on ``apb_pclk``. The
clock gate wrapper instantiates the kit cell, which is simulated with the
project's model ``models/ICGx1_ASAP7_75t_L.sv``. That model is not in
``design.json`` and not read by synthesis.

2.3 SLVT share
--------------

``scripts/slvt_share.tcl`` counts the standard cells of the database: every
instance but the macros and the fill, decap and tap cells. A cell is SLVT
when its master ends in ``_SL``. The share is the SLVT count over that total.

2.4 RC correlation
------------------

``scripts/rc_correlation.tcl`` extracts the routed database with the kit's
``rcx_patterns.rules`` and with ``-max_res 0 -no_merge_via_res``, so that
every wire shape keeps a resistor of its own and with it its layer. For every
signal and clock net whose routed center line is longer than 10 um, the
length, the extracted resistance and the extracted capacitance, coupling
included, of each wire segment are added to its layer. The estimate of a
layer is its summed length times the ``set_layer_rc`` values of
``build/tech/set_rc.tcl``. The error is the estimate less the extracted value,
over the extracted value, in R and in C.

Only the layers of global routing, M2 to M7 as ``flow/config.mk`` sets them,
are held to 8%. The estimates never put wire on M1, so its pin access
segments are listed but not checked. Vias are not compared.

The global routing guides give neither extracted values nor the tracks of
the wires, so the check needs a routed database (``5_route.odb`` or
``6_final.odb``) and fails with "no routed database" without one. The
extraction and the sums were run on the flow installation's routed ``gcd``
example in a scratch folder. 13 nets there are longer than 10 um, and each of
M2 to M5 missed in R or C, by 11.5 to 62% at worst, so the check reported
four failed layers.

2.5 Stage margins
-----------------

``scripts/endpoint_slack.tcl`` writes the setup slack of every endpoint at one
stage, at the slow corner (the kit's SS Liberty files and the macros'
typical views), with the SDC that the flow wrote for that stage. The stages
are timed as the table below gives.

=========  ===============  ===================  ============================
Stage      Database         Clocks               Parasitics
=========  ===============  ===================  ============================
place      ``3_place.odb``  ideal                placement estimate, set_rc
cts        ``4_cts.odb``    propagated           placement estimate, set_rc
final      ``6_final.odb``  propagated           ``6_final.spef``
=========  ===============  ===================  ============================

The final slack stands for the signed-off slack. The timing folder of the
sign-off's early run holds no slack per endpoint, and no full run has been
made yet, so the check computes it from the final database and the SPEF that
the flow extracts. ``scripts/stage_margins.tcl``
takes the 1,000 endpoints with the least final slack and counts, for each
stage, those where the stage's slack less its margin is at or below the final
slack. A stage passes at 95%. An endpoint that a stage does not have counts
as missed. The check also prints the margin at which 95% would have been met.

The margins are kept in ``flow/stage_margins.tcl``. They were first 31 ps for
both stages, from the placed database with every layer's R and C raised by
the 8% that the RC correlation allows. Run 011, the first full run with a
final database before its ECO, needed 98.5 ps after placement and 46.7 ps
after the tree (53.5% and 87.5% met at 31 ps), and 104.2 and 45.8 ps after
the ECO, because placement is timed with ideal clocks and repair closes each
stage to zero. The margins were then 105 and 47 ps. Run 011 met them by
construction. Run 014, the first test of them, needed 161.7 and 112.2 ps
before its ECO, because its routes ran longer than the estimates of every
stage. Run 019, the first full run with the balanced tree, set them to 121
and 72 ps (120.9 and 71.1 ps needed on its layout before the ECO). Run 020
confirmed the placement margin (106 ps needed) and not the tree margin (92
ps), both before its ECO. Run 022, the first with the ECO in the layout,
confirmed the placement margin again (109.3 ps needed, 97.8% met) and not
the tree margin (104.1 ps needed, 73.3% met). Its worst endpoints are the
egress paths of one 87-load net whose wire delay no stage before routing
sees; the margin is left at 72 ps until a run without such nets judges it.

2.6 Cell count and chain length
-------------------------------

``cell-count`` runs ``scripts/cell_count.tcl`` on the synthesized database
and prints the deviation from the planned 48,000 cells. The figure is an
estimate of the plan, not a limit, so the target fails only when it cannot
run. The ceiling on cells is the sign-off's size check. The chain length
limit of 1,500 flops is held by ``check-floorplan``, which ``own-checks``
runs as well.

3. Release 1.1
==============

Release 1.1 is an ECO on release 1.0's layout, and its own checks are listed
in the table below. They run at commit 04e989b, whose ``rtl/`` and ``tb/``
are release 1.0's and whose Makefile holds their targets. There ``make
eco-own-checks`` runs the ones on the ECO's layout; the other three are steps
of the build. From release 1.2 on, the whole flow is built from ``rtl/``,
which holds release 1.1's change, and the checks of Section 2 apply.

=======================  ==========================================  ==========================================  ==========================================
Target                   Reads                                       Limit                                       Seen to fail on
=======================  ==========================================  ==========================================  ==========================================
``check-identity``       release 1.0's rebuilt ``6_final.odb``,      every DEF section's digest equal to         run 027's DEF with one component moved
                         ``runs/027_layout.digest``                  run 027's                                   by one site (COMPONENTS) and with one
                                                                                                                 wire piece moved by one track (NETS)
``eco-logic-check``      the patched database's netlist, the         every flop, clock gate and macro input      run 029's patch (18 points unproven,
                         patched synthesized netlist                 proven equal, none on one side only         ``runs/029_eco_trial.rst``)
``eco-summary``          the ECO's and release 1.0's final odb,      no start cell moved or removed unlisted;    run 028's layout before the route
                         the routes' reports                         each rerouted net changed or listed by      reports were read (245 nets listed
                                                                     a route                                     only by a route)
``eco-scan-shift``       the ECO's final odb, its chain list         as ``scan-shift``                           as ``scan-shift``
``eco-reset-x``          the patched RTL of ``eco/design.json``      as ``reset-x``                              as ``reset-x``
``eco-slvt-share``       the ECO's final odb                         as ``slvt-share``                           as ``slvt-share``
``eco-check-floorplan``  the ECO's final odb, its chain list         as ``check-floorplan``                      as ``check-floorplan``
``eco-rc-correlation``   the ECO's final odb                         as ``rc-correlation``                       as ``rc-correlation``
``eco-clock-report``     release 1.0's and the ECO's final layouts   report only                                 as ``clock-report``
=======================  ==========================================  ==========================================  ==========================================

Stage margins do not apply to the ECO, since its placement and clock tree
are release 1.0's, and the cell count stays release 1.0's synthesis.
