# Rusel-LPD

Rusel-LPD is the receive packet decoder and ordering checker of one link port
of a data-center GPU. It takes 256 bits a cycle from the link layer, decodes
one- and two-slot headers, checks them and the order of responses against
4,096 tags held in 16 two-port SRAM banks, holds payload until the verdict,
drops failed packets whole and passes good ones to the fabric. The block is
one flat level, `rusel_lpd`, implemented on ASAP7 at 1.0625 GHz (941 ps) with
22 SRAM macros.

![Routed rusel_lpd, release 1.2 (run 033)](runs/033_release.png)

**Status: release 1.2 (commit 270e2b2) signed off; releases 1.0 and 1.1
signed off before it.** Release 1.2 holds release 1.1's change in `rtl/` and
`tb/`, and every APB access, the first after an APB reset among them,
completes only once the link copy of the enables is refreshed (Interface
Specification, Section 5), which the bench test `first_access` checks. Run
033, one `make signoff` from a clean clone of 270e2b2, gave SIGNOFF PASS (28
passed, in both modes) and passed every own check, with setup met by 18.5 ps
at SS and hold by 5.2 ps at FF and sign-off routing and DRC clean
(`runs/033_release_1_2.rst`). Its final layout and every sign-off figure
equal those of run 031, the first build of release 1.2 in a working copy.

Release
1.0 (commit 4a3dc6d) was signed off by run 027, one `make signoff` from a
clean clone, with SIGNOFF PASS (28 passed, in both modes), every own check
passing, and `--release` SIGNOFF PASS (29 passed). Setup is met by 3.1 ps at
SS and hold by 8.6 ps at FF, routed utilization is 54.17%, and sign-off counts
no routing or DRC violation (`runs/027_release.rst`).

Release 1.1 adds the register `CHECK_CTRL` (sparse `WR_PART` byte enables) as
a functional ECO on release 1.0's layout (`doc/eco.rst`, run at 04e989b).
Its RTL and bench change is the patch `eco/release_1_1.patch`. Release 1.1's run (run 028)
rebuilt release 1.0's database from a clean clone, held it to run 027's
layout (identity check PASS), and built the ECO on it: 168 new gates and 3
new flops proven against the patched netlist at all 19,379 points, placed in
fill sites with no cell of release 1.0 moved, routed with every other wire
held (0 in the router's count on the only attempt), and repaired to setup
+4.2 ps at SS and hold +8.6 ps at FF. Sign-off of the ECO's layout gave SIGNOFF PASS
(28 passed, in both modes, with the frozen start and the ECO's goals
among them), every own check that applies passed, and `--release` gave
SIGNOFF PASS, 30 passed, with the lock and record checks among them
(`runs/028_release_base.rst`).

**RTL freeze:** the RTL was frozen at commit 0ff8e40. `rtl/` last changed at
b6fe505, for release 1.1's change and the first-access mend, whose reason is
the failing test `first_access`. A later RTL change needs a reason from a
report, a review or a failing test.

## Targets and results

Each figure names the run that made it (records in `runs/`).

| Target | Specification | Release 1.0 (run 027) | Release 1.1 (run 028) | Release 1.2 (run 033) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS in `func` and `shift` | PASS, 28 passed (`make signoff` from a clean clone of 4a3dc6d); `--release`: SIGNOFF PASS (29 passed, the record check among them) | PASS, 28 passed (`make base` from a clean clone, then the ECO's stages and `signoff run signoff/rusel_lpd_eco1.toml --record`); `--release`: SIGNOFF PASS (30 passed, the lock and record checks among them) | PASS, 28 passed (`make signoff` from a clean clone of 270e2b2); `--release`: SIGNOFF PASS (29 passed, the lock and record checks among them) |
| Sustained ingress | 256 bits a cycle | 256 | 256 (bench of the patched copy) | 256 |
| Flit in to header out | at most 8 cycles | 8 | 8 | 8 |
| Coverage | at least 90% of lines and branches | 100% lines, 99.4% branches | 100% lines, 99.4% branches | 100% lines, 99.4% branches |
| Cells | about 48,000 (planned) | 37,641 synthesized at `TAG_BANKS` = 16; 45,464 placed (sign-off's `placed_cells`, without fill, decap or tap) | 38,206 synthesized (patched copy); 45,647 placed | 37,885 synthesized; 45,578 placed |
| Setup, extracted | no violation | SS +3.1 ps, TT +150.2 ps, FF +212.0 ps | SS +4.2 ps, TT +149.6 ps, FF +212.0 ps | SS +18.5 ps, TT +156.3 ps, FF +205.5 ps |
| Hold, extracted | no violation | SS +11.8 ps, TT +13.8 ps, FF +8.6 ps | SS +12.1 ps, TT +13.8 ps, FF +8.6 ps | SS +12.6 ps, TT +11.6 ps, FF +5.2 ps |
| Port registers | within 47 ps of the mean | 46.2 ps (sign-off's port skew) | 45.9 ps | 24.0 ps |
| Clock-pin slew at TT | at most 60 ps | 47.6 ps | 47.6 ps | 47.4 ps |
| Slew, capacitance | Liberty and SDC limits | pass | pass | pass |
| Utilization | 54% final | 54.17% routed, inside 53.5% to 54.5% | 54.23% | 54.21% |
| Outline | 1.6:1, 31,930 to 32,600 um2 | 226.53 x 141.48 um, 32,049.5 um2 | unchanged | unchanged |
| Detailed route | no violation | sign-off 0; the router's last count after the ECO route 592, not in the layout (attempt 1 stopped on DRT-1231) | sign-off 0; the ECO's route and the repair's route each ended at 0 in the router's count on their only attempt | sign-off 0; the router's last count after the ECO route 627, not in the layout (attempt 1 stopped on DRT-1231) |
| Static IR drop | 2.5% per rail | 1.93% (worst rail) | 1.93% | 1.93% |
| Power at TT | (report) | 176.7 mW | 176.7 mW | 176.1 mW |
| DRC, LVS, gate-level simulation | no marker, match, pass | pass (103,481 markers of stock-block rules not judged) | pass (103,845 markers of stock-block rules not judged) | pass (102,678 markers of stock-block rules not judged) |
| ECO frozen start and goals | ports, pins, pin order, outline, placement and clock tree kept; goals of the ECO document, section 5 | | kept; 183 cells added (at most 1,372), 0 removed, 0 moved, 596 nets rerouted (at most 696) | not applicable: a new layout |
| Logic patch against the patched netlist | own check, every point proven | | 19,379 of 19,379 points proven | not applicable |
| Scan chains | at most 1,500 flops | 16 chains, longest 514 | 16 chains, longest 515 | 16 chains, longest 514 |
| Scan shift through every chain | own check | pass, 16 chains | pass, 16 chains | pass, 16 chains |
| No unknown control output after reset | own check | pass | pass | pass |
| SLVT share | at most 35% of cells | pass, 4.2% | pass, 4.3% | pass, 5.1% |
| RC correlation | 8% per layer | pass, 6 layers within 8% | pass, 6 layers within 8% | pass, 6 layers within 8% |
| Stage margins | 95% of 1,000 endpoints | placement 121 ps and tree 72 ps (set from run 019) confirmed: 98.6% and 98.5% met, 68.7 and 44.7 ps needed (run 024: 69.2 and 47.9; run 025 as run 027) | not applicable: placement and tree are release 1.0's | confirmed: 98.1% and 97.7% met, 79.7 and 45.1 ps needed |
| Clock tree at SS (own report) | (report) | flops within 47.8 ps after the tree, 79.5 ps on the final layout; port registers within 14.4 and 46.7 ps of their mean | 79.5 ps and 46.6 ps on the final layout | flops within 25.5 ps after the tree, 68.5 ps on the final layout; port registers within 12.4 and 24.2 ps of their mean |

The block is one level, so flat timing across a hierarchy does not apply.

## Release

**Release 1.2 is commit 270e2b2**, by run 033 (`runs/033_release_1_2.rst`):
one `make signoff NUM_CORES=8` from a clean clone of it (214 min), which gave
SIGNOFF PASS (28 passed) with `--record` and passed every own check, then at
the same build `signoff run signoff/rusel_lpd.toml --release` (SIGNOFF PASS,
29 passed, the lock and record checks among them), `make views`, `make
check-views` (pass) and `make integration-report`. The views are built into
`build/views` and are not committed; their manifest names 270e2b2. Run 031
(`runs/031_release_1_2.rst`), built earlier in a working copy, gave the same
final DEF and netlist and the same sign-off figures.

The commits after 270e2b2 add the bench test `cut_access` (`tb/` and
`design.json`), the records of run 033 and documents; no file that the flow
or the views read changed. With the new test, `signoff run
signoff/rusel_lpd.toml` at 18ef18e on run 033's build gave SIGNOFF PASS (29
passed, the bench, gate-level simulation of both netlists and the record
check among them).
Release 1.1's ECO scripts and patch stay in `eco/`, outside the build and
CI, and run at commit 04e989b.

Release 1.2's open items are listed below.

| Item | Figure | Cause |
|---|---|---|
| ECO route DRT-1231 | 1 stop in each of runs 031 and 033, at the SI pin of `u_egress.skid_beat[0][201]` | as in release 1.0 (ECO document, section 7.1); the retry took 42 min in run 031 |
| Router's last count after the ECO route | 627 markers in runs 031 and 033 | as in release 1.0 (ECO document, section 7.2); sign-off's routing check counts 0 |
| Snapshot read after an APB reset | its wait for the link copy is not shown to be needed | after an APB reset the snapshot request and the refresh of the link copy cross on the same APB edge, so in simulation the refresh always lands before the read completes; 360 cases of a first snapshot read (`ERR_LOG` and the three counters, 0 to 4 APB cycles after a reset, some after a cut access), run outside the bench, passed on release 1.1's RTL as on release 1.2's |
| Latency behind a dropped header | not checked by the bench | the latency test sends only passing headers; the 8 cycles of a header after a flit whose second header is dropped were measured only in a directed simulation outside the bench (verification plan, section 4) |
| Integration notes | the damaged-copy demonstration of the view checks is run 027's | not repeated on runs 031 and 033; every other figure of sections 4 to 11 is run 031's or 033's, and run 033 gave the same tables and views as run 031 |

**Release 1.0 is commit 4a3dc6d**, by run 027 (`runs/027_release.rst`): one
`make signoff NUM_CORES=8` from a clean clone of it, which gave SIGNOFF PASS
and passed every own check, then at the same build `signoff run
signoff/rusel_lpd.toml --release` (SIGNOFF PASS, 29 passed, the record check among them), `make views`, `make
check-views` (pass) and `make integration-report`. The commits after
4a3dc6d add only the run's record, its picture, the runs tables and the
documents; no file that the flow, the views or sign-off reads changed.
The views are built into `build/views` and are not committed; their
manifest names 4a3dc6d and the final database's checksum.

**Release 1.1 is commit b604d66**, by run 028 (`runs/028_release_base.rst`):
`make base NUM_CORES=8` from a clean clone, continued in the same build
folder after it was cut short (`make final` and `make check-identity`,
PASS), then the ECO's stages through make (`eco-source` to `eco-summary`),
`signoff run signoff/rusel_lpd_eco1.toml --record` (SIGNOFF PASS, 28
passed), `make eco-own-checks` (each check by its target), `make eco-views`
and `make eco-check-views` (pass), and `--release` (SIGNOFF PASS, 30 passed, the lock and record checks among them). The views are
built into `build/views_eco1`; their manifest names d9dec58 (the scripts of
b604d66) and the final database's checksum (ccd86d31...).

Release 1.1's open items are listed below.

| Item | Figure | Cause |
|---|---|---|
| Identity on two clean clones | one clone (run 028), identity check PASS | a second clean clone in another folder was not built: release 1.0's database takes about 5 h at 8 threads, and two detailed routes of this block at once exceed the machine's memory |
| Release run in stages | the ECO's stages of run 028 ran at five commits between ad77f2b and 969a4af | the stages were run as their scripts were fixed; the scripts of each stage did not change after it ran, apart from the repair cells' prefix and the summary (`runs/028_release_base.rst`) |
| Local check of the ECO's routes | 5 markers in the areas around the new cells that release 1.0 lacks, after each route, not classified | at the scripts of run 028 no new marker failed the stage; the check now fails on any new marker outside the classes measured to depend on the checker's box (ECO document, sections 4.1 and 4.3), and whether run 028's five fall in them is not known, since their marker files were not kept; sign-off's routing check counts 0 |
| Bounds of the ECO's goals | derived from a patch of 144 cells; the present patch has 171 and the route releases nets | measured figures lie inside the bounds (183 cells added, 596 nets rerouted against 696); the derivation was not redone |
| Port timing of the ECO's layout | not written | `make eco-integration-report` was not run; section 5 of the integration notes holds release 1.2's figures |
| Bench gaps | not simulated | an APB reset that cuts a `CHECK_CTRL` write short; writes in every APB cycle up to `rx_active` after a link reset (verification plan, section 6.3) |

Release 1.0's open items, with `signoff/pending` empty. The supply points
and the SRAM views hold for release 1.2 as well.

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
- `doc/eco.rst`: release 1.1, the functional ECO on release 1.0's layout (run at 04e989b)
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
`make eco` (timing ECO on the routed database; where it fails the flow goes on without it and `make signoff` exits non-zero), `make swap` (SLVT flavours for the cells of the last setup misses, no wire changed), `make final`, `make signoff` (the whole flow, then `signoff run signoff/rusel_lpd.toml --record` and the own checks), `make views` (hand-off views: GDS, LEF, netlists, pin order, SPEF, Liberty per corner, SDC per mode and a manifest), `make check-views` (the views against the final database), `make integration-report` (clock insertion delay and port timing per corner for the integration notes, from the final layout and sign-off's SPEF), `make bump-sites` (the supply bumps of the sign-off configuration), `make clock-report` (insertion delay and skew of `link_clk`), `make own-checks` (the project's
own checks of `doc/checks.rst`) and `make model` (the Murphi models).

Release 1.1's functional ECO on release 1.0's layout (`eco/`,
`signoff/rusel_lpd_eco1.toml`, `doc/eco.rst`) is outside the build and CI.
Its targets (`make base`, `make check-identity`, `make eco1` and the stages
and checks of `doc/eco.rst`) run at commit 04e989b, whose `rtl/` and `tb/`
are release 1.0's.

Where `signoff` cannot serve a check, the item stays open in
`signoff/pending` with a reason that starts with 'tool:', and the project's
smallest own check stands in; no such item is open now.

`build/` holds every result. It may be a link to a folder elsewhere.
