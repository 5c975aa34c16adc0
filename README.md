# Rusel-LPD

Rusel-LPD is the receive packet decoder and ordering checker of one link port
of a data-center GPU. It takes 256 bits a cycle from the link layer, decodes
one- and two-slot headers, checks them and the order of responses against
4,096 tags held in 16 two-port SRAM banks, holds payload until the verdict,
drops failed packets whole and passes good ones to the fabric. The block is
one flat level, `rusel_lpd`, implemented on ASAP7 at 1.0625 GHz (941 ps) with
22 SRAM macros.

![Routed rusel_lpd (run 025)](runs/025_eco_on_024.png)

**Status: not signed off by a closing run.** Run 025 is the first run of
this block to give SIGNOFF PASS (28 passed, in both modes), and every own
check passes. It is not one `make signoff` from a clean clone: it ran the
timing ECO of 032ddb4 and everything after it (`make signoff-resume`,
`--record`) on a copy of run 024's build, whose stages up to fill are the
same for 032ddb4 (run 024: `make signoff` on a clean clone of 8d48725,
advanced to f727fe8 before the ECO). Setup is met by 3.1 ps at SS and hold
by 8.6 ps at FF, routed utilization is 54.17% and sign-off counts no routing
or DRC violation. `signoff/pending` is empty. The closing run, one `make
signoff` from a clean clone of one commit, is still to be made: run 026, a
clean clone of 032ddb4, repeated run 024's placement, scan chains and clock
tree exactly and was stopped in detailed routing, because its ECO route
would need a second attempt (about 1 h) after a DRT-1231 stop that recurs on
the same pin of the same database (runs 024 and 025,
`runs/025_eco_on_024.rst`).

The ECO of 032ddb4 reads the port budgets after extraction, so that their
reference pins come from the routed tree as in sign-off (run 024's hold
miss of -0.6 ps at SS on `scan_in[10]`), repairs setup with a 20 ps margin
(run 024's -1.8 ps on a resized buffer's estimated net), and reports the
router's last count after its route instead of failing on it: run 024's 615
and run 025's 592 markers were not in the layout that sign-off checked
(`runs/024_fanout_limit.rst`, section 6).

**RTL freeze:** the RTL is frozen as of commit 0ff8e40 (`rtl/` last changed at 090422f).
A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Each figure names the run that made it (records in `runs/`).

| Target | Specification | Result | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS in `func` and `shift` | PASS, 28 passed (not from a clean clone: ECO onward on run 024's build) | 025 |
| Sustained ingress | 256 bits a cycle | 256 | 025 (bench) |
| Flit in to header out | at most 8 cycles | 8 | 025 (bench) |
| Coverage | at least 90% of lines and branches | 100% lines, 99.4% branches | 025 (sign-off's coverage check) |
| Cells | about 48,000 (planned) | 37,641 synthesized at `TAG_BANKS` = 16 | 025 |
| Setup, extracted | no violation | SS +3.1 ps, TT +150.2 ps, FF +212.0 ps | 025 |
| Hold, extracted | no violation | SS +11.8 ps, TT +13.8 ps, FF +8.6 ps | 025 |
| Port registers | within 47 ps of the mean | 46.2 ps (sign-off's port skew) | 025 |
| Clock-pin slew at TT | at most 60 ps | 47.6 ps | 025 |
| Slew, capacitance | Liberty and SDC limits | pass | 025 |
| Utilization | 54% final | 54.17% routed, inside 53.5% to 54.5% | 025 |
| Outline | 1.6:1, 31,930 to 32,600 um2 | 226.53 x 141.48 um, 32,049.5 um2 | 025 |
| Detailed route | no violation | sign-off 0; the router's last count after the ECO route 592, not in the layout (attempt 1 stopped on DRT-1231) | 025 |
| Static IR drop | 2.5% per rail | 1.93% (worst rail) | 025 |
| Power at TT | (report) | 176.7 mW | 025 |
| DRC, LVS, gate-level simulation | no marker, match, pass | pass (103,481 markers of stock-block rules not judged) | 025 |
| Scan chains | at most 1,500 flops | 16 chains, longest 514 | 025 |
| Scan shift through every chain | own check | pass, 16 chains | 025 |
| No unknown control output after reset | own check | pass | 025 |
| SLVT share | at most 35% of cells | pass, 4.2% | 025 |
| RC correlation | 8% per layer | pass, 6 layers within 8% | 025 |
| Stage margins | 95% of 1,000 endpoints | placement 121 ps and tree 72 ps (set from run 019) confirmed: 98.6% and 98.5% met, 68.7 and 44.7 ps needed (run 024: 69.2 and 47.9) | 025 |
| Clock tree at SS (own report) | (report) | flops within 47.8 ps after the tree, 79.5 ps on the final layout; port registers within 14.4 and 46.7 ps of their mean | 025 |

The block is one level, so flat timing across a hierarchy does not apply.

## Release

**Release 1.0 is not made.** A release is one commit at which one `make
signoff` from a clean clone, then `signoff run signoff/rusel_lpd.toml
--release` and `make views` are run. Run 025 passed sign-off with the flow
files of 032ddb4, but from run 024's build rather than from a clean clone,
and `--release` and `make views` were not run on it. The last views were
built and checked from run 022's final database, and the integration notes
still carry run 022's figures. Open items, with `signoff/pending` empty:

| Item | Figure | Cause |
|---|---|---|
| Closing run from a clean clone | none yet (run 026 stopped in detailed routing) | the ECO route's first attempt stops on DRT-1231 at the same pin of the same database (runs 024 and 025) and a retry costs about 1 h, so the whole run takes about 5 h 40 min |
| ECO route DRT-1231 | 1 stop in each of runs 019, 020, 024, 025 | a kept net's pin without an access point in the router; cause in the router not found |
| Views and integration notes | from run 022 | to be rebuilt from the release run |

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
`make eco` (timing ECO on the routed database; where it fails the flow goes on without it and `make signoff` exits non-zero), `make final`, `make views` (hand-off views: GDS, LEF, netlists, pin order, SPEF, Liberty per corner, SDC per mode and a manifest; built and checked on run 022's final layout), `make check-views` (the views against the final database), `make integration-report` (clock insertion delay and port timing per corner for the integration notes, from the final layout and sign-off's SPEF), `make bump-sites` (the supply bumps of the sign-off configuration), `make clock-report` (insertion delay and skew of `link_clk`), `make own-checks` (the project's
own checks of `doc/checks.rst`), `make signoff` (everything from a clean build
to GDS, then `signoff` and the own checks), `make signoff-resume` (the same from the stages already built) and `make model` (the Murphi
models).

Where `signoff` cannot serve a check, the item stays open in
`signoff/pending` with a reason that starts with 'tool:', and the project's
smallest own check stands in; no such item is open now.

`build/` holds every result. It may be a link to a folder elsewhere.
