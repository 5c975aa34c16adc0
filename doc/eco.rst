.. ============================================================================
.. eco.rst : release 1.1, a functional ECO on release 1.0's layout
.. ============================================================================

==============================
Rusel-LPD Release 1.1 ECO
==============================

Release 1.1 adds the register ``CHECK_CTRL`` and its bit ``WR_PART_SPARSE``
(Interface Specification, Sections 3.1, 4.1, 4.2 and 5). It is built as a
functional ECO on release 1.0's final routed layout, with no new floorplan and
no new run of release 1.0's flow after its database. The RTL and testbench
change is one patch, ``eco/release_1_1.patch``, which ``make eco-source``
applies to a copy under ``build/eco1/src``. The sign-off configuration of
release 1.1 is ``signoff/rusel_lpd_eco1.toml``, with the locked limits
unchanged and a ``[frozen]`` table whose start is release 1.0's final
database.

The stages below run at commit 04e989b, whose RTL, testbench and flow scripts
are release 1.0's, so that ``make`` there rebuilds release 1.0's database.
From release 1.2 on, ``rtl/`` and ``tb/`` hold the patch, the whole flow is
built from them, and the ECO's scripts stay in ``eco/`` outside the build.

1. Stages
=========

The ECO runs as make targets on release 1.0's final database, each writing a
database of its own under ``build/eco1``. They are listed below.

====================  =====================================================  ==========================================
Target                Work                                                   Output
====================  =====================================================  ==========================================
``base``              release 1.0's database from a clean build, held to     ``build/flow/.../base/6_final.odb``,
                      run 027's layout (Section 6)                           ``build/checks/identity/report.txt``
``eco-source``        patched copy of ``rtl/`` and ``tb/``                   ``build/eco1/src``
``eco-synth``         release 1.0's synthesis step on the patched copy       ``build/eco1/synth/.../1_2_yosys.v``
``eco-diff``          logic difference against release 1.0's final netlist   ``build/eco1/logic_patch.tcl``,
                      (Section 2)                                            ``build/eco1/logic_diff.txt``
``eco-logic``         the difference applied to release 1.0's final          ``7_1_logic.odb``, ``new_cells.tsv``,
                      database, new cells unplaced                           ``removed_cells.tsv``
``eco-place``         new cells into fill sites near their nets, scan        ``7_2_place.odb``, ``scan_chains.tsv``
                      stitching and clock hook-up (Section 3)
``eco-route``         the changed nets routed, every other wire held         ``7_3_route.odb``
                      (Section 4)
``eco-repair``        extraction, timing in both modes at SS and FF, repair  ``7_4_repair.odb``
                      of endpoints that the ECO broke
``eco-finish``        fill, the flow's final report and GDS                  ``build/eco1/flow/.../eco1/6_final.odb``,
                                                                             ``6_final.gds``
====================  =====================================================  ==========================================

2. Logic difference
===================

No tool computes a functional patch, so ``eco/logic_diff.py`` derives it.
Both netlists are read with the cells' Liberty functions. Registers and ports
keep their names from release 1.0's synthesis to its final netlist, so they
anchor the comparison. Every net of the patched netlist is matched by function
to a net of the final netlist where one exists, by simulation over random
patterns and the input patterns of a proof between the two synthesized
netlists, which also lists the endpoints whose function changed. Logic of the
patched netlist that has no match becomes new cells, named with the prefix
``eco1_``. New flops are the scan twin ``SDFHx1`` with ``SE`` on the scan
enable. Endpoints whose function changed are rewired to the new logic. The patched
base is then proven against the patched synthesized netlist flop by flop,
with the new flops' outputs as free inputs of both sides. Each counterexample
of that proof joins the patterns with 63 patterns near it, in which every
input is flipped with a chance of 1/256 to 1/4, and the patch is derived
again. One counterexample alone rarely separates a false match, because the
changed function hides behind a rare condition. With one counterexample a
point, the 18 open points of run 029 stayed open after two rounds. From the
fourth round on, the nets that the patch reused in the fan-in of an open point
are no longer trusted, and the loads that wanted them get a copy of the
patched netlist's own logic. The stage fails after eight rounds, or earlier
when a round adds nothing, while any point is left unproven.

A gate of release 1.0 that the patch leaves without a load stays in place:
its output is disconnected and its inputs keep their wires, because the frozen
placement admits no removed start cell other than fill. These gates are
listed in ``removed_cells.tsv`` with that reason, and none is removed.

The difference of the present patch, from ``make eco-diff`` in run 030 on run
027's database, is given in the table below. The second round was proven.

================================================  =======
Item                                              Count
================================================  =======
Endpoints whose function changed                  58
New gates                                         168
New flops (``check_ctrl``, held word bit 7,       3
``wr_part_sparse``)
Connections of release 1.0's cells changed        29
Gates of release 1.0 changed in place             40
Gates of release 1.0 left without load            101
Nets of release 1.0 whose pins changed            22
New nets                                          171
Width of the new cells                            1,164 sites
================================================  =======

Of the changed endpoints, 32 are the bits of ``apb_prdata`` and 8 others lie
in the APB decode and the enable crossing's control (``access_state``,
``access_served``, ``apb_pready``, ``apb_pslverr``, ``enable_dirty``,
``enable_stale``, ``request_sent``). The other 18 are error bits of the
header queue ahead of CHK (14 ring entries and two of the head register) and
of the tag stage, which take the new class-4 rule. Run 029's difference found
only 9 of these, since its simulation alone decided which endpoints changed.
A patch written by hand at the points where the RTL changed would need fewer
gates. The derived difference is larger because synthesis restructured the
decode and read multiplexer of ``lpd_regs`` around the new offset. It is kept,
since every gate of it is proved against the patched netlist.

3. Placement, scan and clock
============================

Each new cell takes the free site nearest to the mean position of the pins of
its nets, ignoring clock, scan and nets of more than 24 pins. A site is free
when only fill cells cover its span, it lies on the site grid in the row's
orientation, it respects the placement blockages and macro halos, and no held
wire crosses the cell's M2 pin or obstruction shapes. Only the fill cells
under new cells are removed. No cell of release 1.0 other than fill is moved
or removed, and the stage fails if one is.

Each new flop is inserted into the chain of the nearest chain flop of its
clock on an ungated leaf, just ahead of that flop. It takes that flop's
``SI`` net, its ``QN`` drives that flop's ``SI``, and it hangs on that flop's
leaf clock net and scan-enable branch. No clock buffer is changed, and the
limit of 1,500 flops a chain is checked. The chain list of the ECO is written
to ``build/eco1/scan_chains.tsv``.

After the route, the ECO's layout is extracted and timed in both modes at SS
and FF, and an endpoint is broken when its slack falls below the lesser of
its slack in release 1.0 and the margins of 1.0's timing ECO (20 ps for
setup, 10 ps for hold). Cells of release 1.0 keep their masters and places,
so setup is repaired on the worst path to each broken endpoint in two ways.
A start net that feeds new cells as well as start cells gets a ``BUFx4``
(``SL``) that takes the new loads, placed in fill beside its driver. Where
the start net feeds buffers of its own, the new buffer is fed from the one
with the most setup slack, so that the net that gains a pin, and is routed
again, lies off the broken path. New cells on the path take the ``SL``
flavour of their master, which has the same footprint. Hold is repaired by
delay buffers ahead of the endpoint. The repaired cells are routed as in
Section 4, and the stage fails if any endpoint is still broken. The flow's
``repair_timing`` is not used, because it made no progress with only new
cells free to change and then crashed in ``dbInst::swapMaster`` (run 030).

4. Routing
==========

4.1 Held and released nets
--------------------------

The nets whose pins changed are routed, together with the held nets that
cross a new cell (Section 4.2). Every other net's wire is set aside, and its
exact shapes, patches included, stand in as fixed special wiring, so that
global and detailed routing see only the routed nets and cannot move a held
wire. After the route the original wires are restored, and every held net is
compared with release 1.0's shape by shape. The stage fails on any
difference, on a net left without wiring, or on any marker in the router's
own count at the end of its only attempt.

A held net is released when any of its M1, V1 or M2 shapes, via pads
included, touches the footprint of a cell that the start lacks. The rule is
applied to the placed database before global routing and names no net or
cell, so it serves any patch, and the repair buffers of ``eco-repair`` as
well, whose route takes ``7_3_route.odb`` as its start. A released net loses
its wire and its guides and is routed from its pins. Released nets count
toward ``nets_rerouted`` like the changed nets.

The router's checker then runs over the areas around the new cells, on the
ECO layout and on release 1.0's, and the stage fails on a marker that
release 1.0's layout does not have. Spacing markers whose only source is one
net are listed but do not fail the stage. They are notches between the M3
pads of a VIA23 and a VIA34 on a short stub, which the router does not count
and which release 1.0's layout carries in the same areas (25 of its 29
markers there). New markers of the two classes whose presence depends on the
checker's box (Section 4.3) are listed and do not fail either. Every other
new marker fails the stage, a marker of one net of any other rule, such as
minimum area, among them. With one new cell moved by two sites, the check
failed on 9 new markers (shorts, spacing and minimum area on M1). The check as
it now stands, run on run 031's routed database with one NAND2 cell moved by
two sites and the area around it, failed on 3 new minimum-area markers on
M1.

The route of the present patch on run 029's placement is summarized in the
table below.

==============================================  ========
Item                                            Count
==============================================  ========
Nets whose pins changed                         275
Held nets released (19 of them clock nets)      182
Nets routed                                     457
Nets whose wire differs from release 1.0's      456
Nets held                                       46,246
==============================================  ========

4.2 Wires across new cells
--------------------------

Fill cells have no pins, so release 1.0's router ran M2 and M3 freely across
them. A new cell placed in fill sites then finds held wires on the tracks
over its M1 pins. Placement (Section 3) only asks for one free landing for
each pin, but the cell's pins need landings that suit one another and a way
out on M2, and the router can move neither a held wire nor its own access
points. Run 029's route, with every other net held, stalled at 18 markers.
It was run again from the same placement with the marker report written
after each iteration, and gave the same counts (576, 142, 141, 79, 35, 32,
32, 18, 18), the first of them from a run stopped after iteration 0. Its
markers are classified in the table below by the objects involved and by
where they lie.

=================================================  =========  =========  =========  =========
Class                                              Iter. 0    Iter. 1    Iter. 3    Iter. 7
=================================================  =========  =========  =========  =========
Held wire against a routed net, in a new cell      83         32         45         18
Held wire against a routed net, elsewhere          270        60         9          0
Two routed nets, in a new cell                     65         46         25         0
Two routed nets, elsewhere                         29         0          0          0
Routed net alone (one net, or pending recheck)     96         0          0          0
Routed net against a cell of release 1.0           20         0          0          0
Routed net against a supply rail                   13         4          0          0
Total                                              576        142        79         18
=================================================  =========  =========  =========  =========

The markers of the first iteration are spread over the block, 248 of them
more than 0.5 um from any new cell, and are the router's usual first-pass
conflicts. From the third iteration on, almost all lie inside new cells.

The 18 markers left are all on M2 (14 shorts, 3 end-of-line keep-outs and
one end-of-line spacing) in 12 new cells, between 14 held nets and the nets
of the cells' pins. Each one lies on a held M2 shape over an M1 pin of the
cell: 14 on wires of 0.27 to 4.2 um that cross the footprint, 4 on a via pad.
Every held net in the markers of iterations 3 to 8 touches a new cell's
footprint with an M1, V1 or M2 shape, but for two in iteration 3, whose
markers the router cleared. Release 1.0's layout and the placement are both
legal. The held wires only take the tracks that the new pins need.

With the rule of Section 4.1, the first attempt on the same placement went
from 1,286 markers to 198, 122, 4 and 0 in five iterations, at 4 threads.

4.3 The router's checker in areas
---------------------------------

In run 030 the first route ended at 0 markers in the router's count, and the
checker over the areas around the new cells listed three markers that
release 1.0's layout lacks: a corner spacing on M2 at (69.22, 3.98) um
between two released nets, and two end-of-line keep-outs on M3 at
(51.11, 47.89) and (52.52, 47.89) um, each between a held and a routed net.
Checked again in square boxes centred on each of them, none appeared with
sides of 2 or 6 um, and all three did with 12 um. A whole-block run of the
checker, as sign-off tiles it, took over 32 GB and was stopped by the
kernel. New markers of these two classes, corner spacing on M2 and
end-of-line keep-out on M3, are therefore listed and do not fail the stage,
and sign-off's routing check judges them on the final layout. No other class
was measured, so a new marker of any other class fails.

5. Bounds
=========

The frozen figures of the ECO are goals of its sign-off configuration. Their
bounds below are derived from the patched logic of Section 2 and from the
fill that its cells can displace, before the first ECO run on a database.

The terms are the patched logic's new cells, *G* = 144 (975 sites), and an
allowance for timing repair of one hold buffer (``BUFx2``, 5 sites) for each
changed endpoint and new flop, *R* = 52 (260 sites). The fill cells of
release 1.0 are 1 to 22 sites wide (``FILLERxp5`` to ``DECAPx10``).

* A fill cell is removed only when a new cell covers at least one of its
  sites, and no site lies under two new cells, so at most one fill cell is
  removed for each site of new cells: 975 + 260 = 1,235.
* Each new cell leaves at most two remnants of removed fill, each under 22
  sites. Filled largest first from the widths 22, 14, 10, 6, 4, 2 and 1, any
  remnant under 22 sites takes at most three fill cells, so the cells added
  are at most *G* + *R* + 6 (*G* + *R*) = 7 x 196 = 1,372.
* No cell of release 1.0 moves: 0.
* The nets rerouted are those whose pins change: the 144 new nets, the
  existing nets that new cells' 375 inputs join, the 26 changed connections,
  the 35 disconnected outputs, four nets for each new flop's scan and clock
  hook-up (12), and two for each repair buffer (104), at most 696.

The goals are listed in the table below.

==================  =====  ==============================================
Figure              Bound  Derived from
==================  =====  ==============================================
``cells_added``     1,372  new cells, repair allowance, refill
``cells_removed``   1,235  sites of new cells and repair buffers
``cells_moved``     0      no start cell moves
``nets_rerouted``   696    changed pins of the patch, scan, clock, repair
==================  =====  ==============================================

The patch has grown since these bounds were derived (171 new cells and 1,164
sites in run 030, Section 2), and the held nets that the route releases
(Section 4.1) are not among the terms. The bounds were kept as they were
derived. Sign-off measured the figures of run 030 below them: 183 cells
added, none removed or moved (sign-off counts neither fill nor refill), and
596 nets rerouted.

6. Identity of release 1.0's database
=====================================

Release 1.1 is defined on run 027's layout, so ``make base`` rebuilds release
1.0's database and ``make check-identity`` holds it to that layout. A DEF of
the database is digested section by section, with every statement sorted, a
net's pins and wire pieces sorted, and each wire piece split into single
segments with ordered ends. The digest of run 027's ``6_final.odb`` is
committed as ``runs/027_layout.digest``. The check fails on a component moved
by one site and on a wire piece moved by one track.

A checksum of the database file cannot serve. OpenROAD's incremental pin
access, which runs from the global route on, numbers the access points of the
cells that it updates in an order that follows memory addresses. Two builds
in one folder therefore gave global-route databases with different checksums
and byte-identical DEFs, and the difference carries on to the final database.
A clean clone built on another machine gave every sign-off figure of run 027
with another checksum of ``6_final.odb`` (a7d0bc2e), which run 028 below
reproduced. Synthesis, floorplan, placement and
clock tree gave run 027's checksums in every folder tried, on the root file
system and on a tmpfs with the platform copied to it.

The release run (run 028), a clean clone in another folder, shows the same.
The checksums of its databases are listed below against run 027's.

=====================  ==========  ==========  =====================================
Database               Run 027     Run 028     DEF
=====================  ==========  ==========  =====================================
``1_synth.odb``        9d24d8ef    9d24d8ef    (same file)
``3_place.odb``        02d66523    02d66523    (same file)
``4_cts.odb``          58caef17    58caef17    (same file)
``5_1_grt.odb``        a11c1b72    f3f6f2e3    not compared
``5_2_route.odb``      f0060699    d152ad53    not compared
``5_4_eco_grt.odb``    6be49f7d    282c10bf    byte-identical, digest equal
``6_final.odb``        b45a2ce9    a7d0bc2e    digest equal (``make check-identity``)
=====================  ==========  ==========  =====================================

The final database of run 028 has the checksum a7d0bc2e that the build on
the other machine gave, and its digest equals run 027's in every section,
so that build's layout is run 027's as well. A second clean clone in a third
folder, to show the check once more, was not built.

7. Release 1.0's ECO route
==========================

7.1 The stop on DRT-1231
------------------------

Release 1.0's timing ECO routes run 027's routed database again with its
wires kept. In every full run its first attempt stopped in the second
optimization iteration with DRT-1231 on the ``SI`` pin of
``u_header_queue.g_head[1].entry[120]``. From its second iteration on, the
detailed router adopts a pin into a routing window when a wire end of the
pin's net, written with zero extension, or a via lies on the pin's shape
inside the window, and then stops if none of the pin's access points lies in
that window. The kept wire of ``_07446_``, which drives that ``SI``, is stored
as two M2 pieces cut at x = 192.660 um, a gcell line (338 x 0.570 um) left by
the earlier route. The pin's M2 bar runs from 192.545 to 192.668 um, and its
access points stand at 192.573, 192.609 and 192.645 um, all west of the line.
The window that starts at the line holds the cut end but no access point. It
was routed because the ECO's hold buffer ``hold15293`` placed in it met the
kept net ``_07231_`` on M2, and kept nets cannot move before the fourth
iteration. The cell itself was not moved or resized, and its access points
are the same before and after the ECO.

A scan of every kept wire of run 027's ECO input found three such ends: this
``SI`` and two ``SE`` pins, whose nets the long-pin rule of release 1.0's
stage already strips. The stops of runs 019 and 020 on ``SE`` pins are taken
to be the same case; their databases are gone.

Release 1.1's route holds every untouched net as special wiring, which the
router never adopts into a window, so no kept wire end can stop it. Release
1.0's stage keeps its retry, since its scripts are frozen.

7.2 The router's last count
---------------------------

The 592 markers that release 1.0's ECO route reported at its end are the
markers of the first attempt at its stop, carried into the retry. The second
``detailed_route`` in one session rebuilds the router's region query, which
empties its marker tree but not the block's marker list. Workers find markers
only through the region query, so the old markers are never checked or
removed. The first attempt stopped at "70% with 592 violations", the retry
began at "10% with 592 violations", and its count stood at 592 from iteration
20 to 30 with each iteration taking no time. Run 024 behaved alike (615 and
615), and run 022, which needed no retry, ended at 0. The retry's own markers
therefore reached 0.

The 592 markers are classified in the table below by the nets they involve.

======================================================  =======
Class                                                   Markers
======================================================  =======
ECO net (new hold-buffer nets and changed nets)         154
against kept wires
Kept net against a supply rail                          181
Kept net against a kept net or cell                     91
Scan-enable nets stripped by the long-pin rule          166
(110 of them pending rechecks, not violations)
Total                                                   592
======================================================  =======

Two markers of each rule and class (58 in all) were checked with the
router's checker on windows 2 um larger than the marker in run 027's final
database, and none was found there. A control with two nets shorted at the
first box gave 3 markers. Every marker of the second and third classes
involves one of the clock nets with the tree's non-default rule; the checker
finds none of them on the same wires before the route, and why the router
raises them was not settled.

Release 1.1's route runs once, in a session of its own, and its stage fails
unless the router's count ends at 0.
