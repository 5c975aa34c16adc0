.. ============================================================================
.. 023_fanout_trial.rst : a fanout limit for the flow's repair, to global route
.. ============================================================================

=====================================================
Run 023: Fanout Limit for the Flow's Repair (Trial)
=====================================================

Run 020's slew misses (96 pins at FF, worst 378 ps) and its worst setup path
lay on one egress net, ``net8323``: a BUFx24 that the placement's repair had
put in, driving 115 loads over the egress skid. The flow's constraints set no
fanout limit, so the placement's repair buffers a net only for slew,
capacitance and wire length, which it judges on estimates; the extracted
net then misses. Run 022's placement shows the same pattern: 41 nets with
more than 60 loads, the largest 99 loads over 28 um and 95 loads over 42 um
(half-perimeter of the pins), each driven by a single buffer that the global
placement's repair put in.

Run 023 was a clone of d32261a with one line added to ``flow/flow_sdc.tcl``,
the flow's own constraints (sign-off's constraints are not changed):
``set_max_fanout 32 [current_design]``. It ran ``make place``, ``make cts``
and the flow's global route at 4 threads, from 21:57 to 23:18, beside run
022, and was not routed in detail.

1. Results
==========

Figures are those of run 022 (same commit without the line) beside the
trial, from the stage logs.

=====================================  =====================  =====================
Figure                                 Run 022                Run 023
=====================================  =====================  =====================
Global placement's repair              3,509 buffers in 596   3,023 buffers in 603
                                       nets                   nets (192 fanout
                                                              violations)
Nets of more than 48 loads, placed     175                    0
Placed utilization                     51.98%                 52.08%
Placement report, worst setup slack    +1.9 ps                -2.2 ps
Hold buffers of the tree stage         2,218                  735
Global route overflow                  0                      0
Global route wire                      515,077 um             524,215 um
Setup at global route                  +20.7 ps               +20.6 ps
Hold at global route                   +2.1 ps                -1.5 ps
Global-route utilization               53.85%                 53.97%
=====================================  =====================  =====================

At global route neither run has a slew or capacitance violator on the
estimates, so the trial cannot show its effect on the extracted slews
before it is routed; it removes the kind of net on which run 020 missed.
The tree stage needed a third of the hold buffers for as many hold
endpoints (1,258 against 1,273); why was not traced.

2. What Remains
===============

The limit is not in the flow. It is to be judged on a routed and extracted
run: slew at FF on the egress nets, setup on the ``fab_ready`` paths, and
the hold left at global route (-1.5 ps, which the ECO would take).
