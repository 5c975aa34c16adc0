# Rusel-LPD

Rusel-LPD is the receive packet decoder and ordering checker of one link port
of a data-center GPU. It takes 256 bits a cycle from the link layer, decodes
one- and two-slot headers, checks them and the order of responses against
4,096 tags held in 16 two-port SRAM banks, holds payload until the verdict,
drops failed packets whole and passes good ones to the fabric. The block is
one flat level, `rusel_lpd`, implemented on ASAP7 at 1.0625 GHz (941 ps) with
22 SRAM macros.

![Routed rusel_lpd (run 020)](runs/020_eco_retry.png)

**Status: not signed off.** Run 020 (`make signoff` on a clean clone of
e05ffcf) is the latest full run: the outline of run 019, the grid with dense
M5 over the macros only, and the clock tree with its second balance pass.
Its timing ECO repaired setup, hold and slew in its own timing, but the
ECO's detailed route stopped on DRT-1231 (a kept scan-enable pin without
access point) twice, at two pins in turn, so sign-off judged the routed layout
before the ECO, in a copy of the build folder. DRC, LVS, gate-level
simulation, equivalence, crossings, the drop from bumps (1.77% and 1.92%),
the clock-pin slew (56.1 ps) and port skew (18.9 ps) pass. Setup misses by
26.2 ps and hold by 7.4 ps, 96 pins exceed the slew limit on one long
egress net, and routed utilization is 53.13%, under the floorplan check's
window. The outline has since been derived again for 54% (226.53 by
141.48 um, placed in run 021) but not yet routed. Every miss stands in
`signoff/pending` with its figure.

**RTL freeze:** the RTL is frozen as of commit 0ff8e40 (`rtl/` last changed at 090422f).
A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Each figure names the run that made it (records in `runs/`).

| Target | Specification | Result | Run |
|---|---|---|---|
| Sustained ingress | 256 bits a cycle | 256 | 020 (bench) |
| Flit in to header out | at most 8 cycles | 8 | 020 (bench) |
| Coverage | at least 90% of lines and branches | 100% lines, 99.4% branches | coverage check of CI on 365e79e (675 of 675 lines, 308 of 310 branches; before: 99.6%, 99.0%, run 014) |
| Cells | about 48,000 (planned) | 37,641 synthesized at `TAG_BANKS` = 16 | 020 |
| Setup, extracted, SS | no violation | -26.2 ps, 58 endpoints, before the ECO | 020 |
| Hold, extracted | no violation | -7.4 ps at FF, -4.3 ps at SS, before the ECO | 020 |
| Port registers | within 47 ps of the mean | 18.9 ps, 0 of 1,431 over | 020 |
| Clock-pin slew at TT | at most 60 ps | 56.1 ps, 0 of 7,818 pins over | 020 |
| Slew, capacitance | Liberty and SDC limits | slew: 96 pins over 320 ps at FF (worst 378 ps), 70 at TT, before the ECO; capacitance pass | 020 |
| Utilization | 54% final | 53.13% routed; 51.98% placed on the new outline | 020; 021 |
| Outline | 1.6:1, 31,930 to 32,600 um2 | 228.204 x 142.56 um, 32,533 um2 (run 020); now 226.53 x 141.48 um, 32,049.5 um2 | 020; 021 |
| Detailed route | no violation | 0 (1 h 54 min); the ECO's route did not finish | 020 |
| Static IR drop | 2.5% per rail | 1.77% VDD, 1.92% VSS from bumps on a 40 um grid | 020 |
| Power at TT | (report) | 176.4 mW | 020 |
| DRC, LVS, gate-level simulation | no marker, match, pass | pass (105,334 markers of stock-block rules not judged) | 020 |
| Scan chains | at most 1,500 flops | 16 chains, longest 514 | 020 |
| Scan shift through every chain | own check | pass, 16 chains | 020 |
| No unknown control output after reset | own check | pass | 020 |
| SLVT share | at most 35% of cells | pass | 020 |
| RC correlation | 8% per layer | pass, 6 layers within 8% | 020 |
| Stage margins | 95% of 1,000 endpoints | placement 121 ps (set from run 019) confirmed, 98.3% met; tree 72 ps not, 90.6% met, 92 ps needed | 020 |
| Clock tree at SS (own report) | (report) | flops within 71.4 ps, port registers within 26.5 ps of their mean on the final layout; 25.6 and 14.2 ps after the tree | 020 |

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
function`) beside synthesis and the flow through placement on a clean build,
then the flow's constraint and supply checks and `signoff run --early` on the
placed database side by side, and the floorplan and scan check (`make
ci-flow`). Other targets:
`make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make eco` (timing ECO on the routed database; where it fails the flow goes on without it and `make signoff` exits non-zero), `make final`, `make views` (hand-off views: GDS, LEF, netlists, pin order, SPEF, Liberty per corner, SDC per mode and a manifest; tried on run 019's final layout), `make check-views` (the views against the final database), `make integration-report` (clock insertion delay and port timing per corner for the integration notes, from the final layout and sign-off's SPEF), `make bump-sites` (the supply bumps of the sign-off configuration), `make clock-report` (insertion delay and skew of `link_clk`), `make own-checks` (the project's
own checks of `doc/checks.rst`), `make signoff` (everything from a clean build
to GDS, then `signoff` and the own checks), `make signoff-resume` (the same from the stages already built) and `make model` (the Murphi
models).

Where `signoff` cannot serve a check, the item stays open in
`signoff/pending` with a reason that starts with 'tool:', and the project's
smallest own check stands in; no such item is open now.

`build/` holds every result. It may be a link to a folder elsewhere.
