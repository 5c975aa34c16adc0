.. ============================================================================
.. integration.rst : integration notes for rusel_lpd
.. ============================================================================

============================
Rusel-LPD Integration Notes
============================

``rusel_lpd`` is placed once per link port, 18 times a chip. It is a flat
hard block with 22 SRAM macros inside. This note gives what the chip level
must provide and may rely on. Port behaviour is in the Rusel-LPD Interface
Specification.

The figures of Sections 4 to 11 come from run 031, release 1.2's layout,
which passed sign-off in both modes (SIGNOFF PASS). Run 033, release 1.2's
release run (one ``make signoff`` from a clean clone of 270e2b2), gave the
same final layout, the same sign-off figures and the same tables of ``make
integration-report``. The few figures that were not measured again are
named in the text as those of run 027, release 1.0's release run.
Section 13 compares the two releases. Clock and port figures are written by
``make integration-report`` (``scripts/integration_timing.tcl`` and
``scripts/integration_report.tcl``), with the sign-off parasitics of each
corner and the committed constraints, one session per corner and mode.

1. Neighbours
=============

Each neighbour's obligations are listed below.

====================  ===========================================================================
Neighbour             Obligation
====================  ===========================================================================
link layer (west)     Sends only with credits, starting with 16 header and 512 line credits
                      when ``rx_active`` rises. While ``rx_active`` is low it holds no credits,
                      sends nothing, and restarts at a packet header when it rises.
transmit block        Allocates a tag before sending the request that the tag answers, never
(north)               restarts an open tag while responses of its old transfer can still arrive,
                      and gives ``alloc_bytes`` of 1 to 4,096.
fabric (east)         Takes beats on ``fab_valid`` and ``fab_ready``. A ``fab_ready`` held low
                      stops the link layer through the credits, never drops data.
APB bridge (south)    Standard APB. Every access has at least one wait state.
test controller       Holds ``scan_mode`` and ``scan_en`` low in functional mode.
====================  ===========================================================================

2. Clocks and resets
====================

``link_clk`` (941 ps) and ``apb_pclk`` (10 ns) are asynchronous. The block's
port budgets count from the mean clock arrival at its registers, so the chip's
clock tree must deliver ``link_clk`` to the block's clock pin with the latency
that the neighbours' budgets assume. Both resets are asserted asynchronously
and released synchronously inside the block, and either may be applied alone.

3. Port budgets
===============

The budgets below are the specification's, as fractions of the link period
where the block meets its neighbours on ``link_clk``.

===========  ========  =========  ====================================================
Interface    In (ps)   Out (ps)   Drivers and loads
===========  ========  =========  ====================================================
``rx_``      380       380        driven by ``BUFx4_ASAP7_75t_L``, 5 fF loads
``alloc_``   470       470        same
``fab_``     420       420        same
``apb_``     4,500     4,500      same, on ``apb_pclk``
``scan_``    4,500     4,500      in ``shift``, at 100 MHz on both clocks
===========  ========  =========  ====================================================

4. Clock insertion delay
========================

The chip's clock tree drives ``link_clk`` on the west edge and ``apb_pclk`` on
the south edge, and it balances against the insertion delay inside the block.
The delay is counted from the clock pin, which is driven by
``BUFx4_ASAP7_75t_L`` as the port budgets assume. Each figure is taken midway
between the early and late arrival, so the 5% derate of sign-off is taken
out. The SRAM clock pins hang on the register tree of ``link_clk`` and see
the same insertion delay as the flops around them. The delay at each corner
of run 031 (release 1.2) is listed below, in ps.

============  ======  ===================  =====  ======  ======  ======  ======
Clock         Corner  Sinks                Pins   Min     Mean    Max     Spread
============  ======  ===================  =====  ======  ======  ======  ======
``link_clk``  SS      registers            7,700  305.2   327.5   367.3   62.1
``link_clk``  SS      SRAM clock pins      40     306.4   327.1   350.3   43.8
``link_clk``  TT      registers            7,700  223.9   245.5   284.2   60.3
``link_clk``  TT      SRAM clock pins      40     223.5   241.8   261.3   37.8
``link_clk``  FF      registers            7,700  175.0   198.9   237.3   62.3
``link_clk``  FF      SRAM clock pins      40     176.2   192.8   210.1   33.9
``apb_pclk``  SS      registers            121    99.6    101.8   103.9   4.3
``apb_pclk``  TT      registers            121    73.2    75.0    76.6    3.3
``apb_pclk``  FF      registers            121    58.3    59.8    61.3    3.0
============  ======  ===================  =====  ======  ======  ======  ======

Registers include the four reset synchronizer flops and leave out the 60
clock gates. The mean register arrival is the reference of the port budgets
in Section 3, and sign-off reports the same means (327.5, 245.5 and 198.9 ps
for ``link_clk``). The spread covers every register. The registers next to the
ports lie within 24.0 ps of the mean by sign-off's port skew, against its
limit of 47.05 ps.

The pin net of ``link_clk`` runs from the pin to the first two tree buffers.
The table below gives its load and the arrival at those
buffers, which is the driver's delay together with the pin wire. Every figure
above includes it. A chip driver other than ``BUFx4_ASAP7_75t_L`` changes
this part of the insertion delay only.

============  ======  ==============  ======================
Clock         Corner  Pin load (fF)   At the first buffers
============  ======  ==============  ======================
``link_clk``  SS      15.36 to 15.71  33.5 to 34.5 ps
``link_clk``  TT      15.46 to 15.80  26.8 to 27.8 ps
``link_clk``  FF      15.60 to 15.94  23.3 to 24.4 ps
``apb_pclk``  SS      4.09 to 4.29    8.2 ps
``apb_pclk``  TT      4.15 to 4.35    6.2 ps
``apb_pclk``  FF      4.24 to 4.45    4.9 ps
============  ======  ==============  ======================

5. Port timing
==============

The block's own requirements at its ports are given here against the budgets
of Section 3. Every figure counts from the clock edge at the block's clock
pin, with ``BUFx4_ASAP7_75t_L`` driving each input and 5 fF on each output,
and includes the derates and uncertainty of sign-off. The terms are used as
follows:

* The setup requirement is how long before the capturing edge an input must
  arrive. It is negative where the input may arrive after the edge at the
  pin, because the edge reaches the registers about 328 ps later at SS.
* The hold requirement is how long after the edge an input must stay.
* Clock to output is how long after the launching edge an output switches,
  at most (max) and at least (min).

The budget column gives the same quantity as the budget in Section 3 leaves
it. Budgets count from the mean register arrival of Section 4, so they move
with the corner. The slack is the worst of the interface. On run 027 each
equaled, to the 0.1 ps shown, the worst slack that sign-off's timing lists
for a path from or to that interface's ports in the same mode and corner.
That comparison was not repeated on run 031, whose figures are given here.

The inputs of run 031 are listed below. The scan inputs are timed in
``shift`` at 100 MHz, the only mode in which they carry data.

========================  ============  ======  =====  =======  ========  ========  =======  =======  =======
Interface                 Clock         Corner  Ports  Setup    Budget    Slack     Hold     Budget   Slack
========================  ============  ======  =====  =======  ========  ========  =======  =======  =======
link layer (``rx_``)      ``link_clk``  SS      258    -87.8    211.2     299.0     258.2    305.2    47.0
                                        TT             -80.4    298.9     379.3     205.2    228.8    23.6
                                        FF             -71.8    348.4     420.2     175.8    185.3    9.4
allocation (``alloc_``)   ``link_clk``  SS      26     -93.5    121.2     214.7     242.2    305.2    63.0
                                        TT             -85.3    208.9     294.2     197.8    228.8    31.1
                                        FF             -75.9    258.4     334.3     174.9    185.3    10.3
fabric (``fab_``)         ``link_clk``  SS      1      131.5    171.2     39.7      260.7    305.2    44.5
                                        TT             102.6    258.9     156.3     203.2    228.8    25.6
                                        FF             102.9    308.4     205.5     172.6    185.3    12.7
APB (``apb_``)            ``apb_pclk``  SS      20     326.5    5,389.9   5,063.5   57.5     93.5     36.0
                                        TT             312.6    5,419.2   5,106.6   47.1     69.1     22.1
                                        FF             305.8    5,435.8   5,130.0   44.3     55.4     11.1
scan, chains 0 to 14      ``link_clk``  SS      15     -111.6   5,150.2   5,261.8   292.6    305.2    12.6
                                        TT             -81.0    5,237.9   5,318.9   216.6    228.8    12.2
                                        FF             -62.8    5,287.4   5,350.2   174.8    185.3    10.4
scan, chain 15            ``apb_pclk``  SS      1      316.6    5,389.9   5,073.4   41.1     93.5     52.4
                                        TT             307.5    5,419.2   5,111.7   40.1     69.1     29.1
                                        FF             301.8    5,435.8   5,134.1   37.1     55.4     18.3
========================  ============  ======  =====  =======  ========  ========  =======  =======  =======

Every interface meets its budgets at every corner. ``fab_ready`` has the
least setup slack, 39.7 ps at SS, because it also drives the skid control
of the egress registers. The link-clock scan inputs need 292.6 ps of hold
at SS, within their budget of 305.2 ps, so the test controller must keep
``scan_in[14:0]`` stable for at least 293 ps after each rising edge of
``link_clk`` at the pin (Section 8). The APB inputs
``apb_paddr[1:0]`` and ``apb_pwdata[31:7]`` reach no register and have no
requirement.

The outputs of run 031 are listed below. "Allowed" is the longest clock to
output that the budget allows, and "needed" the shortest that it needs for
the receiver's hold.

========================  ============  ======  =====  =======  ========  ========  =======  =======  =======
Interface                 Clock         Corner  Ports  Max      Allowed   Slack     Min      Needed   Slack
========================  ============  ======  =====  =======  ========  ========  =======  =======  =======
link layer (``rx_``)      ``link_clk``  SS      4      555.5    880.8     325.3     407.7    313.2    94.5
                                        TT             400.4    793.1     392.7     301.1    236.8    64.3
                                        FF             312.6    743.6     431.0     239.3    193.3    46.1
allocation (``alloc_``)   ``link_clk``  SS      1      502.9    790.8     287.9     431.4    313.2    118.2
                                        TT             372.1    703.1     331.0     322.2    236.8    85.4
                                        FF             298.5    653.6     355.1     259.2    193.3    65.9
fabric (``fab_``)         ``link_clk``  SS      380    561.2    840.8     279.6     410.4    313.2    97.2
                                        TT             409.0    753.1     344.1     303.4    236.8    66.6
                                        FF             320.2    703.6     383.4     242.0    193.3    48.7
APB (``apb_``)            ``apb_pclk``  SS      35     269.6    5,310.1   5,040.5   199.4    101.5    97.9
                                        TT             189.8    5,280.8   5,091.0   142.9    77.1     65.8
                                        FF             143.8    5,264.2   5,120.4   110.4    63.4     47.0
scan, chains 0 to 14      ``link_clk``  SS      15     659.7    5,819.8   5,160.1   443.7    313.2    130.5
                                        TT             491.4    5,732.1   5,240.7   326.8    236.8    90.0
                                        FF             394.2    5,682.6   5,288.4   259.1    193.3    65.8
scan, chain 15            ``apb_pclk``  SS      1      261.3    5,310.1   5,048.7   227.0    101.5    125.5
                                        TT             185.1    5,280.8   5,095.7   161.8    77.1     84.6
                                        FF             141.8    5,264.2   5,122.4   124.2    63.4     60.7
========================  ============  ======  =====  =======  ========  ========  =======  =======  =======

``fab_header[127:120]`` are tied to zero and have no clock to output.

6. Reset sequencing
===================

Each domain can be reset alone, and the other goes on running. What the
ports show is specified in the Rusel-LPD Interface Specification, Section 5
(Resets). Both resets are asserted asynchronously and released through a
two-flop synchronizer of their own clock (Rusel-LPD Block Specification,
Section 7.2, Resets). The testbench of run 031 reset
each domain alone in mid-traffic, with APB resets down to 2 APB cycles and
link resets of 2 to 92 cycles inside APB resets, and made an access in the
first cycle after each.

A link reset alone runs as below. Cycles are ``link_clk`` cycles counted from
the rising edge at which ``link_rst_n`` is first seen high, counting that edge
as the first.

=====================================  =================================================
Step                                   Cycles and behaviour
=====================================  =================================================
``link_rst_n`` low                     ``rx_active``, ``alloc_ready``, ``fab_valid`` and
                                       the credit outputs are low from the first rising
                                       edge; buffers are emptied and packets in flight
                                       dropped
Synchronizer release                   2 cycles
Tag sweep                              128 cycles, rows 0 to 127 of every bank written to
                                       free (Rusel-LPD Block Specification, Section 5.2,
                                       Pipeline)
Enable fetch                           ``OPCODE_EN`` fetched from the APB domain during
                                       the sweep; it needs the APB domain out of reset
``rx_active`` and ``alloc_ready``      rise together one cycle after both are done,
                                       131 cycles after the reset when the APB domain
                                       runs
Link layer                             holds 16 header and 512 line credits from the
                                       rise of ``rx_active``, and may send in that cycle
=====================================  =================================================

In run 031's testbench ``rx_active`` rose 131 cycles after every link reset
in mid-traffic. At start-up, with ``apb_presetn`` released 3 APB cycles and
``link_rst_n`` 24 link cycles after time zero, it rose after 148 cycles,
because the fetch waited for the APB domain. After link resets that ended
inside an APB reset of 20 to 32 APB cycles it rose after 336 to 359 cycles.
While ``rx_active`` is low the link layer sends nothing, and slots that arrive
are ignored. Until the fetch is done the APB side counts the link domain as
in reset, so a read of a link-domain register (``ERR_LOG`` and the counters)
completes with ``apb_pslverr``, and a write of ``OPCODE_EN`` or
``CHECK_CTRL`` completes with one wait state, as a plain access does. A drop in flight to ``ERR_STATUS`` at the link reset may be lost.

An APB reset alone holds ``apb_pready`` and ``apb_irq`` low from the first
rising edge of ``apb_pclk`` with ``apb_presetn`` low, and returns the APB
registers to their reset values. Link traffic goes on against the link copy
of the enables, which is refreshed from the reset value of ``OPCODE_EN``
(0x7F) after the reset ends and before the first APB access after it
completes. Drops during the reset and up to 2 APB cycles after
``apb_presetn`` rises do not set ``ERR_STATUS``. Drops later than 3 APB cycles
and 3 link cycles after it do. Between the two, either can happen.

7. Power
========

The block's supply pins are its M9 straps, 1.5 um wide at a 5 um pitch,
vertical, with M8 straps of the same size across them (Rusel-LPD Flow
Description, Section 4, Power grid). The static drop of run 031 was analyzed
at TT (0.7 V) with the activity of the testbench's sustained workload, from
24 supply points for each rail, each a 1.5 um square on M9. The points lie
on a 40 um grid of four rows and six columns where an M9 and an M8 strap of
their rail cross, as listed below.

======  ============================================  =================================
Rail    Columns, x (um)                               Rows, y (um)
======  ============================================  =================================
VDD     6.5, 46.5, 86.5, 126.5, 166.5, 206.5          11.77, 51.77, 91.77, 131.77
VSS     24.0, 64.0, 104.0, 144.0, 184.0, 224.0        9.27, 49.27, 89.27, 129.27
======  ============================================  =================================

The drop figures hold only if the chip feeds each rail at these points or
more densely. The points at (206.5, 131.77) on VDD and (224.0, 129.27) on
VSS lie over the keep-out of Section 9, where the M9 straps carry no pin
shape.

The drop of run 031 on each rail is listed below. The limit is the
specification's 2.5% for the block alone, and the chip's own drop adds to it.

======  ============  ======  ==========================================
Rail    Worst drop    Share   Where
======  ============  ======  ==========================================
VDD     12.8 mV       1.83%   tag SRAM of bank 12, at (64.6, 120.8) um
VSS     13.5 mV       1.93%   tag SRAM of bank 8, at (7.2, 120.4) um
======  ============  ======  ==========================================

Sign-off adds the specification's macro power of 1.5 mW for each
``fakeregfile_128x64`` and 2.5 mW for each ``fakeram_256x128`` to the
macros' own Liberty power, where the specification assumes those figures to
be the macros' whole power. The power and drop of sign-off are therefore
pessimistic against the specification. The power of run 031 is split below
both ways.

================================  =======================  ==========================
Part                              Sign-off (mW)            Specification's macro
                                                           power (mW)
================================  =======================  ==========================
Standard cells                    21.8                     21.8
18 ``fakeregfile_128x64``         105.2 Liberty + 27.0     27.0
4 ``fakeram_256x128``             12.1 Liberty + 10.0      10.0
Block                             176.1                    58.8
================================  =======================  ==========================

No drop analysis was run with the specification's macro power. Every current
is then at most the one of sign-off, and the grid is linear, so the drop of
sign-off bounds it on both rails. Scaled by total power, it would be about
4.3 mV (0.61%) on VDD and 4.5 mV (0.64%) on VSS. This is an estimate, and
the share of the worst points, which lie at tag SRAMs, may differ.

8. Scan
=======

The block has 16 full-scan chains, stitched by placement and split by clock
domain, so no chain crosses domains and none needs a lockup latch (Rusel-LPD
Flow Description, Section 5, Scan). Every flop is in a chain except the four
reset synchronizer flops (``u_link_reset_sync`` and ``u_apb_reset_sync``,
both stages). The chains of run 031 (release 1.2) are listed below.

=========  ============  ======================================  =====  ==========
Chains     Clock         Ports                                   Flops  Output
=========  ============  ======================================  =====  ==========
0 to 13    ``link_clk``  ``scan_in[13:0]``, ``scan_out[13:0]``   514    as shifted
14         ``link_clk``  ``scan_in[14]``, ``scan_out[14]``       502    as shifted
15         ``apb_pclk``  ``scan_in[15]``, ``scan_out[15]``       119    complement
=========  ============  ======================================  =====  ==========

QN drives the next SI, so every stage inverts, and a chain of odd length
returns the complement of its input. At 100 MHz on both clock ports a load
of the longest chain takes 514 cycles (5.14 us), and unload overlaps the next
load. The scan ports lie on the west half of the south edge.

The test controller holds the controls below in each mode.

=================================  ============================  ==============================
Port                               ``func``                      ``shift``
=================================  ============================  ==============================
``scan_mode``                      0                             1
``scan_en``                        0                             1
``link_clk``, ``apb_pclk``         941 ps and 10 ns              10 ns each
``link_rst_n``, ``apb_presetn``    functional resets             reach the logic directly, past
                                                                 the synchronizers; no effect
                                                                 on shifting
``scan_in[15:0]``                  ignored                       shift data, Section 5
``scan_out[15:0]``                 follow the chains' last       shift data, Section 5
                                   flops; not used
=================================  ============================  ==============================

In ``shift`` every port has a budget of 4.5 ns. Section 5 gives the figures
at the pin. Over the three corners ``scan_in[14:0]`` must be stable from
63 ps until 293 ps after each rising edge of ``link_clk``, so it
should change near the falling edge. ``scan_out[14:0]`` is valid from 660 ps
after a rising edge at SS until 259 ps after the next one at FF.

``scan_en`` and ``scan_mode`` are held by case analysis in both modes, so
their own paths are not timed, and the controller changes them only while
both clocks are stopped. No mode of the constraints covers a capture cycle
(``scan_mode`` high, ``scan_en`` low). Its data paths are those of ``func``,
timed at 941 ps, but the reset paths past the synchronizers are timed in
neither mode, so the resets change only while the clocks are stopped.

9. Keep-out
===========

The chip's process and voltage monitor sits in a square at the north-east
corner of the block, one fifth of the east edge on a side, at x 198.234 to
226.53 um and y 113.13 to 141.48 um (Rusel-LPD Block
Specification, Section 8, Floorplan). The square holds no cell, row, macro or pin of the
block and no M1 to M6 shape, neither signal wire nor grid. The block's M7
straps and its M8 and M9 mesh cross it, and its M9 supply pins stop at its
south side.

The monitor and its wiring may use M1 to M6 inside the square and reach it
across the block's north and east edges there, but must not run on into the
rest of the block. Above the square M7 to M9 carry the block's grid, as
everywhere else in the block. The ``alloc_`` pins lie on the north edge west
of the square and the ``fab_`` pins on the east edge below it, so no port
wire of the block needs to pass it.

10. Estimates
=============

The SRAM Liberty views are typical only (0.7 V, 25 C), and the same view is
read at every corner with a 10% derate on its arcs. The figures below rest
on them and are estimates.

=============================================  =====================================================
Figure                                         What rests on the typical-only view
=============================================  =====================================================
Internal setup and hold at SS and FF           every path through an SRAM arc, the tag
                                               read-modify-write loop among them
Insertion delay at the SRAM clock pins         the pins' input capacitance only; the delay is
(Section 4)                                    that of the standard-cell buffers
Power and static drop (Section 7)              117.3 mW of SRAM Liberty power in run 031, two
                                               thirds of the sign-off total
=============================================  =====================================================

The port timing of Section 5 does not rest on them, because every port has
a register at the edge and no SRAM arc lies on a port path.

11. Views
=========

The hand-off views are written by ``make views`` from the final database and
layout (``6_final.odb`` and ``6_final.gds``) into ``build/views``, and none
are committed. Every view comes from the committed scripts and the installed
kit alone. The views, listed below, are also named in
``rusel_lpd_manifest.txt`` with the checksum and date of the database, the
commit, and the corner or mode of each.

======================  =========================================================
File                    Content
======================  =========================================================
``rusel_lpd.gds``       layout of the block, as streamed by the flow
``rusel_lpd.lef``       abstract: pins, supply pins and obstructions
``rusel_lpd.v``         final netlist, without taps, decaps and fillers
``rusel_lpd_pg.v``      netlist with every instance and its ``VDD`` and ``VSS``
                        pins, for the chip's LVS
``rusel_lpd_pins.tsv``  edge, order, layer and centre of every signal port
``rusel_lpd_XX.spef``   parasitics for the extraction corners SS, TT and FF
``rusel_lpd_XX.lib``    timing view at SS, TT and FF, mode ``func``
``rusel_lpd_MODE.sdc``  constraints of ``func`` and of ``shift``
======================  =========================================================

The SRAM timing views are typical only, so every timing figure that rests on
them is an estimate.

11.1 Abstract, netlists and pins
--------------------------------

On run 031's database the abstract is a ``BLOCK`` of 226.53 by 141.48 um.
Signal pins are 0.2 um long at the die edge, on M4 along the west and east
edges and on M5 along the north and south edges, in the order of section
3.4 of the Rusel-LPD Flow Description. The supply pins are the M9 straps, 1.5 um wide at a 5 um
pitch with 44 straps for VDD and 45 for VSS. The obstructions are listed below.

=========  ==================================================================
Layers     Obstruction
=========  ==================================================================
M1 to M8   the whole block, pins included, as OpenROAD writes an abstract
LVTN to    the whole block on each of the six threshold-voltage implant
SLVTP      layers, as OpenROAD writes an abstract
M1 to M6   the keep-out (x 198.234 to 226.53, y 113.13 to 141.48 um) once
           more, by name, since it is reserved for the chip's process and
           voltage monitor
M9         only the parts of the supply straps inside the keep-out, which
           carry no pin, so that the chip can land on every pin
=========  ==================================================================

The final netlist leaves out every cell without a signal pin. On run 031's
database it equals the flow's ``6_final.v``. The LVS netlist keeps the taps,
decaps and fillers, since they stand in the layout. In the pin file, order
counts from 1 at the south end of the west and east edges and at the west
end of the north and south edges.

11.2 Timing views and parasitics
--------------------------------

Each Liberty view is written by ``write_timing_model`` in an OpenROAD session
that loads its corner alone, because with several corners loaded the fast
view gets the slow clock-to-output. The block is timed there with the
``func`` constraints and the view's SPEF, and with no driving cell on any
port, an ideal edge at every input and no load at the outputs, so that the
chip's own drivers and loads apply. The views hold no OCV derate and no clock
uncertainty, and the chip must add the block's share of OCV itself. Their
clock pins carry ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs,
which give the insertion delay that the chip's tree must allow for.

The table below gives three port arcs of the views of run 031, rise and fall
in ps, as ``make check-views`` read them: at each corner the ``rx_`` input
with the largest setup arc, the ``alloc_`` input with the largest hold arc,
and ``fab_valid``, whose clock-to-output is read at the specification's load
of 5 fF. Each equals the block's own timing without OCV to 0.01 ps. The
same arcs with the 5% OCV derates of the constraints were not timed on run
031.

========================================  =================  =================  =================
Arc                                       SS                 TT                 FF
========================================  =================  =================  =================
``rx_`` setup (``rx_data[174]`` at        -136.7 / -124.2    -120.6 / -118.4    -109.3 / -109.4
SS and TT, ``rx_data[23]`` at FF)
``alloc_`` hold (``alloc_bytes[4]`` at    191.7 / 188.8      157.9 / 161.8      139.6 / 146.9
SS, ``alloc_bytes[12]`` at TT and FF)
``fab_valid`` clock-to-output             482.0 / 479.6      356.0 / 355.5      282.3 / 282.8
========================================  =================  =================  =================

ASAP7 has one set of extraction rules, so the SS, TT and FF files are one
extraction of the final database under three names. On run 031 it equals the
sign-off extraction of that run, line for line apart from the date.

11.3 Constraints
----------------

``rusel_lpd_func.sdc`` and ``rusel_lpd_shift.sdc`` are written from
``constraints/func.sdc`` and ``constraints/shift.sdc`` by
``scripts/views_sdc.tcl``. They hold the clocks, uncertainty, derates, port
drivers and loads, port delays, case analysis and every exception with the
comment that gives its reason, and they need no other script. The port
budgets count from the mean clock arrival at the block's registers. In the
stand-alone files that mean is represented by a reference pin, the register
clock pin nearest the mean at all three corners at once. Sign-off picks the
nearest pin at each corner alone, so a port's figures can differ from
sign-off's by about the offset in the table below, at most 0.5 ps. The table
gives the reference pins of ``func`` on run 031's database, with their
arrivals and the mean in ps.

============  =======================================================  ===============  ===============  ===============
Clock         Reference pin                                            SS               TT               FF
============  =======================================================  ===============  ===============  ===============
``link_clk``  ``u_payload_buffer.g_skid[1].entry[179]$_DFFE_PP_/CLK``  327.5 (327.5)    245.4 (245.5)    199.0 (198.9)
``apb_pclk``  ``u_regs.u_enable.destination_data[2]$_DFFE_PP_/CLK``    101.8 (101.8)    74.9 (75.0)      59.7 (59.8)
============  =======================================================  ===============  ===============  ===============

Each file names its own pins and arrivals in its header. Clocks are
propagated and the analysis is on-chip variation, as at sign-off.

11.4 Checks
-----------

``make check-views`` holds the views to the final database. Every check runs,
and a missing view, a view that cannot be read, a constraint that matches
nothing or a check that does not finish fails it. The checks are listed
below.

=====================  ======================================================================
Check                  Pass condition
=====================  ======================================================================
LEF                    read back by OpenROAD; size of the die; every signal pin with the
                       database's shape, layer, edge and direction; supply pins equal to
                       the database's M9 pins; the keep-out on each of M1 to M6; no M9
                       obstruction over a supply pin
pin order              every port once, with the database's edge, layer, centre and order
Liberty                each read back by OpenSTA with every port and direction and the kit
                       corner's operating point; the ``rx_`` input with the largest setup
                       arc, the ``alloc_`` input with the largest hold arc and
                       ``fab_valid`` at 5 fF within 2% or 2 ps of the block's own timing at
                       that corner with the view's SPEF, timed as the view is written
SDC                    SDC commands only, a reason above every exception, read back by
                       OpenSTA alone, and the same constraints as its source once both are
                       written out by the timer, reference pins compared by count
=====================  ======================================================================

On run 031's database every check passed, and the port arcs agreed to
0.01 ps. Each check was seen to fail on a damaged copy of the views of run
027, as the table below shows. That demonstration was not repeated on run
031, so the failures in the table are run 027's.

======================================================  ===================================================
Damaged copy                                            Failure
======================================================  ===================================================
``fab_valid`` pin moved 0.2 um south in the LEF         ``lef/pins``
keep-out obstruction taken off M3                       ``lef/keepout/M3``
``rx_data[0]`` and ``rx_data[1]`` swapped in the pins   ``pins/order``, both ports
FF view renamed as the SS view                          corner (0.77 V against 0.63 V), all six arcs
                                                        (clock-to-output 188 ps short)
SS view timed once before the model with the SDC's      ``fab_valid`` clock-to-output 14.45 and 12.45 ps
5 fF load still on the outputs                          long; the other arcs pass
TT view missing; TT view cut short                      missing view; read error (STA-1866)
reason of the ``scan_out`` false path taken out         ``sdc/func/reasons``
``fab_ready`` budget changed from 420 to 400 ps         ``sdc/func/equal``
``source`` line of a sign-off script added              ``sdc/shift/plain``
reference pin renamed to one not in the design          read error (STA-0130) and an unmatched pin
======================================================  ===================================================

On run 033's database ``make views`` took 6.0 minutes and ``make
check-views`` 2.9 minutes, with 4 threads, beside a sign-off run. The GDS is copied from the flow,
and neither it nor the netlists are checked by ``make check-views``.

12. Release 1.1
===============

Release 1.1 is a functional ECO on release 1.0's layout (Rusel-LPD ECO
Description). Outline, pins, pin order, macros, supply grid and clock tree
are those of release 1.0, and no cell of release 1.0 moved, so the abstract
and every port budget stay as they are. The chip sees the changes below.

12.1 Register
-------------

``CHECK_CTRL`` at offset 0x020 is new (Rusel-LPD Interface Specification,
Sections 4.1 and 4.2). It resets to 0, which keeps release 1.0's class-4
rule, so software written for release 1.0 runs unchanged. Bit 0
(``WR_PART_SPARSE``) lets the byte enables of a ``WR_PART`` be sparse. The
link domain takes its copy of the bit with ``OPCODE_EN``, in the same
enable word, so the fetch after a link reset takes no extra cycle:
``rx_active`` rose at link cycle 142 after reset in the four-state reset
check of both releases.

12.2 Scan chains
----------------

Three new flops join two chains, each just ahead of a flop of its own clock
on the same leaf net, as the table below shows. Every other chain is
unchanged.

=====  ============  ==========  ======================  ======================
Chain  Clock         Flops       New flops at            Output
=====  ============  ==========  ======================  ======================
2      ``link_clk``  514 to 515  position 168            now the complement of
                                                         the input
15     ``apb_pclk``  117 to 119  positions 25 and 115    complement, as before
=====  ============  ==========  ======================  ======================

Positions count from 0 at ``scan_in``. Chain 2 now has an odd length, so
``scan_out[2]`` returns the complement of ``scan_in[2]``, and the test
program must expect one more bit on it. A load of the longest chain takes
515 cycles.

12.3 Timing and clocks
----------------------

The table below compares the figures of the ECO's layout in run 028, the
release run of release 1.1, with release 1.0's in run 027. Slacks are the
project's own timing of each extracted layout, one corner and mode a
session, and the clock figures are the clock report's.

==========================================  ============  ============
Figure                                      Release 1.0   Release 1.1
==========================================  ============  ============
Worst setup slack, ``func``, SS (ps)        3.1           4.2
Worst hold slack, ``func``, SS (ps)         11.8          12.1
Worst hold slack, ``func``, FF (ps)         8.6           8.6
Flop skew on the final layout, SS (ps)      79.5          79.5
Port registers, worst from mean, SS (ps)    46.7          46.6
Clock-pin slew, SS (ps)                     53.1          53.1
==========================================  ============  ============

The port timing was not written for release 1.1's layout. Section 5 gives
release 1.2's.

13. Release 1.2
===============

Release 1.2 is a new layout of the RTL that holds release 1.1's change,
built by the whole flow on release 1.0's floorplan (Rusel-LPD Flow
Description). Outline, pins, pin order, macro placement and supply grid are
those of release 1.0, so the abstract's pins and every port budget stay as
they are. Placement, clock tree, scan chains and routing are new, and the
chip sees the changes below.

13.1 APB wait states
--------------------

Every APB access, a failing one among them, completes only once the link
copy of ``OPCODE_EN`` and ``CHECK_CTRL`` is settled (Rusel-LPD Interface
Specification, Section 5). After an APB reset, a failing access started in
the first APB cycle after the release now has nine wait states, as a plain
read has, where release 1.1 answered it with two, and a first read of
``ERR_LOG`` or a counter has twelve, where release 1.1 had eight (testbench
of the release 1.2 RTL). Accesses away from an APB reset keep their wait
states.

13.2 Scan chains
----------------

The chains are stitched by placement, as in release 1.0, so the order of
the flops along each chain differs from release 1.0's and from release
1.1's, and chain 14 now has an even length (Section 8). A load of the
longest chain still takes 514 cycles.

13.3 Timing and clocks
----------------------

The table below compares the figures of release 1.2's layout (runs 031
and 033, which agree) with release 1.0's in run 027. Slacks are sign-off's, and the clock figures
are the clock report's.

==========================================  ============  ============
Figure                                      Release 1.0   Release 1.2
==========================================  ============  ============
Worst setup slack, ``func``, SS (ps)        3.1           18.5
Worst hold slack, ``func``, SS (ps)         11.8          12.6
Worst hold slack, ``func``, FF (ps)         8.6           5.2
Flop skew on the final layout, SS (ps)      79.5          68.5
Port registers, worst from mean, SS (ps)    46.7          24.2
Clock-pin slew, SS (ps)                     53.1          54.8
==========================================  ============  ============

Sections 4 to 11 give the figures of runs 031 and 033, apart from the few
named there as run 027's. Those of Sections 4, 5 and 8 come from ``make
integration-report`` on its final layout with sign-off's SPEF.
