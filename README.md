# Rusel-LPD

Rusel-LPD is the receive packet decoder and ordering checker of one link port
of a data-center GPU. It takes 256 bits a cycle from the link layer, decodes
one- and two-slot headers, checks them and the order of responses against
4,096 tags held in 16 two-port SRAM banks, holds payload until the verdict,
drops failed packets whole and passes good ones to the fabric. The block is
one flat level, `rusel_lpd`, implemented on ASAP7 at 1.0625 GHz (941 ps) with
22 SRAM macros.

![Routed rusel_lpd (run 027)](runs/027_release.png)

**Status: signed off, release 1.0.** Run 027, one `make signoff` from a
clean clone of 4a3dc6d (the timing ECO included), gave SIGNOFF PASS
(28 passed, in both modes) with every own check passing, and `signoff run
signoff/rusel_lpd.toml --release` at the same build gave SIGNOFF PASS (29 passed, the record check among them). Setup is
met by 3.1 ps at SS and hold by 8.6 ps at FF, routed utilization is 54.17%,
and sign-off counts no routing or DRC violation. `signoff/pending` is empty.
The hand-off views were built from run 027's final database and passed
`make check-views`; the integration notes carry run 027's figures. What is
still open is listed under Release below (`runs/027_release.rst`).

**RTL freeze:** the RTL is frozen as of commit 0ff8e40 (`rtl/` last changed at 090422f).
A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Each figure names the run that made it (records in `runs/`).

| Target | Specification | Result | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS in `func` and `shift` | PASS, 28 passed (`make signoff` from a clean clone of 4a3dc6d); `--release`: SIGNOFF PASS (29 passed, the record check among them) | 027 |
| Sustained ingress | 256 bits a cycle | 256 | 027 (bench) |
| Flit in to header out | at most 8 cycles | 8 | 027 (bench) |
| Coverage | at least 90% of lines and branches | 100% lines, 99.4% branches | 027 (sign-off's coverage check) |
| Cells | about 48,000 (planned) | 37,641 synthesized at `TAG_BANKS` = 16 | 027 |
| Setup, extracted | no violation | SS +3.1 ps, TT +150.2 ps, FF +212.0 ps | 027 |
| Hold, extracted | no violation | SS +11.8 ps, TT +13.8 ps, FF +8.6 ps | 027 |
| Port registers | within 47 ps of the mean | 46.2 ps (sign-off's port skew) | 027 |
| Clock-pin slew at TT | at most 60 ps | 47.6 ps | 027 |
| Slew, capacitance | Liberty and SDC limits | pass | 027 |
| Utilization | 54% final | 54.17% routed, inside 53.5% to 54.5% | 027 |
| Outline | 1.6:1, 31,930 to 32,600 um2 | 226.53 x 141.48 um, 32,049.5 um2 | 027 |
| Detailed route | no violation | sign-off 0; the router's last count after the ECO route 592, not in the layout (attempt 1 stopped on DRT-1231) | 027 |
| Static IR drop | 2.5% per rail | 1.93% (worst rail) | 027 |
| Power at TT | (report) | 176.7 mW | 027 |
| DRC, LVS, gate-level simulation | no marker, match, pass | pass (103,481 markers of stock-block rules not judged) | 027 |
| Scan chains | at most 1,500 flops | 16 chains, longest 514 | 027 |
| Scan shift through every chain | own check | pass, 16 chains | 027 |
| No unknown control output after reset | own check | pass | 027 |
| SLVT share | at most 35% of cells | pass, 4.2% | 027 |
| RC correlation | 8% per layer | pass, 6 layers within 8% | 027 |
| Stage margins | 95% of 1,000 endpoints | placement 121 ps and tree 72 ps (set from run 019) confirmed: 98.6% and 98.5% met, 68.7 and 44.7 ps needed (run 024: 69.2 and 47.9; run 025 as run 027) | 027 |
| Clock tree at SS (own report) | (report) | flops within 47.8 ps after the tree, 79.5 ps on the final layout; port registers within 14.4 and 46.7 ps of their mean | 027 |

The block is one level, so flat timing across a hierarchy does not apply.

## Release

**Release 1.0 is commit 4a3dc6d**, by run 027 (`runs/027_release.rst`): one
`make signoff NUM_CORES=8` from a clean clone of it, which gave SIGNOFF PASS
and passed every own check, then at the same build `signoff run
signoff/rusel_lpd.toml --release` (SIGNOFF PASS, 29 passed, the record check among them), `make views`, `make
check-views` (pass) and `make integration-report`. The commits after
4a3dc6d add only the run's record, its picture, the runs tables and the
documents; no file that the flow, the views or sign-off reads changed.
The views are built into `build/views` and are not committed; their
manifest names 4a3dc6d and the final database's checksum.

Open items, with `signoff/pending` empty:

| Item | Figure | Cause |
|---|---|---|
| ECO route DRT-1231 | 1 stop in each of runs 019, 020, 024, 025 and 027, at the same pin in 024, 025 and 027 | a kept net's pin without an access point in the router; the stage's retry removes that cell's wires and routes again (about 1 h 15 min lost in run 027); cause in the router not found |
| Router's last count after the ECO route | 592 markers in run 027 | not in the written layout: sign-off's routing check counts 0 (run 024 analysis, `runs/024_fanout_limit.rst`, section 6); reported, not judged, by the stage |
| Port register skew | 46.2 ps against 47.05 ps (sign-off's port skew) | little room is left for a change of the block's clock tree |
| Supply points over the keep-out | (206.5, 131.77) on VDD, (224.0, 129.27) on VSS | the sign-off bump grid puts two points over the monitor's keep-out, where the M9 straps carry no pin; the chip's bump plan decides |
| SRAM timing views | typical only, 10% derate | every figure through an SRAM arc is an estimate (integration notes, section 10) |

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
`make eco` (timing ECO on the routed database; where it fails the flow goes on without it and `make signoff` exits non-zero), `make final`, `make views` (hand-off views: GDS, LEF, netlists, pin order, SPEF, Liberty per corner, SDC per mode and a manifest; built and checked on run 027's final layout), `make check-views` (the views against the final database), `make integration-report` (clock insertion delay and port timing per corner for the integration notes, from the final layout and sign-off's SPEF), `make bump-sites` (the supply bumps of the sign-off configuration), `make clock-report` (insertion delay and skew of `link_clk`), `make own-checks` (the project's
own checks of `doc/checks.rst`), `make signoff` (everything from a clean build
to GDS, then `signoff` and the own checks), `make signoff-resume` (the same from the stages already built) and `make model` (the Murphi
models).

Where `signoff` cannot serve a check, the item stays open in
`signoff/pending` with a reason that starts with 'tool:', and the project's
smallest own check stands in; no such item is open now.

`build/` holds every result. It may be a link to a folder elsewhere.
