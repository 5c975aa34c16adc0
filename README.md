# Rusel-LPD

Rusel-LPD is the receive packet decoder and ordering checker of one link port
of a data-center GPU. It takes 256 bits a cycle from the link layer, decodes
one- and two-slot headers, checks them and the order of responses against
4,096 tags held in 16 two-port SRAM banks, holds payload until the verdict,
drops failed packets whole and passes good ones to the fabric. The block is
one flat level, `rusel_lpd`, implemented on ASAP7 at 1.0625 GHz (941 ps) with
22 SRAM macros.

![Routed rusel_lpd (run 014)](runs/014_grid_signoff.png)

**Status: not signed off.** Run 011 was the first `make signoff` to reach
GDS and the whole sign-off in both modes unattended from a clean clone
(d4af216), its timing ECO included. Run 014 (9d36296) rebuilt the grid above
M6 and the M5 straps for supply from bumps, and the static drop from the
bumps now passes (1.29% and 2.02%, against 12.99% and 14.73% in run 011).
Its detailed routing took twice as long, so it was stopped before its ECO,
and its routed layout went through `finish`, the whole sign-off and the own
checks. DRC, LVS, gate-level simulation, equivalence and crossings pass on
it. The dense M5 costs routing, and with it come 98 slew misses, setup
-33.3 ps, hold -7.3 ps, port registers up to 85.4 ps from the mean and a
clock-pin slew of 94.2 ps. Every miss stands in `signoff/pending` with its
figure.

**RTL freeze:** the RTL is frozen as of commit 0ff8e40 (`rtl/` last changed at 090422f).
A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Each figure names the run that made it (records in `runs/`).

| Target | Specification | Result | Run |
|---|---|---|---|
| Sustained ingress | 256 bits a cycle | 256 | 014 (bench) |
| Flit in to header out | at most 8 cycles | 8 | 014 (bench) |
| Coverage | at least 90% of lines and branches | 99.6% lines, 99.0% branches | 014; in CI since 0ff8e40 |
| Cells | about 48,000 (planned) | 37,641 synthesized, 48,273 placed at `TAG_BANKS` = 16 | 014 |
| Setup, extracted, SS | no violation | -33.3 ps, 82 endpoints, before the ECO; -10.6 ps after run 011's ECO | 014, 011 |
| Hold, extracted | no violation | -7.3 ps at FF, 40 endpoints, before the ECO; pass after run 011's ECO | 014, 011 |
| Port registers | within 47 ps of the mean | 85.4 ps, 741 of 1,431 over (40.1 ps in run 011) | 014 |
| Clock-pin slew at TT | at most 60 ps | 94.2 ps, 4 of 7,818 pins | 014 |
| Slew, capacitance | Liberty and SDC limits | 98 pins over the 320 ps slew limit at TT; capacitance passes | 014 |
| Utilization | 54% final | 53.4% routed | 014 |
| Outline | 1.6:1 | 229.392 x 143.37 um; 228.223 x 142.639 um gives 54% | 014 |
| Detailed route | no violation | 0, in 8 iterations (3 h 06 min) | 014 |
| Static IR drop | 2.5% per rail | 1.29% VDD, 2.02% VSS from bumps on a 40 um grid | 014 |
| Power at TT | (report) | 175.8 mW, 154.3 mW of it macros | 014 |
| DRC, LVS, gate-level simulation | no marker, match, pass | pass | 014 |
| Scan chains | at most 1,500 flops | 16 chains, longest 514 | 014 |
| Scan shift through every chain | own check | pass, 16 chains | 014 |
| No unknown control output after reset | own check | pass | 014 |
| SLVT share | at most 35% of cells | 4.2% | 014 |
| RC correlation | 8% per layer | pass, every layer within 8% | 014 |
| Stage margins | 95% of 1,000 endpoints | 66.3% placed, 59.9% after the tree at 105 and 47 ps | 014 |

The block is one level, so flat timing across a hierarchy does not apply.

## Documents

- `doc/spec.rst`: the block specification (pipeline, units, memories, tag tracker, crossings, clocks and resets)
- `doc/interface.rst`: ports, packets, checks, registers, resets and ordering
- `doc/design_review.rst`: the plan review findings and their cover
- `doc/verification.rst`: the testbench and its runs
- `doc/checks.rst`: the project's own checks
- `doc/integration.rst`: integration notes
- `doc/flow.rst`: the implementation flow, floorplan and settings
- `model/README.rst`: the Murphi models of the tag tracker

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD
with OpenSTA, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout,
the OpenROAD flow scripts in `$FLOW_HOME` with the ASAP7 platform, and for
`make model` the Debian package `rumur`.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the testbench, coverage and mutants through `signoff` (`make
function`), then synthesis and the flow through placement on a clean build,
the flow's constraint and supply checks, `signoff run --early` on the placed
database, and the floorplan and scan check (`make ci-flow`). Other targets:
`make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make eco` (timing ECO on the routed database; where it fails the flow goes on without it and `make signoff` exits non-zero), `make final`, `make views` (hand-off views, each corner in its own session; run on run 011's final layout before the ECO), `make bump-sites` (the supply bumps of the sign-off configuration), `make own-checks` (the project's
own checks of `doc/checks.rst`), `make signoff` (everything from a clean build
to GDS, then `signoff` and the own checks), `make signoff-resume` (the same from the stages already built) and `make model` (the Murphi
models).

Where `signoff` cannot serve a check, the item stays open in
`signoff/pending` with a reason that starts with 'tool:', and the project's
smallest own check stands in; no such item is open now.

`build/` holds every result. It may be a link to a folder elsewhere.
