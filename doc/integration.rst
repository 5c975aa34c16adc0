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

The figures of Sections 4 to 10 come from run 019, the final layout before its timing
ECO, which did not land. Run 019 is not signed off: setup misses by 11.5 ps
at SS inside the block, hold by 11.8 ps at SS on ``scan_in[2]``, and the
clock-pin slew by 19.5 ps at TT. The tables will be replaced by those of the
release run. Clock and port figures are written by ``make
integration-report`` (``scripts/integration_timing.tcl`` and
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
of run 019 is listed below, in ps.

============  ======  ===================  =====  ======  ======  ======  ======
Clock         Corner  Sinks                Pins   Min     Mean    Max     Spread
============  ======  ===================  =====  ======  ======  ======  ======
``link_clk``  SS      registers            7,699  303.9   325.1   366.7   62.8
``link_clk``  SS      SRAM clock pins      40     302.0   326.1   366.7   64.7
``link_clk``  TT      registers            7,699  224.1   244.4   279.9   55.8
``link_clk``  TT      SRAM clock pins      40     221.7   243.8   278.3   56.6
``link_clk``  FF      registers            7,699  179.6   198.5   232.1   52.5
``link_clk``  FF      SRAM clock pins      40     175.4   196.5   227.3   51.9
``apb_pclk``  SS      registers            119    100.2   103.2   105.7   5.5
``apb_pclk``  TT      registers            119    73.7    76.2    78.2    4.4
``apb_pclk``  FF      registers            119    58.6    60.8    62.5    3.9
============  ======  ===================  =====  ======  ======  ======  ======

Registers include the four reset synchronizer flops and leave out the 60
clock gates. The mean register arrival is the reference of the port budgets
in Section 3, and sign-off reports the same means (325.1, 244.4 and 198.5 ps
for ``link_clk``). The spread covers every register. The registers next to the
ports lie within 14.1 ps of their own mean at SS, against sign-off's limit of
47.05 ps.

The pin net of ``link_clk`` runs 87 and 118 um from the pin to the first two
tree buffers. The table below gives its load and the arrival at those
buffers, which is the driver's delay together with the pin wire. Every figure
above includes it. A chip driver other than ``BUFx4_ASAP7_75t_L`` changes
this part of the insertion delay only.

============  ======  ==============  ======================
Clock         Corner  Pin load (fF)   At the first buffers
============  ======  ==============  ======================
``link_clk``  SS      17.42 to 17.77  37.9 to 40.0 ps
``link_clk``  TT      17.52 to 17.86  30.5 to 32.5 ps
``link_clk``  FF      17.66 to 18.00  26.9 to 28.8 ps
``apb_pclk``  SS      4.10 to 4.31    8.4 ps
``apb_pclk``  TT      4.17 to 4.37    6.3 ps
``apb_pclk``  FF      4.26 to 4.46    5.0 ps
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
  pin, because the edge reaches the registers about 325 ps later at SS.
* The hold requirement is how long after the edge an input must stay.
* Clock to output is how long after the launching edge an output switches,
  at most (max) and at least (min).

The budget column gives the same quantity as the budget in Section 3 leaves
it. Budgets count from the mean register arrival of Section 4, so they move
with the corner. The slack is the worst of the interface and equals
sign-off's port slack within 0.05 ps at every port.

The inputs of run 019 are listed below. The scan inputs are timed in
``shift`` at 100 MHz, the only mode in which they carry data.

========================  ============  ======  =====  =======  ========  ========  =======  =======  =======
Interface                 Clock         Corner  Ports  Setup    Budget    Slack     Hold     Budget   Slack
========================  ============  ======  =====  =======  ========  ========  =======  =======  =======
link layer (``rx_``)      ``link_clk``  SS      258    -95.4    214.2     309.7     260.5    303.4    42.9
                                        TT             -84.2    299.6     383.8     206.0    227.5    21.5
                                        FF             -73.0    349.2     422.2     179.5    185.1    5.6
allocation (``alloc_``)   ``link_clk``  SS      26     -82.0    124.2     206.2     238.9    303.4    64.4
                                        TT             -78.4    209.6     288.1     199.8    227.5    27.7
                                        FF             -72.6    259.2     331.8     177.7    185.1    7.4
fabric (``fab_``)         ``link_clk``  SS      1      158.1    174.2     16.2      258.2    303.4    45.1
                                        TT             150.6    259.6     109.1     201.8    227.5    25.7
                                        FF             150.1    309.2     159.1     172.4    185.1    12.7
APB (``apb_``)            ``apb_pclk``  SS      20     310.4    5,388.6   5,078.2   73.0     95.0     22.0
                                        TT             300.0    5,417.9   5,117.9   59.6     70.3     10.7
                                        FF             296.7    5,434.7   5,138.0   52.4     56.2     3.9
scan, chains 0 to 14      ``link_clk``  SS      15     -55.4    5,153.2   5,208.6   315.1    303.4    -11.8
                                        TT             -31.4    5,238.6   5,270.1   235.5    227.5    -8.0
                                        FF             -20.7    5,288.2   5,308.9   192.1    185.1    -7.0
scan, chain 15            ``apb_pclk``  SS      1      283.7    5,388.6   5,104.9   71.0     95.0     24.0
                                        TT             284.8    5,417.9   5,133.0   60.3     70.3     9.9
                                        FF             285.6    5,434.7   5,149.1   51.6     56.2     4.7
========================  ============  ======  =====  =======  ========  ========  =======  =======  =======

``fab_ready`` has the least setup margin, 16.2 ps at SS, because it also
drives the skid control of the egress registers. The hold requirement of the
link-clock scan inputs exceeds their budget at every corner, so the test
controller must keep ``scan_in[14:0]`` stable for at least 316 ps after each
rising edge of ``link_clk`` at the pin (Section 8). The APB inputs
``apb_paddr[1:0]`` and ``apb_pwdata[31:7]`` reach no register and have no
requirement.

The outputs of run 019 are listed below. "Allowed" is the longest clock to
output that the budget allows, and "needed" the shortest that it needs for
the receiver's hold.

========================  ============  ======  =====  =======  ========  ========  =======  =======  =======
Interface                 Clock         Corner  Ports  Max      Allowed   Slack     Min      Needed   Slack
========================  ============  ======  =====  =======  ========  ========  =======  =======  =======
link layer (``rx_``)      ``link_clk``  SS      4      602.6    877.8     275.1     420.5    311.4    109.1
                                        TT             434.1    792.4     358.2     311.0    235.5    75.5
                                        FF             337.8    742.8     405.1     247.8    193.1    54.8
allocation (``alloc_``)   ``link_clk``  SS      1      534.8    787.8     253.0     467.0    311.4    155.6
                                        TT             395.0    702.4     307.4     345.1    235.5    109.6
                                        FF             315.0    652.8     337.8     275.1    193.1    82.1
fabric (``fab_``)         ``link_clk``  SS      380    587.2    837.8     250.5     396.8    311.4    85.5
                                        TT             425.4    752.4     326.9     294.3    235.5    58.8
                                        FF             331.4    702.8     371.5     235.3    193.1    42.2
APB (``apb_``)            ``apb_pclk``  SS      35     256.6    5,311.4   5,054.9   198.0    103.0    95.0
                                        TT             181.2    5,282.1   5,100.9   142.2    78.3     64.0
                                        FF             138.6    5,265.3   5,126.7   109.3    64.2     45.0
scan, chains 0 to 14      ``link_clk``  SS      15     683.5    5,816.8   5,133.2   427.1    311.4    115.7
                                        TT             510.6    5,731.4   5,220.8   316.4    235.5    80.9
                                        FF             411.4    5,681.8   5,270.5   253.2    193.1    60.1
scan, chain 15            ``apb_pclk``  SS      1      258.9    5,311.4   5,052.5   222.9    103.0    119.9
                                        TT             183.7    5,282.1   5,098.5   159.0    78.3     80.8
                                        FF             140.5    5,265.3   5,124.8   122.1    64.2     57.8
========================  ============  ======  =====  =======  ========  ========  =======  =======  =======

``fab_header[127:120]`` are tied to zero and have no clock to output.

6. Reset sequencing
===================

Each domain can be reset alone, and the other goes on running. What the
ports show is specified in the Rusel-LPD Interface Specification, Section 5
(Resets). Both resets are asserted asynchronously and released through a
two-flop synchronizer of their own clock (Rusel-LPD Block Specification,
Section 7.2, Resets). The testbench of run 019 reset
each domain alone in mid-traffic, with APB resets down to 2 APB cycles and
link resets of 2 to 92 cycles inside APB resets, and made an access in the
first cycle after each.

A link reset alone runs as below. Cycles are ``link_clk`` cycles counted from
the rising edge at which ``link_rst_n`` is first seen high.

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

In run 019's testbench ``rx_active`` rose 131 cycles after every link reset
in mid-traffic. At start-up, with ``apb_presetn`` released 3 APB cycles and
``link_rst_n`` 24 link cycles after time zero, it rose after 148 cycles,
because the fetch waited for the APB domain. After link resets that ended
inside an APB reset of 20 to 32 APB cycles it rose after 336 to 359 cycles.
While ``rx_active`` is low the link layer sends nothing, and slots that arrive
are ignored. Until the fetch is done the APB side counts the link domain as
in reset, so a read of a link-domain register (``ERR_LOG`` and the counters)
completes with ``apb_pslverr``, and a write of ``OPCODE_EN`` completes at
once. A drop in flight to ``ERR_STATUS`` at the link reset may be lost.

An APB reset alone holds ``apb_pready`` and ``apb_irq`` low from the first
rising edge of ``apb_pclk`` with ``apb_presetn`` low, and returns the APB
registers to their reset values. Link traffic goes on against the link copy
of the enables, which is refreshed from the reset value of ``OPCODE_EN``
(0x7F) after the reset ends and before the first APB access after it
completes. Drops during the reset, and up to 2 APB cycles and 3 link cycles
after it, do not set ``ERR_STATUS``.

7. Power
========

The block's supply pins are its M9 straps, 1.5 um wide at a 5 um pitch,
vertical, with M8 straps of the same size across them (Rusel-LPD Flow
Description, Section 4, Power grid). The static drop of run 019 was analyzed
at TT (0.7 V) with the activity of the testbench's sustained workload, from
24 supply points for each rail, each a 2 um square on M9. The points lie on a
40 um grid of four rows and six columns where an M9 and an M8 strap of their
rail cross, as listed below.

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

The drop of run 019 on each rail is listed below. The limit is the
specification's 2.5% for the block alone, and the chip's own drop adds to it.

======  ============  ======  ==========================================
Rail    Worst drop    Share   Where
======  ============  ======  ==========================================
VDD     12.4 mV       1.77%   tag SRAM of bank 12, at (64.6, 121.9) um
VSS     13.4 mV       1.92%   tag SRAM of bank 8, at (7.2, 121.5) um
======  ============  ======  ==========================================

Sign-off adds the specification's macro power of 1.5 mW for each
``fakeregfile_128x64`` and 2.5 mW for each ``fakeram_256x128`` to the
macros' own Liberty power, where the specification assumes those figures to
be the macros' whole power. The power and drop of sign-off are therefore
pessimistic against the specification. The power of run 019 is split below
both ways.

================================  =======================  ==========================
Part                              Sign-off (mW)            Specification's macro
                                                           power (mW)
================================  =======================  ==========================
Standard cells                    21.6                     21.6
18 ``fakeregfile_128x64``         105.2 Liberty + 27.0     27.0
4 ``fakeram_256x128``             12.1 Liberty + 10.0      10.0
Block                             175.9                    58.6
================================  =======================  ==========================

No drop analysis was run with the specification's macro power. Every current
is then at most the one of sign-off, and the grid is linear, so the drop of
sign-off bounds it on both rails. Scaled by total power, it would be about
4.1 mV (0.59%) on VDD and 4.5 mV (0.64%) on VSS. This is an estimate, and
the share of the worst points, which lie at tag SRAMs, may differ.

8. Scan
=======

The block has 16 full-scan chains, stitched by placement and split by clock
domain, so no chain crosses domains and none needs a lockup latch (Rusel-LPD
Flow Description, Section 5, Scan). Every flop is in a chain except the four
reset synchronizer flops (``u_link_reset_sync`` and ``u_apb_reset_sync``,
both stages). The chains of run 019 are listed below.

=========  ============  ======================================  =====  ==========
Chains     Clock         Ports                                   Flops  Output
=========  ============  ======================================  =====  ==========
0 to 13    ``link_clk``  ``scan_in[13:0]``, ``scan_out[13:0]``   514    as shifted
14         ``link_clk``  ``scan_in[14]``, ``scan_out[14]``       501    complement
15         ``apb_pclk``  ``scan_in[15]``, ``scan_out[15]``       117    complement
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
20 ps until 316 ps after each rising edge of ``link_clk``, so it should
change near the falling edge. ``scan_out[14:0]`` is valid from 684 ps
after a rising edge at SS until 253 ps after the next one at FF.

``scan_en`` and ``scan_mode`` are held by case analysis in both modes, so
their own paths are not timed, and the controller changes them only while
both clocks are stopped. No mode of the constraints covers a capture cycle
(``scan_mode`` high, ``scan_en`` low). Its data paths are those of ``func``,
timed at 941 ps, but the reset paths past the synchronizers are timed in
neither mode, so the resets change only while the clocks are stopped.

9. Keep-out
===========

The chip's process and voltage monitor sits in a square at the north-east
corner of the block, one fifth of the east edge on a side, at x 199.692 to
228.204 um and y 113.94 to 142.56 um on run 019's outline and x 198.234 to
226.53 um and y 113.13 to 141.48 um on the present one (Rusel-LPD Block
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
Power and static drop (Section 7)              117.3 mW of SRAM Liberty power in run 019, two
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

On run 019's database the abstract is a ``BLOCK`` of 228.204 by 142.56 um, the outline before the present one (226.53 by 141.48 um). Signal pins are
0.2 um long at the die edge, on M4 along the west and east edges and on M5
along the north and south edges, in the order of section 3.4 of the Rusel-LPD
Flow Description. The supply pins are the M9 straps, 1.5 um wide at a 5 um
pitch with 45 straps for each rail. The obstructions are listed below.

=========  ==================================================================
Layers     Obstruction
=========  ==================================================================
M1 to M8   the whole block, pins included, as OpenROAD writes an abstract
M1 to M6   the keep-out (x 199.692 to 228.204, y 113.94 to 142.56 um there) once
           more, by name, since it is reserved for the chip's process and
           voltage monitor
M9         only the parts of the supply straps inside the keep-out, which
           carry no pin, so that the chip can land on every pin
=========  ==================================================================

The final netlist leaves out every cell without a signal pin. On run 019's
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

The table below gives three port arcs of the views of run 019, rise and fall
in ps, with the same arcs timed on the final database with the 5% OCV
derates of the constraints for comparison. Clock-to-output is read at the
specification's load of 5 fF.

=====================================  =================  =================  =================
Arc                                    SS                 TT                 FF
=====================================  =================  =================  =================
``rx_data[117]`` setup, view           -136.1 / -128.2    -119.9 / -119.6    -109.1 / -110.1
same, with OCV                         -115.7 / -107.1    -104.5 / -104.0    -96.7 / -97.5
``alloc_bytes[5]`` hold, view          187.7 / 185.5      159.1 / 163.0      141.5 / 148.8
same, with OCV                         208.1 / 206.6      174.7 / 178.8      154.2 / 161.6
``fab_valid`` clock-to-output, view    456.7 / 458.1      337.6 / 337.8      268.2 / 268.6
same, with OCV                         479.8 / 481.3      354.7 / 355.0      281.9 / 282.3
=====================================  =================  =================  =================

ASAP7 has one set of extraction rules, so the SS, TT and FF files are one
extraction of the final database under three names. On run 019 it equals the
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
gives the reference pins of ``func`` on run 019's database, with their
arrivals and the mean in ps.

============  =========================================  ===============  ===============  ===============
Clock         Reference pin                              SS               TT               FF
============  =========================================  ===============  ===============  ===============
``link_clk``  ``u_regs.pkt_pass[5]$_SDFF_PN0_/CLK``      324.6 (325.1)    244.4 (244.4)    198.0 (198.5)
``apb_pclk``  ``u_regs.err_mask[4]$_SDFFE_PN0P_/CLK``    103.2 (103.2)    76.1 (76.2)      60.7 (60.8)
============  =========================================  ===============  ===============  ===============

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

On run 019's database every check passed, and the port arcs agreed to
0.01 ps. Each check was seen to fail on a damaged copy of the views, as the
table below shows.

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

On run 019's database ``make views`` took 7.1 minutes and ``make check-views``
2.9 minutes, with 4 threads. The GDS is copied from the flow, and neither it
nor the netlists are checked by ``make check-views``.
