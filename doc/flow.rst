.. ============================================================================
.. flow.rst : implementation flow of rusel_lpd and its settings
.. ============================================================================

==========================
Rusel-LPD Flow Description
==========================

``rusel_lpd`` is implemented flat on ASAP7 by the OpenROAD flow scripts,
driven from the project's ``Makefile`` with the configuration
``flow/config.mk`` and the hook scripts in ``flow/``. Every stage writes its
database under ``build/flow/results/asap7/rusel_lpd/base``, so a later stage
restarts from the last one that changed. The technology set-up, the
floorplan, the power grid and scan are the project's own scripts, and they
find every object by query: macros by master name and instance path, ports by
name, flops by master and clock.

1. Stages
=========

The stages, their make targets and the databases that they leave are listed
below.

=============  ==================  ==================================================  ==================================
Target         Flow step           Project scripts                                     Database
=============  ==================  ==================================================  ==================================
``tech``       (before the flow)   ``flow/tech_setup.tcl``                             ``build/tech/*``
``synth``      synthesis           ``flow/flow_sdc.tcl``, ``scripts/cell_count.tcl``   ``1_2_yosys.v``, ``1_synth.odb``
``floorplan``  outline, pins,      ``flow/pins.tcl``, ``flow/floorplan.tcl``,          ``2_1_floorplan.odb``
               macros, keep-out,   ``flow/scan_swap.tcl``
               scan flops
\              taps                the platform's ``tapcell.tcl``                      ``2_3_floorplan_tapcell.odb``
\              power grid          ``flow/pdn.tcl``, ``flow/pdn_pins.tcl``             ``2_floorplan.odb``
``place``      global placement,   ``flow/scan_stitch.tcl``                            ``3_3_place_gp.odb``
               scan chains
\              repair, legalizing  ``flow/place_repair.tcl``,                          ``3_place.odb``
                                   ``flow/report_place.tcl``
``cts``        clock tree, SRAM    ``flow/cts_pre.tcl``, ``flow/cts_post.tcl``         ``4_cts.odb``
               clocks, repair
``route``      global route,                                                           ``5_1_grt.odb``
               repair
\              detailed route,                                                         ``5_3_fillcell.odb``
               fill cells
``eco``        timing ECO          ``flow/eco_extract.tcl``, ``flow/eco.tcl``          ``5_4_eco.odb``, copied to
                                                                                       ``5_route.odb``
``swap``       VT swaps            ``flow/eco_extract.tcl``, ``flow/vt_swap.tcl``      ``5_5_swap.odb``, copied to
                                                                                       ``5_route.odb``
``final``      fill, report, GDS                                                       ``6_final.odb``, ``6_final.gds``
=============  ==================  ==================================================  ==================================

``make ci-flow`` runs the stages through ``place`` on a clean build and then
the checks of section 9. ``make signoff`` runs every stage on a clean build,
then the whole sign-off in both modes and the project's own checks
(``make own-checks``). Both parts run even when the first fails, and either
failure fails the target. A flow built in another folder is judged with
``signoff run signoff/rusel_lpd.toml -D results=FOLDER``.

2. Technology set-up
====================

``flow/tech_setup.tcl`` reads the installed kit at build time and writes the
cell lists and the layer RC into ``build/tech``. Nothing from the kit is
copied into the project. The lists only remove cells or tighten rules, as the
table below shows.

===================  ==========================================================================
File                 Content and reason
===================  ==========================================================================
``dont_use.txt``     the platform's list (``*x1p*``, ``*xp*``, ``SDF*``, ``ICG*``), and every
                     flop whose output is Q (``DFFHQx4``, ``DFFLQx4`` in each Vt). Every ASAP7
                     scan flop drives QN only, so such a flop could not be swapped for one.
``scan_twins.txt``   ``DFFHQNxN`` to ``SDFHxN`` of the same Vt, for drives 1 to 3
``clock_cells.txt``  LVT buffers of drive 4 to 12, for the clock tree
``hold_cells.txt``   ``BUFx2_ASAP7_75t_L``; the ``HB`` delay cells stay barred by ``*xp*``
``tie_cells.txt``    ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``
``fill_cells.txt``   LVT ``FILLER`` and ``DECAP`` cells
``set_rc.tcl``       the platform's layer RC, with M8 and M9 at 8.4 and 8.9 ohm/um, clock
                     nets estimated on M5 (19 ohm/um in place of the platform's 51), and
                     five values scaled to this block's extraction (table below)
===================  ==========================================================================

The platform's layer RC was fitted on other designs. Where the extraction of
run 010's routed nets (and for M2 capacitance, run 011's) differed from it by
more than the 8% of the RC correlation check, the value is divided by the estimate's ratio to extraction,
as listed below.

=====  ======================  ===============
Layer  Estimate / extraction   Value scaled
=====  ======================  ===============
M2     1.511, 1.089            resistance, capacitance (run 011)
M3     1.138                   resistance
M4     1.113                   resistance
M5     1.087                   capacitance
M7     0.803                   capacitance
=====  ======================  ===============

Correlation record. On run 027's final database ``make rc-correlation``
compared the estimate that every stage before routing uses (``set_rc.tcl``)
with the extraction of the 9,249 routed nets longer than 10 um, per layer,
in R and C, against the 8% limit. Every layer is within 4.2%:

=====  ============  =======  =======  ======
Layer  Length (um)   R err    C err    Result
=====  ============  =======  =======  ======
M2     55,363.0      +0.1%    -1.6%    PASS
M3     96,654.8      -0.0%    -3.1%    PASS
M4     69,244.8      -0.0%    +2.8%    PASS
M5     45,607.0      +0.9%    -4.2%    PASS
M6     87,020.4      -0.4%    -2.1%    PASS
M7     8,598.9       -0.1%    -0.3%    PASS
=====  ============  =======  =======  ======

The stage margins (``flow/stage_margins.tcl``) were set from run 019: 121 ps
after placement and 72 ps after the tree. Runs 020 and 022 confirmed the
placement margin (106 and 109.3 ps needed); neither confirmed the tree
margin (92 and 104.1 ps needed). Since the fanout limit of run 024 both are
confirmed: 69.2 and 47.9 ps needed in run 024, and 68.7 and 44.7 ps in runs
025 and 027 (the release run). The Rusel-LPD Own Checks,
section 2.5, gives the method and the cause of the tree margin's miss in
run 022.

The platform assigns ``DONT_USE_CELLS`` with ``=``, so the ``Makefile`` passes
the list on the flow's command line. Synthesis maps at the slow corner
(``CORNER = WC``), with ``ASAP7_USE_VT = LVT RVT SLVT``, so flops and clock
buffers are LVT, an empty adder map and ``SYNTH_ARGS = -noabc``, so that the
flow's own ABC script maps for delay. Placement and repair load the slow and
fast corners together (``CORNERS = slow fast``), each with the macros' Liberty
views, which are typical only.

3. Floorplan
============

3.1 Outline and utilization
---------------------------

The outline is a 1.6:1 rectangle sized for 54% utilization of the routed
layout, counted as sign-off counts it: cells, taps and macros over the core.
It is derived from the routed layout of run 019 with the cells of its timing
ECO, as the table below shows.

=========================================  ========================  ==========================================
Quantity                                   Value                     Source
=========================================  ========================  ==========================================
Cell, tap and macro area, routed, with     17,245 um2                run 019, ``5_4_eco_grt.odb`` (53.21% of
the ECO's 838 cells                                                  its 32,409.5 um2 core), counted by
                                                                     ``check-floorplan``
Core for 54%                               31,935 um2                area / 0.54
Core inset                                 0.27 um south and north   one row, so the end rails get their vias
Die at 1.601:1                             226.530 by 141.514 um     the aspect of the previous outline
Die on the grids                           226.53 by 141.48 um       4,195 sites of 0.054 um, 524 rows of
                                                                     0.27 um, 32,049.5 um2
Core on the grids                          226.53 by 140.94 um       y 0.27 to 141.21, 31,927.1 um2
Run 019's area on this core                54.01%
=========================================  ========================  ==========================================

The height is rounded down to the row grid and the width to the site grid.
The die lies within the specification's 31,930 to 32,600 um2. The previous
outline, 228.204 by 142.56 um (runs 019 and 020), was derived in the same
way from run 014's routed area (17,512 um2), which held 2,152 hold buffers
and the slew repair of a denser grid. Run 019 routed 17,180 um2 on it
(53.01%) and 17,245 um2 with its ECO's cells (53.21%), under the routed
window, so the outline was derived again, as this section requires. Run 021
placed the block on the new outline: every item of ``check-floorplan`` but
the placed window of the old growth passed, with the placement at 51.98%.

The area that run 019 added after placement is listed below by stage.

=======================================  ============  ============  ============
Stage of run 019                         Area um2      Its core      Present core
=======================================  ============  ============  ============
Placement (``3_place.odb``)              16,611.0      51.25%        52.03%
Routed layout before the ECO             17,180.3      53.01%        53.81%
ECO repair and global route (copy)       17,245.1      53.21%        54.01%
=======================================  ============  ============  ============

The clock tree and the repairs after placement thus added 634 um2, or
1.99 points of the present core, against 902 um2 in run 014, whose grid left
more slew repair and whose tree more hold buffers.

``check-floorplan`` holds the utilization to the two windows below.

======================  ==============  ==============================================================
Database                Window          Reason
======================  ==============  ==============================================================
routed (final)          53.5 to 54.5%   half a point is about 1% of the core area, so an outline 1%
                                        too large or too small fails while the 0.2 point of the
                                        ECO's repair passes
placed                  51.5 to 52.5%   the routed window less run 019's 2.0 points of growth, so
                                        that a placement inside it ends inside the routed window
======================  ==============  ==============================================================

If either window is missed, the outline is derived again from the measured
area.
``PLACE_DENSITY`` is 0.55, since the standard cells and taps fill only 36% of
the row area that macros, halos and the keep-out leave free (5,937 of
16,461 um2).

3.2 Keep-out
------------

The keep-out is a square at the north-east corner with a side of one fifth
of the east edge, widened to the site grid (0.054 um) in x and the row grid
(0.27 um) in y so that no row ends inside it. It holds a hard placement
blockage and routing blockages on M1 to M6, which keep out both the grid and
signal routing. Rows that reach it are cut at its west side, and so is the row
just below it, whose top rail would lie on its edge. No pin stands in it, the
block's supply pins included: the M7 to M9 mesh crosses it, but its M9 pin
shapes stop at its south side.

3.3 Macro fields
----------------

``flow/floorplan.tcl`` finds the macros by master and tells them apart by
instance path: the two ``fakeregfile_128x64`` under ``u_header_queue`` are the
header pair, the others the tag banks in bank order, and the four
``fakeram_256x128`` the payload SRAMs in pair and half order. It stops the run
if a count differs from the plan. A facing pair puts the west macro in ``MY``
and the east one in ``R0``, so that both rows of pins (M4, on the macro's
west side as drawn) face into the channel between them. Macros are only ever
``R0`` or ``MY``, and ``place_macro`` snaps each onto the M4 and M5 track grid
(a y origin on the 0.048 um grid puts every pin on an M4 track). The fields,
as read from the floorplan database (``2_floorplan.odb``) of the present
outline, are given below.

==============  ================================================  ==========================  ==========================
Field           Arrangement                                       x um                        y um
==============  ================================================  ==========================  ==========================
Tag banks       two rows of four facing pairs; banks 0 to 7 in    3.0 to 115.88               66.24 to 137.472
                the south row, 8 to 15 in the north row, west
                to east; 10 um channels, 2 um between pairs,
                4.032 um between rows
Payload         two facing pairs (even lines, then odd lines),    119.65 to 218.53            0.288 to 84.288
                14 um channels, 4 um between pairs, on the
                core's south edge
Header pair     one facing pair, 12 um channel, centred over      154.73 to 183.45            90.288 to 123.888
                the payload field, 6 um above it
Keep-out        square of side one fifth of the east edge         198.234 to 226.53           113.13 to 141.48
                (28.296 um), 28.35 um tall on the row grid
==============  ================================================  ==========================  ==========================

The tag rows and the payload field stand on the 0.048 um M4 track grid, so
every macro pin lies on a track; the tag row pitch is rounded up to it
(37.632 um) to keep the full 4 um between rows.

Each macro checks against the real sizes (``fakeregfile_128x64`` 8.36 by
33.6 um, ``fakeram_256x128`` 16.72 by 84 um). Four points of the plan's first
estimate were changed to fit them and the outline:

* The tag field of the plan (y 74 to 145 on a 147 um die) needs 71.2 um for
  two rows and a 4 um gap, which left 1.8 um to the north edge. Its top now
  stands 4.008 um below the north edge, which carries the allocation pins.
* On the first derived outline (226.4 um wide) the plan's 12 um tag channels
  and 4 um west margin made the tag field (120.9 um) and the payload field
  (98.9 um) overlap in x, since the two fields overlap in y. The tag channels
  are 10 um (6 um of rows between the 2 um halos, for two banks'
  read-modify-write logic) and the west margin 3 um. On the present 226.5 um
  outline that leaves 3.77 um between the fields.
* The payload field sits on the core's south edge (0.288 um, the first M4
  track above the core's 0.27 um), not on the die's, and ends 8 um short of
  the east edge, where the fabric output registers stand beside their pins.
* The header pair is centred over the payload field at x 154.7 to 183.5 um,
  6 um above it, clear of the keep-out column by 14.784 um.

No macro is closer than 2 um to another or to a pin, and none is flush with an
edge that carries pins: the payload field stands on the south edge east of
its middle, where no pin stands. Rows are cut 2 um around every macro
(``MACRO_ROWS_HALO_X``, ``_Y``), which keeps the grid's M1 and M2 rails and
the cells out of the halo.

3.4 Pins
--------

``flow/pins.tcl`` places every port on its edge, spread evenly over a span and
snapped to the nearest track, in the order of the table below. Along the
west and east edges the order runs from south to north, along the north and
south edges from west to east, and bus bits run from bit 0 up. The script
stops the run if a port is missing from the order or listed twice.

=====  =====  ==========================================  ===============================================
Edge   Layer  Span                                        Order
=====  =====  ==========================================  ===============================================
west   M4     1 um to 1 um below the tag field            ``rx_valid[0]``, ``rx_data[127:0]``,
                                                          ``rx_valid[1]``, ``rx_data[255:128]``,
                                                          ``rx_active``, ``rx_line_credit``,
                                                          ``rx_header_credit[1:0]``, ``link_rst_n``,
                                                          ``link_clk``
east   M4     1 um to 1 um below the keep-out             ``fab_data[255:0]``, ``fab_header[127:0]``,
                                                          ``fab_keep[1:0]``, ``fab_last``, ``fab_valid``,
                                                          ``fab_ready``
north  M5     over the two middle pairs of the tag field  ``alloc_valid``, ``alloc_tag[11:0]``,
                                                          ``alloc_bytes[12:0]``, ``alloc_ready``
south  M5     1 um to the middle of the edge              ``scan_mode``, ``scan_en``, ``scan_in[15:0]``,
                                                          ``scan_out[15:0]``, ``apb_presetn``,
                                                          ``apb_pclk``, ``apb_psel``, ``apb_penable``,
                                                          ``apb_pwrite``, ``apb_paddr[11:0]``,
                                                          ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``,
                                                          ``apb_pready``, ``apb_pslverr``, ``apb_irq``
=====  =====  ==========================================  ===============================================

The flit slots enter below the tag field, where the ingress and decode logic
sits. Slot 0 is south of slot 1, and the link clock and reset stand at the
north end of the span, near the middle of the edge. The fabric data leaves
beside the payload field and the header above it, next to the header SRAM
pair. The allocation port enters over the middle of the tag field, above the
crossbar. Pins are 0.2 um long, which passes the 0.002 um2 minimum area of M4
and M5 at their 0.024 um width.

4. Power grid
=============

The grid is built by ``flow/pdn.tcl`` in one core grid, with a macro grid
that joins each macro's supply bars to the straps above it. The layers are
listed below.

=====  ==========  =========  =========  ==============================================
Layer  Direction   Width um   Pitch um   Use
=====  ==========  =========  =========  ==============================================
M1     horizontal  0.018      0.54       rails on every row
M2     horizontal  0.018      0.54       rails on every row
M5     vertical    0.12       5.4        straps over the logic
M5     vertical    0.12       1.35       straps over each macro and its halo, reach the
                                         macros' M4 supply bars
M6     horizontal  0.288      5.4        straps over logic and macros
M7     vertical    0.544      5.4        mesh
M8     horizontal  1.5        5.0        mesh, power only
M9     vertical    1.5        5.0        mesh, power only, block supply pins
=====  ==========  =========  =========  ==============================================

The M5 straps start half a pitch (2.7 um) in from the west edge. At 0.3 um,
the first ``VSS`` strap's via stack on every rail stood 0.048 um from the end
of an M4 pin, and detailed routing stopped on those markers (run 007).

The pitches above M5 come from the drop study of run 013. Run 011's grid (M5
at 5.4 um, M7 at 10.8 um, M8 and M9 1.6 um wide at 20 um) read 12.99% on
``VDD`` and 14.73% on ``VSS`` from the bumps. Most of it arose in spreading a
bump's current through the thin M8 and M9, so they now fill 60% of their
area. Run 014 had them 2.0 um wide and 0.4 um apart, which broke the deck's
1 um spacing between M8 or M9 shapes with an edge of 1 um or more (77 and 55
markers, sections along the whole die), and 1.5 um is the widest that keeps
that spacing at the 5 um pitch. Run 014 also put M5 at 1.35 um over the
whole core and met the drop limit (1.29% and 2.02%), but the M2 to M5 via
stacks on every rail (45,867) doubled the detailed routing time and lengthened
the routes. The dense M5 now stands over the macros only, where no rows lie.
The rows of the channels between facing register-file SRAMs end beside the
macros' pin edges, where the SRAM clock buffers sit. Where the 5.4 um pitch
leaves such a row end more than 1.35 um from a via stack, one more M5 strap
pair runs 0.35 um inside it (seven pairs on this floorplan). The grid has
14,919 M2 to M5 stacks.

pdngen leaves V6 cuts 34 nm apart, where the rule deck asks for 45 nm, so the
M6 to M7 connection has a cut pitch of 0.078 um. The M8 to M9 connection has
one of 0.114 um for the same reason. No M1 to M6 strap enters the keep-out,
because pdngen cuts its straps at the routing blockages there. pdngen also
makes small pins where rails and straps meet the die edge on every layer, so
``flow/pdn_pins.tcl`` rebuilds the supply pins from the M9 straps alone.

Static drop is judged from supply bumps, not from every strap. Each rail has
24 bumps on a 40 um grid, four rows and six columns. The ``VDD`` columns are
the first ``VDD`` M9 strap and the straps 40 um apart from it, and each
``VSS`` column is the ``VSS`` strap nearest to the midpoint between two
``VDD`` columns. Each rail's rows lie on its own M8 strap nearest to rows
centred on the die, so that every bump stands where an M9 and an M8 strap of
its rail cross. ``make bump-sites`` prints the points from the floorplan
(``scripts/bump_sites.tcl``), and they stand under ``[power]`` in the
sign-off configuration. Sign-off takes each bump as a 2 um square on M9, and
with the rows centred the ``VSS`` squares stood 2 um off their M8 straps.

Run 017 judged the grid with a drop proxy that reproduces run 014's sign-off
figures at the same pins. On the clock tree database of the present outline
it read as follows.

===========================================  ========  ========
Grid and bumps                               VDD       VSS
===========================================  ========  ========
dense M5 over the macros, rows centred       2.04%     2.64%
the same, rows on M8                         2.03%     1.76%
the same, with the channel row-end pairs     1.40%     1.45%
the same, M8 and M9 1.5 um wide              1.78%     1.93%
===========================================  ========  ========

The last row is the present grid.

Buffers that repair adds after the grid is built are joined to the supplies by
``flow/place_repair.tcl``, which also repairs setup after legalizing, with
ideal clocks, so that the placed design meets its 5% target; hold waits for
the clock tree.

5. Scan
=======

Synthesis maps every flop without an asynchronous reset to ``DFFHQNxN``.
After the floorplan, ``flow/scan_swap.tcl`` rebuilds each one as its
``SDFHxN`` twin under the same name and at the same place, with SE on
``scan_en``. Both cells give QN = !D while SE is low, so the function is
unchanged. The two flops of each ``lpd_reset_sync`` have an asynchronous reset,
have no scan twin, and stay as they are. Clock gates keep their SE pin on
``scan_en`` from the RTL.

After global placement, ``flow/scan_stitch.tcl`` sorts the scan flops of each
clock domain in serpentine bands 4 um high and cuts them into chains of equal
length, as the table below shows.

=========  ============  ==========================================  ====================================
Chains     Clock         Ports                                       Length
=========  ============  ==========================================  ====================================
0 to 14    ``link_clk``  ``scan_in[14:0]``, ``scan_out[14:0]``       one fifteenth of the link flops each
15         ``apb_pclk``  ``scan_in[15]``, ``scan_out[15]``           every APB flop
=========  ============  ==========================================  ====================================

No chain crosses domains, so no lockup latch is needed. A chain that would end
on the first stage of a synchronizer (the flop named ``first_stage`` in
``lpd_sync``, or any flop whose D comes straight from a flop of the other
clock) ends on the flop before it instead. QN drives the next SI, so shift data
is inverted at every stage. The last QN takes over ``scan_out`` from the
RTL's constant, whose tie cell is removed. Port buffering ran before global
placement, when the scan ports had no load, so the stitcher puts a
``BUFx2_ASAP7_75t_L`` at each ``scan_in`` and ``scan_out`` port itself, at
the pin, and legalization places it. The chains are written to
``build/flow/results/asap7/rusel_lpd/base/scan_chains.tsv``, one line per flop
with the chain, its position from ``scan_in``, its clock and its instance
name, for the shift simulation. The stitcher stops the run if a chain would
pass 1,500 flops.

Once the clock tree is built, ``flow/scan_reorder.tcl`` (sourced by
``flow/cts_post.tcl`` before timing repair) regroups each chain by clock tree
leaf. A shift path is one short wire from QN to the next SI, so where two
neighbours in a chain hang on different leaves, the skew between the leaves
decides its hold. Each chain keeps its flops. A leaf's flops keep their
placement order and the leaf takes the place of its first flop in the old
order, and the synchronizer rule above is applied again. Buffers that repair
had put on the old shift paths are removed, and the chain file is written
anew. On the placement of run 012 the regrouping cut the leaf changes along
the chains from 5,446 to 1,561, and the hold repair after the tree from
6,868 buffers (3,732 of them on paths into SI) to 4,201 (939 into SI). The
shift simulation and the floorplan check's scan items passed on that tree.

6. Clock tree
=============

The tree builder puts the 60 clock gates on a tree of their own and the
2,569 ungated flops on the register tree. It would also put the SRAMs on the
gates' tree, clocked well before the flops (run 003), so ``flow/cts_pre.tcl``
takes the 40 SRAM clock pins off their nets before the tree is built.

The builder then balances its trees with delay buffers, from arrivals taken
before it repairs its own clock nets, and it rounds their number down to
whole root buffers. Its balance did not survive the repair: in run 014 the
register tree, behind the builder's delay buffers, arrived 40 to 90 ps after
the gated trees. ``flow/cts_post.tcl`` therefore first balances the built
tree itself (``flow/clock_balance.tcl``), from the arrivals at the slow
corner with placement parasitics:

* The builder's delay buffers are taken out.
* Flops that share a net with further tree buffers get a leaf buffer of
  their own, so that every leaf can be delayed alone.
* The target is the latest leaf arrival once the latest 3% of the flops are
  left out.
* Each group (the ungated flops, and each gate's flops) gets a chain of
  ``BUFx4_ASAP7_75t_L`` at its root, the register tree's first buffer or the
  gate's clock pin, until its latest leaf reaches the target.
* Each leaf still more than 6 ps early gets a chain of ``BUFx2_ASAP7_75t_L``
  in front of its buffer. Three passes measure the delay per buffer
  and correct every chain.
* After the SRAMs are hung on the tree (below) and the cells are legalized,
  one more pass of each kind corrects the chains from the legal positions,
  and the SRAM clocks are padded again. A delay buffer that a pass takes out
  hands every load of its net up the chain.

Each SRAM clock pin then gets a ``BUFx8_ASAP7_75t_L`` of its own beside the
pin, fed from the net of the register tree within 30 um whose arrival, with
the buffer, comes nearest the mean flop arrival without passing it, and a
chain of delay buffers makes up what is left. Where no net within 30 um
arrives in time, 60 um is allowed. Run 014 let the SRAMs tap any net of the
tree, and a trunk net stretched by 120 um to a tag SRAM was routed at 294 um
with a 228 ps slew, so the 800 flops below it arrived 50 to 80 ps late on the
routed layout.

With ``SKIP_CTS_REPAIR_TIMING`` set, the post hook then sets
``::clock_tree_built``, reads the constraints again, so that the port budgets
count from the built tree's mean arrival, removes the case analysis of the
test controls as ``flow/flow_sdc.tcl`` does, regroups the scan chains by
leaf (section 5), and repairs setup and hold at both corners. Clock nets are
estimated on M5 (section 2), and the tree uses the LVT buffers of
``clock_cells.txt``.

``make clock-report`` (``scripts/clock_report.tcl``) reports ``link_clk`` at
the slow corner after the tree and on the final layout: insertion delay and
skew of the ungated flops, of each gate's flops, of the SRAM clock pins and of
the port registers, and the worst clock-pin slew, which at SS bounds the one
at TT. A port register there is the first sequential cell on a path from an
input port, or the last one to an output port, found by a walk in the
database. It counts 1,839 of them, more than sign-off's 1,431, because the
walk also follows the ports that sign-off leaves out. A tree is judged before
routing by three figures: port registers within 35 ps of their mean,
clock-pin slew under 54 ps at TT, and setup met with the repair margin.
The table below compares the trees of run 018 on the present outline, with
placement parasitics at SS: the builder's alone, and the present flow.

=====================================  ==================  ==================
Figure                                 Builder alone       Balanced
=====================================  ==================  ==================
Ungated flops                          295.8 to 381.9 ps   332.7 to 354.9 ps
Means of the gates' flops              290.4 to 361.2 ps   337.2 to 357.5 ps
SRAM clock pins                        272.5 to 394.1 ps   337.3 to 354.7 ps
All flops, skew                        122.8 ps            25.6 ps
Port registers, worst from their mean  48.4 ps             14.2 ps
Clock-pin slew, worst at SS            68.1 ps             43.6 ps
Clock delay buffers                    14                  1,154
Hold buffers after the tree            404 (repair         2,275
                                       stopped at
                                       -28.8 ps)
=====================================  ==================  ==================

7. Constraints
==============

The constraints are written by mode in ``constraints/func.sdc`` and
``constraints/shift.sdc``, in ps and fF, and arranged by clock and interface.
Sign-off reads them as committed, on the flat layout, so every name in them is
a port, a clock or a library cell. The clocks are given in the table below.

=====  ============  =========  ===========  ==========
Mode   Clock         Period ps  Setup unc.   Hold unc.
=====  ============  =========  ===========  ==========
func   ``link_clk``  941        30           8
func   ``apb_pclk``  10000      300          8
shift  ``link_clk``  10000      30           8
shift  ``apb_pclk``  10000      300          8
=====  ============  =========  ===========  ==========

Port budgets count from the mean clock arrival at the registers, through
``at_mean_arrival`` of the sign-off's ``sdc.tcl``, so the same file serves
before and after the clock tree. Every input is driven by
``BUFx4_ASAP7_75t_L`` and every output has 5 fF. The budgets are given in the
table below (``-max``, with ``-min`` 0 throughout).

=========================================  ============  ============  ============
Ports                                      Clock         func in/out   shift in/out
=========================================  ============  ============  ============
``rx_*``                                   ``link_clk``  380 / 380     4500 / 4500
``alloc_*``                                ``link_clk``  470 / 470     4500 / 4500
``fab_*``                                  ``link_clk``  420 / 420     4500 / 4500
``apb_*`` (clock and reset aside)          ``apb_pclk``  4500 / 4500   4500 / 4500
``scan_in[14:0]``, ``scan_out[14:0]``      ``link_clk``  4500 / 4500   4500 / 4500
``scan_in[15]``, ``scan_out[15]``          ``apb_pclk``  4500 / 4500   4500 / 4500
=========================================  ============  ============  ============

The scan ports carry no data in ``func``, but sign-off wants a delay on every
port, and the sign-off configuration gives ``scan_*`` the shift budget of
4.5 ns in ``func`` too. Each port keeps its chain's clock. The SI setup
check of ``SDFH`` is timed in ``func`` although case analysis holds SE low
(run 010 found ``scan_in[0]`` to a first chain flop 3.83 ns short at SS). With
SE low a scan flop loads D and never SI, so nothing from ``scan_in`` is
captured in ``func``, and the 15 link-clock ``scan_in`` ports have a
setup-only false path there. The last flop of a link chain does drive
``scan_out`` in ``func``, and 4.5 ns does not fit in a 941 ps cycle, so those
15 outputs have a setup-only false path too: the tester samples ``scan_out``
only while shifting. Hold checks stay on both. ``scan_in[15]`` and
``scan_out[15]`` are on ``apb_pclk``, whose 10 ns period holds the budget.

Cell and net delays are derated by 5% early and late. The two SRAM Liberty
views are typical only, so their cells are derated by 10%
(``set_timing_derate -cell_delay`` on the library cells). The exceptions are
listed in the table below, each with the reason written above it in the file.

================================================  ========  ===============================================
Exception                                         Modes     Reason
================================================  ========  ===============================================
``set_case_analysis`` 0 on ``scan_en``,           func      scan idle, resets through their synchronizers
``scan_mode``
``set_case_analysis`` 1 on ``scan_en``,           shift     every flop takes SI, resets bypass the
``scan_mode``                                               synchronizers
``set_max_delay -ignore_clock_latency`` and       both      asynchronous reset ports, bounded to one clock
``set_false_path -hold`` from ``link_rst_n``,               period (941 ps and 10 ns in func, 10 ns in
``apb_presetn``                                             shift)
``set_false_path -setup`` to ``scan_out[14:0]``   func      sampled only while shifting; hold kept
``set_false_path -setup`` from                    func      SE held low, so SI is never loaded; hold kept
``scan_in[14:0]``
``set_max_delay -ignore_clock_latency`` and       both      every crossing passes ``lpd_sync`` or
``set_false_path -hold`` between the clocks                 ``lpd_handshake``; bounded to one ``link_clk``
                                                            period of the mode
================================================  ========  ===============================================

There is no full false path and no clock group. The flow itself times both
modes at once: ``flow/flow_sdc.tcl`` removes the case analysis on ``scan_en``
and ``scan_mode`` from the flow's copy of the functional constraints, so that
the scan enable net is buffered like any other and the shift paths into SI
get hold repair. With SE free, ``scan_in`` reaches SI at the 941 ps period,
where its 4.5 ns budget cannot fit, so the flow's copy also makes setup from
``scan_in`` false; its hold stays. Sign-off holds each mode by its own case
analysis and times shift at 10 ns.

8. Settings by stage
====================

The settings of ``flow/config.mk`` that differ from the platform's are listed
by stage below. Runs use 8 threads (``NUM_CORES = 8``), so that they repeat
exactly.

==========  ============================================  ===============================================
Stage       Setting                                       Value
==========  ============================================  ===============================================
synthesis   ``SYNTH_HDL_FRONTEND``                        ``slang``, with ``TAG_BANKS`` as a top parameter
\           ``CORNER``                                    ``WC`` (SS, 0.63 V, 100 C)
\           ``ASAP7_USE_VT``                              ``LVT RVT SLVT``
\           ``SYNTH_ARGS``, ``ADDER_MAP_FILE``            ``-noabc``, empty
\           ``ABC_CLOCK_PERIOD_IN_PS``                    941
\           ``DONT_USE_CELLS``                            ``build/tech/dont_use.txt``, on the command line
\           ``POST_SYNTH_TCL``                            ``flow/flow_sdc.tcl``
floorplan   ``DIE_AREA``, ``CORE_AREA``                   section 3.1
\           ``FOOTPRINT_TCL``                             ``flow/pins.tcl`` (the flow's pin placer is skipped)
\           ``POST_FLOORPLAN_TCL``                        ``flow/floorplan.tcl``
\           ``MACRO_ROWS_HALO_X``, ``_Y``                 2 um
\           ``PDN_TCL``, ``POST_PDN_TCL``                 ``flow/pdn.tcl``, ``flow/pdn_pins.tcl``
placement   ``CORNERS``                                   ``slow fast``, macros' typical views in both
\           ``LAYER_PARASITICS_FILE``                     ``build/tech/set_rc.tcl``
\           ``PLACE_DENSITY``                             section 3.1
\           ``POST_GLOBAL_PLACE_TCL``                     ``flow/scan_stitch.tcl``
\           ``POST_DETAIL_PLACE_TCL``                     ``flow/place_repair.tcl`` (setup repair, supplies)
\           ``GDS_ALLOW_EMPTY``                           ``fake.*`` (the regfile GDS is empty)
clock tree  ``PRE_CTS_TCL``, ``POST_CTS_TCL``              ``flow/cts_pre.tcl``, ``flow/cts_post.tcl``
\           ``SKIP_CTS_REPAIR_TIMING``                    1 (repair runs in the post hook)
\           ``LPD_CLOCK_ROOT_DELAY_CELL``, ``_STEP``      ``BUFx4``, 16 ps a stage at group roots
                                                          (section 6, run 018)
\           ``LPD_CLOCK_DELAY_CELL``, ``_STEP``           ``BUFx2``, 18 ps a stage at leaves
                                                          (section 6, run 018)
\           ``LPD_CLOCK_BALANCE_TOLERANCE``               6 ps, a third of a leaf stage (run 018)
\           ``LPD_SRAM_TAP_DISTANCE``                     30 um, so that no SRAM tap stretches a trunk
                                                          net (run 019; 120 um of trunk before)
\           ``CTS_BUF_LIST``                              ``build/tech/clock_cells.txt``
\           ``HOLD_BUF_CELL``                             ``build/tech/hold_cells.txt``
\           ``HOLD_SLACK_MARGIN``                         5 ps, at the clock tree and global routing
\           ``SETUP_SLACK_MARGIN``                        20 ps, at the clock tree and global routing
                                                          (run 011 read 30 ps worse after extraction)
repair      ``SLEW_MARGIN``, ``CAP_MARGIN``               15%, 10% under the limits (run 010 missed by up
                                                          to 12.5% after extraction)
routing     ``MIN_ROUTING_LAYER``, ``MAX_ROUTING_LAYER``  M2, M7 (M8 and M9 carry power only)
\           ``DETAILED_ROUTE_END_ITERATION``              30, so that markers that the router cannot clear
                                                          reach sign-off rather than holding the run
ECO         ``LPD_ECO_HOLD_MARGIN``                       10 ps, against extracted parasitics
\           ``LPD_ECO_SETUP_MARGIN``                      20 ps (run 024 lost 11.8 ps on a resized
                                                          buffer's net; run 011 lost 11 ps)
\           ``LPD_ECO_CLOCK_SLEW``                        60 ps at SS on flop clock pins (section 10)
\           ``LPD_ECO_SLEW_MARGIN``, ``_CAP_MARGIN``      15%, 10%, as before routing, since changed nets
                                                          are estimated (run 016)
\           ``LPD_ECO_ROUTE_ATTEMPTS``                    4 routes at most after DRT-1231 (run 019)
\           ``LPD_ECO_LONG_PIN``                          0.5 um: kept nets on longer pins are routed
                                                          again (runs 019, 020 and 022, section 10)
==========  ============================================  ===============================================

9. Checks
=========

``make ci-flow`` builds from a clean ``build/flow`` through placement and then
runs the checks below. ``check-flow`` and ``early`` run side by side, and
``check-floorplan`` follows them. A failure does not stop the later checks,
but any failure fails the target. In CI the flow stages skip the flow's
metric reports and the place report (``SKIP_REPORT_METRICS``), which no
check reads. The placed database is the same as that of ``make place``, and
its hash was compared stage by stage with two earlier CI builds.

``make ci`` runs ``make function`` (the testbench, coverage and mutants) on
half of the cores beside ``make ci-flow`` on the other half. The
testbench's output is written to ``build/ci_function.log`` and printed when
it ends. At 4 threads on a loaded machine, ``make ci`` took 20 min 55 s,
against 27 min 23 s and 27 min 10 s for the serial order at 4 and 8 threads.
Global placement (about 7 min) is now most of it.

=====================  ===========================================================================
Target                 What fails it
=====================  ===========================================================================
``check-flow``         ``scripts/check_flow.tcl`` on ``3_place.odb`` in each mode: an
                       unconstrained endpoint, an unclocked register, a loop or a clock fault in
                       ``func``; an unconnected supply pin; ``check_power_grid`` on VDD or VSS;
                       ``check_placement``. ``scripts/check_flow_log.sh`` then reads every log of
                       the run for an STA warning of a query or exception that matches nothing.
``early``              ``signoff run signoff/rusel_lpd.toml --early`` on ``3_place.odb``
``check-floorplan``    ``scripts/check_floorplan.tcl``: utilization outside the routed or placed
                       window of section 3.1, keep-out, pin sides, macro orientation and
                       spacing, routing layers, scan chains (count, length, domains,
                       stitching, ends)
=====================  ===========================================================================

The shift mode is only read by ``check-flow``, for its warnings. With
``scan_en`` held at 1, every clock gate's SE is high, which OpenSTA takes as a
stopped clock, so the registers behind the gates are untimed there. The
sign-off early run times that mode its own way.

``scripts/check_floorplan.tcl`` was seen to fail on a bad input: a copy of
run 002's ``3_place.odb`` with bank 0's SRAM turned to ``R180`` and
``fab_valid`` moved to the west edge gave the two faults below, and exit
status 1.

.. code-block:: text

   FAIL  pins/sides             1 ports off their edge: {fab_valid (west 0.10 40.01)}
   FAIL  macros/orientation     22 macros, 1 not R0 or MY and fixed: {u_tag_xbar.bank\[0\].u_bank.u_sram.u_macro R180}
   check_floorplan: 14 passed, 2 failed

The utilization windows were seen to fail on the inputs below. Each was
checked with ``LPD_ODB=DATABASE LPD_CHAINS=CHAINS openroad -no_splash
-threads 4 -exit scripts/check_floorplan.tcl``, with the chain list of the
run that the database came from, and the placement also with
``make check-floorplan WORK_HOME=FOLDER`` on its build folder. The copies
were written in a scratch folder and are not kept.

=================================================  ======  ==============================
Database                                           Result  Other items
=================================================  ======  ==============================
run 014's ``6_final.odb`` (previous outline)       FAIL    17 of 17 pass
copy of it with die and core 10.03% larger         FAIL    keep-out blockages and 416 pin
                                                           sides fail as well
copy of it with 1,500 ``BUFx16f`` cells added      FAIL    17 of 17 pass
placement on the present outline, ``3_place.odb``  PASS    16 of 16 pass
copy of it with die and core 10.06% larger         FAIL    keep-out blockages and 416 pin
                                                           sides fail as well
copy of it with 1,000 ``BUFx16f`` cells added      FAIL    15 of 15 pass
=================================================  ======  ==============================

The utilization lines of those runs read as follows, in the order of the
table. Each failing run ended with exit status 1, and the passing one with 0.

.. code-block:: text

   FAIL  utilization            53.45% routed, window 53.5 to 54.5%, a die of 228.223 by 142.639 um would give exactly 54.0%
   FAIL  utilization            48.57% routed, window 53.5 to 54.5%, a die of 228.223 by 142.639 um would give exactly 54.0%
   FAIL  utilization            54.92% routed, window 53.5 to 54.5%, a die of 231.331 by 144.582 um would give exactly 54.0%
   PASS  utilization            51.25% placed, window 50.7 to 51.7% (routed window less 2.8 points of growth)
   FAIL  utilization            46.56% placed, window 50.7 to 51.7% (routed window less 2.8 points of growth)
   FAIL  utilization            52.24% placed, window 50.7 to 51.7% (routed window less 2.8 points of growth)

A clean ``make ci-flow`` at commit a243e8d took 11.5 minutes on 8 threads
and passed every check, with the placement of run 005 (+0.5 ps WNS, 50.6%)
repeated exactly. On run 004 the stages took: synthesis 1.0 minutes,
floorplan 1.5, placement 6.4 (global placement 3.8), the place report 1.2,
``check-flow`` 1.6, the early sign-off run 1.0 and ``check-floorplan`` under
0.1.

10. Timing ECO
==============

``make eco`` repairs slew, capacitance, setup and hold on the routed and
filled database against its extracted parasitics, as a stage between
``route`` and ``final``, and is redone whenever routing writes a newer
database. It runs in three sessions. ``flow/eco_extract.tcl`` extracts the
parasitics with the platform's rules, since extraction drops the router's
patches from the database in memory. ``flow/eco.tcl`` then reads the routed
database afresh with that SPEF at both corners, repairs it and ends with an
incremental global route. ``flow/eco_route.tcl`` routes the changed nets in
detail from the guides written there and restores fill.

10.1 Repair steps
-----------------

The repair steps run in the order of the table below. Nets that a step
leaves alone keep their extracted parasitics, and the nets that it changes
are estimated until they are routed.

======================  ==========================================  ======================================
Step                    Method                                      Target
======================  ==========================================  ======================================
Slew and capacitance    ``repair_design``, buffers and sizing,      15% under the slew limit and 10% under
                        changed nets estimated on Steiner trees     the capacitance limit
                                                                    (``LPD_ECO_SLEW_MARGIN``,
                                                                    ``LPD_ECO_CAP_MARGIN``)
Setup                   ``repair_timing``, sizing only, changed     20 ps (``LPD_ECO_SETUP_MARGIN``)
                        nets estimated from placement
Leaf clock slew         split or driver sized up                    60 ps at the slow corner
                        (``flow/eco_clock_slew.tcl``)               (``LPD_ECO_CLOCK_SLEW``)
Hold                    ``repair_timing``, delay buffers            10 ps (``LPD_ECO_HOLD_MARGIN``)
======================  ==========================================  ======================================

Slew and capacitance are repaired first because buffering moves loads to
new nets and changes the delays that setup sizing and hold buffering start
from. Hold is repaired last, so that no later step sizes or buffers around
its delay cells. The margins of the first step are those that the repair
stages before routing take for estimates, because the nets that it
buffers are timed from Steiner trees until they are routed. Note that the
estimates can fall well short of the routed result on long trees with many
loads: in run 014, five such nets were estimated at 170 to 231 ps at TT after
global routing and extracted at 332 to 353 ps. Run 022 showed the same on
the egress enable net behind ``fab_ready``. Before the ECO it had 96 loads
on one BUFx24, and the ECO's slew repair gave 87 of them a second BUFx24
(``wire12802``). Its timing, repeated up to the setup step on a copy of the
routed database, put the estimated net at 84.8 fF and the NAND2 after it at
84.6 ps at the slow corner, so the path read +25.5 ps. Routed and
extracted, the net was 85.1 fF, so the capacitance was right, but that NAND2
took 156.1 ps. Sign-off found -42.3 ps, so the missing delay was in the
wire's resistance. The estimate takes the resistance of M5, while such a net
routes mostly on the lower layers. The flow's constraints
now hold fanout to 32 (``flow/flow_sdc.tcl``), so placement's repair leaves
no net of that size (run 023: none over 48 loads, against 175 in run 022).

``repair_design`` runs with the estimate source set to placement. With the
source that ``repair_timing`` sets on a routed block, it builds every net
from the global routes that the stored guides give, and these miss pins of
some routed nets, so it stopped at its first net with RSZ-0074 (a route that
reached one of two pins). The other moves of setup repair (buffering, pin
swaps, cloning) stop in the same way, so setup is repaired by sizing alone.

A leaf clock net whose flop clock pins exceed 60 ps at the slow corner is
split (``flow/clock_split.tcl``): its far group of sinks gets a buffer of the
driver's type at the group's centre, fed from the driver's input net, which
routes on M4 and above. Where the driver's own slew is most of the sinks'
slew, the driver is sized up instead. Leaf nets route from M2 like signals,
and in run 011 a group of five flops 25 um from its buffer, reached around a
payload SRAM, read 62.7 ps at TT against sign-off's 60 ps, where no buffer
size brought it under 55 ps.

The split edits the database directly, so the timer is not told that the
three nets it changes need new parasitics: the leaf net kept the extracted
wires of its branch to the moved sinks, the net above it had no node for the
new buffer's input, and the new net had no wire. In run 022 the ECO split
five leaf nets. One of them launches the scan shift into
``u_tag_xbar.stage_header``. The ECO timed the sinks that stayed on it at
200.7 ps at FF, as before the split, and saw no hold violation there.
Routed, they launch at 169.1 ps, and sign-off found hold -19.7 ps at FF on
8 endpoints. Each of the three nets is now estimated from placement
(``est::estimate_parasitic_net``, FLW-0989) right after its split.
The ECO was repeated on a copy of run 022's routed database, timing only,
without its route. With the fix it times that launch at 167.5 ps and the
path at -22.5 ps at the fast corner, which the hold repair then sees. The
route and sign-off of that change are in the first full run that has it.

The port budgets count from the register nearest the mean clock arrival
(section 7). The flow's copy of the constraints, ``5_route.sdc``, names the
pin that the clock tree stage chose from placement estimates
(``u_tag_xbar.stage_header[194]`` for ``link_clk`` in run 024), while
sign-off chooses it on the routed layout
(``u_payload_buffer.g_skid[1].entry[75]`` in run 024). The ECO timed
``scan_in[10]`` to its first SI against the old pin, left it unrepaired, and
sign-off found hold -0.6 ps there at SS in both modes. The session now reads
the design without ``5_route.sdc`` and reads the constraints and
``flow/flow_sdc.tcl`` after the extracted parasitics, so that the reference
pins come from the routed tree (FLW-0992 names them; run 025:
``u_tag_xbar.stage_header[153]`` for ``link_clk``).

Run 024 lost 11.8 ps of setup at SS between the ECO and sign-off on
``u_tag_xbar.stage_header[180]`` (+10.0 ps in the ECO, -1.8 ps at sign-off).
The path runs through a 26-load net whose driver the ECO sized up, so the
net was timed from placement estimates until routed. Setup repair only
sizes cells, so the setup margin is now 20 ps (``LPD_ECO_SETUP_MARGIN``),
which covers that loss; the hold margin stays 10 ps, since run 024's hold
miss had the cause above.

The session logs the worst slack (FLW-0961) and the number of slew and
capacitance violators (FLW-0979) after each step. The violators are counted
from ``report_check_types``, because ``sta::max_slew_violation_count``
crashed in the fanout check with both corners loaded, and a report line
that is not read stops the session (FLW-0980).

10.2 Keeping the routed wires
-----------------------------

The global router takes the routed nets from their wires and follows each
net that the repair changes. New and resized cells are legalized with every
other cell locked. Where they find no room, all cells may move, with a
warning (FLW-0965).

The repair removes the wires of the nets that it rebuilds, and ending the
incremental global route removes them from every net that it holds as
changed. ``pin_access`` marks every net so, and in run 011, which called it
in this session, no signal net kept its wire (FLW-0967) and the ECO routed
the whole block again (100 minutes). The session therefore calls neither
``pin_access`` nor a full global route, and FLW-0966 warns of any unchanged
net that loses its wire. Detailed routing runs in a fresh session from the
written database, keeps the wired nets through its first three iterations
and routes the rest from their guides. Every routing window is still
visited, so an iteration takes about as long as in a full route and needs
as much memory (run 016). Run 010 routed in the repair
session and stopped on a scan input beside a new hold buffer (DRT-1231, no
access point).

Run 019's route session stopped in the same way, 14 min into its first
iteration, on the SE pin of a flop whose nets the ECO had not touched and
which had not moved. A hold buffer was placed 0.86 um from it in its row.
Why the pin lost its access point was not traced in the router. Removing
that net's wires and routing again is the known remedy, so
``flow/eco_route.tcl`` captures the router's
messages, and after DRT-1231 it removes the wires of every net on the named
pin's cell and routes again, at most ``LPD_ECO_ROUTE_ATTEMPTS`` (4) times
(FLW-0973 names each net, FLW-0975 the attempt that finished). Any other
error, or a cell that is not found, stops the stage. On a copy of run 019's
ECO database the first attempt stopped on that pin as before, the second
routed the flop's five nets from their guides and passed the point of the
first failure. It was stopped at 40% of its first iteration to free memory
for run 020.

The router returns without an error when its last iteration still has
violations. Run 024's second attempt ended at 615, the same count from its
seventh iteration to its thirtieth, and the stage wrote that layout.
Sign-off's routing check, the router's checker (``drt::check_drc``) run over
the whole written layout, found no marker in run 024's final database. The
615 markers lie in 122 areas of 12 by 12 um. The same checker, run directly
on the databases over these areas, found 382 markers in the layout after the
ECO and 388 in the routed layout before it, where the router had ended at
0. These are the checker's own markers on a database read without sign-off's
preparation, equal in number before and after the ECO, so the router's 615
were not in the layout that it wrote. Most of the 615 (388) name one kept
net, often a gated clock net, against ``VSS``, ``VDD`` or a cell, with no new
or moved cell within 0.3 um. The stage therefore reports the count of the
last iteration (FLW-0991, a warning that names the marker file, and
FLW-0975) and leaves the judgement of the layout to sign-off's routing
check. It stops with FLW-0990 if it finds no count, since then the router's
messages were not read. Where the stage stops, ``make eco`` marks the ECO as
failed, and the run goes on with the routed database without it.

In run 020 the first attempt stopped on the same pin after 16 min. The
second routed past it, ended its first two passes at 2,965 and 1,242
violations, and stopped in its third on the SE pin of another scan flop on a
kept scan-enable net. The router names such pins one at a time, in
whichever pass first visits the net, so a retry that routes again from the
start can cost a whole route for each pin, and the stage's time is not
bounded. Pins that lose their access point must be found before routing.

The router's code (its worker's net set-up) takes each end of a kept wire
that lies on a pin's shape as that pin's connection in the routing window
that holds the end, and adds only the pin's access points that lie inside
the same window; with none there it stops with DRT-1231. Windows end on the
edges of the global-routing cells, 0.57 um apart, and their offsets change
from one iteration to the next. A pin that is shorter than a cell seldom
straddles an edge between a wire's end and every access point; the SE pin
of the scan flops is an M2 bar 1.02 um long, with its vias and so its access
points at the two ends, and a kept wire can end on its middle. (The router's
pin access, run alone on run 023's global-route database, put the preferred
SE access point of all 7,814 scan flops on M1 at 0.225 or 1.215 um from the
cell's edge.) Both stops so
far were on such pins. Before the route, therefore, ``flow/eco_route.tcl``
removes the wires of every kept net on a pin whose shape on a routing layer
is longer than ``LPD_ECO_LONG_PIN`` (0.5 um), which routes those nets again
from their guides (FLW-0987 counts the pins of each such cell pin, FLW-0988
the nets). The retry after DRT-1231 stays as the fallback for any pin that
this rule misses. On the small stock design of the flow library's platform
(about 400 nets) the step removed the wires of 12 nets on the full adder's
M2 pins and the route finished in its first attempt; this is a check of the
script, not of the rule, since that design had not stopped with DRT-1231
before. On the block, in run 022, the step removed the wires of 183 kept
nets (the scan-enable nets on 7,725 SE pins, and 2 NAND3x2 inputs), and the
route finished in its first attempt: seven iterations, 5,349 violations
after the first and none after the seventh, in 68 min. One run without a
stop does not prove that no pin can stop the route, so the retry stays.

Fill goes back, and the result replaces ``5_route.odb``, from which
``final`` continues. Where any of the three sessions fails, ``make eco``
writes the failed step to ``eco_failed`` in the results folder and the flow
goes on to GDS with the routed database as it was, so that the sign-off run
still judges a layout. ``make signoff`` then reports the failure and exits
non-zero.

10.3 Results
------------

The table below gives the stage's results on run 014's routed database
(run 016), at 6 threads.

==============================  ==============================================================
Session                         Result
==============================  ==============================================================
Extraction                      49,572 nets, 1 min
Repair                          145 slew violators at the slow and fast corners to 0, setup
                                -33.3 to +6.7 ps, hold -17.7 to +10.0 ps (estimates for the
                                changed nets); 20 buffers in 24 nets for slew, 19 cells sized
                                for setup, 5 leaf clock nets split, 397 hold buffers; 2,243
                                nets changed, 48,254 signal nets keep their wires; 3 min
Detailed routing                48,254 nets arrive with wires; pin access 6 min; iteration 0
                                4,082 violations in 44 min (peak 24,072 MB); iteration 1 at
                                1,498 violations after 80% (43 min), when the session was
                                ended by a termination signal at 24,845 MB resident; no
                                database written
==============================  ==============================================================

Because routing did not finish, ``final`` and the sign-off run after the
ECO did not run, and the slew, setup and hold figures after the ECO are the
repair session's own, not sign-off's. The full detailed route of run 014 took
45 min for iteration 0 and 58 min for iteration 1 at 8 threads (CPU time
5 h 50 min and 7 h 24 min), against 44 min and 4 h 18 min for iteration 0
of the incremental route at 6 threads, so on this block the incremental
route saves about a quarter of the work of an iteration and none of its
memory.

The script was first tried on a small routed block of the platform with a
hold margin of 60 ps, raised for the trial: hold rose from 28.6 to 64.7 ps.
With routing split off into its own session, the same trial routed clean in
four iterations.

10.4 VT swaps
-------------

The timing ECO times the nets it changes from estimates until they are
routed, so its route can leave a few setup misses. ``make swap`` fixes them
on the routed database without touching a wire. ``flow/eco_extract.tcl``
extracts ``5_4_eco.odb`` again, and ``flow/vt_swap.tcl`` gives every cell on
a path below 10 ps of setup at SS in ``func`` (``SWAP_SETUP_MARGIN``) the SLVT
flavour of its master, which has the same footprint, pins and routing
shapes. Sequential cells and cells that drive clock nets keep their masters.
A second session then times hold at FF and fails the stage on any miss.

In run 031 the timing ECO's route left two endpoints at -5.3 ps at SS, from
``u_header_check.occupied[0]`` to ``u_tag_xbar.bank[12].u_bank.tag_end``. The
flow's extraction gave the same -5.3 ps as sign-off's. Twelve cells of the
path were swapped in one round (four buffers and eight gates), which gave
+18.5 ps at SS and left hold at FF at +5.2 ps. The hold check failed, as it
should, on the routed database before the timing ECO (-6.8 ps at FF).

On run 031 the flow's extraction equals sign-off's. ``5_5_swap_in.spef``
differs from sign-off's ``SS.spef`` only in its date line and in the masters
of the twelve swapped cells, with every resistance, capacitance and coupling
value the same on all 46,751 nets, and sign-off's SS, TT and FF files are
one file. Timed with either file under one set-up (the one of
``flow/vt_swap.tcl``), the final database gave the same setup slack at SS on
all 18,958 endpoints and the same hold slack at SS and FF on all 18,967, and
those slacks equalled sign-off's own to its rounding of 1 fs. The margin of
10 ps is therefore a guard band for the round of swaps itself, not an
allowance for extraction. The match holds only while the layer file that
``flow/tech_setup.tcl`` writes (``set_rc.tcl``) gives the database
sign-off's via resistances on V1 to V8, since signal nets use no V9.
