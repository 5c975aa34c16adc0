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

4. Power
========

The block's supply pins are its M9 straps. The static IR-drop budget of 2.5%
per rail is the block's alone, because it is one level, so the chip's own
drop must be budgeted on top of it. The macros are assumed to draw 1.5 mW
(``fakeregfile_128x64``) and 2.5 mW (``fakeram_256x128``) each, added to their
Liberty power. The chip's process and voltage monitor sits in the keep-out
at the north-east corner, which holds no cell, pin or M1 to M6 shape.

5. Views
========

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

5.1 Abstract, netlists and pins
-------------------------------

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

5.2 Timing views and parasitics
-------------------------------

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

5.3 Constraints
---------------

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

5.4 Checks
----------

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
``source`` of the sign-off helper added                 ``sdc/shift/plain``
reference pin renamed to one not in the design          read error (STA-0130) and an unmatched pin
======================================================  ===================================================

On run 019's database ``make views`` took 7.1 minutes and ``make check-views``
2.9 minutes, with 4 threads. The GDS is copied from the flow, and neither it
nor the netlists are checked by ``make check-views``.
