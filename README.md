# Rusel-LPD

Rusel-LPD is the receive packet decoder and ordering checker of one link port
of a data-center GPU. It takes 256 bits a cycle from the link layer, decodes
one- and two-slot headers, checks them and the order of responses against
4,096 tags held in 16 two-port SRAM banks, holds payload until the verdict,
drops failed packets whole and passes good ones to the fabric. The block is
one flat level, `rusel_lpd`, implemented on ASAP7 at 1.0625 GHz (941 ps) with
22 SRAM macros.

![Routed rusel_lpd (run 027)](runs/027_release.png)

**Status: release 1.0 signed off; release 1.1 not yet signed off.** Release
1.0 (commit 4a3dc6d) was signed off by run 027, one `make signoff` from a
clean clone, with SIGNOFF PASS (28 passed, in both modes), every own check
passing, and `--release` SIGNOFF PASS (29 passed). Setup is met by 3.1 ps at
SS and hold by 8.6 ps at FF, routed utilization is 54.17%, and sign-off counts
no routing or DRC violation (`runs/027_release.rst`).

Release 1.1 adds the register `CHECK_CTRL` (sparse `WR_PART` byte enables) as
a functional ECO on release 1.0's layout (`doc/eco.rst`). Its RTL and bench
change is the patch `eco/release_1_1.patch`, on whose patched copy the bench,
coverage (100% of lines, 99.4% of branches) and mutants (29 of 30, 20 of 20
control) pass under `signoff/rusel_lpd_eco1.toml`. Its first ECO run on run
027's database (run 029) placed and stitched the new cells, but the check of
the patched database against the patched netlist failed on 18 points of the
class-4 logic, so no layout of release 1.1 exists yet. The release run (run
028) has started with `make base` from a clean clone; what it reached is in
`runs/028_release_base.rst`.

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
| Cells | about 48,000 (planned) | 37,641 synthesized at `TAG_BANKS` = 16; 45,464 placed (sign-off's `placed_cells`, without fill, decap or tap) | 027 |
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

Release 1.1 is not made. Its open items are listed below.

| Item | Figure | Cause |
|---|---|---|
| Logic patch of the ECO | 18 of 19,379 points unproven against the patched netlist (run 029) | the difference marked endpoints as changed by simulation only and reused a 1.0 net that agreed on every simulated pattern (`runs/029_eco_trial.rst`); the proof is now part of the difference, which fails while a point is unproven, and the same 18 points stayed unproven after two rounds |
| Release run | run 028 stopped after `make base` | the ECO, its sign-off, the views and the own checks on its layout follow with `make signoff-resume` |
| Identity on two clean clones | run 028's result to come | a second clean clone in another folder is still to be built; two detailed routes of this block at once exceed the machine's memory |
| ECO route | 18 markers on M2 when stopped (run 029) | a changed net meeting a held wire, which cannot move; held nets in markers are to be released and routed with the changed nets |

Release 1.0's open items, with `signoff/pending` empty:

| Item | Figure | Cause |
|---|---|---|
| ECO route DRT-1231 | 1 stop in each of runs 019, 020, 024, 025 and 027, at the same pin in 024, 025 and 027 | a kept wire cut at a gcell line on the pin's M2 bar, east of all three of its access points: a routing window that starts at that line adopts the pin and holds none of its access points (ECO document, section 7.1); the frozen stage keeps its retry (about 1 h 15 min in run 027) |
| Router's last count after the ECO route | 592 markers in run 027 | the first attempt's markers at its stop, kept in the block's marker list when the retry in the same session rebuilds the router's region query, and never checked again; the retry's own count reached 0 (ECO document, section 7.2); sign-off's routing check counts 0 |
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
- `doc/eco.rst`: release 1.1, the functional ECO on release 1.0's layout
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
own checks of `doc/checks.rst`), `make model` (the Murphi models), and for
release 1.1: `make base` (release 1.0's database from a clean build and `make
check-identity`, which holds it to run 027's layout), `make eco-source`,
`make eco-synth`, `make eco-diff`, `make eco-logic`, `make eco-logic-check`,
`make eco-place`, `make eco-route`, `make eco-repair`, `make eco-finish` and
`make eco-summary` (the ECO stages of `doc/eco.rst`, `make eco1` for all of
them), `make eco-own-checks`, `make signoff` (`make base`, then `make
signoff-resume`: the ECO, sign-off of `signoff/rusel_lpd_eco1.toml` and the
own checks that apply; a run may break after `make base` with the build
kept) and `make signoff-base` (release 1.0's own sign-off).

Where `signoff` cannot serve a check, the item stays open in
`signoff/pending` with a reason that starts with 'tool:', and the project's
smallest own check stands in; no such item is open now.

`build/` holds every result. It may be a link to a folder elsewhere.
