# Rusel-LPD

Rusel-LPD is the receive packet decoder and ordering checker of one link port
of a data-center GPU. It takes 256 bits a cycle from the link layer, decodes
one- and two-slot headers, checks them and the order of responses against
4,096 tags held in 16 two-port SRAM banks, holds payload until the verdict,
drops failed packets whole and passes good ones to the fabric. The block is
one flat level, `rusel_lpd`, implemented on ASAP7 at 1.0625 GHz (941 ps) with
22 SRAM macros.

![Routed rusel_lpd (run 022)](runs/022_eco_landed.png)

**Status: not signed off.** Run 022 (`make signoff` on a clean clone of
547746c, advanced to d32261a before any stage that d32261a changes) is the
latest full run, on the outline derived for 54% (226.53 by 141.48 um). Its
timing ECO routed in one attempt, so sign-off judged the layout with the ECO
in it, and gave SIGNOFF OPEN: 26 checks pass, among them DRC, LVS,
gate-level simulation, equivalence, crossings, the drop from bumps (1.83%
and 1.93%), clock-pin slew (40.8 ps) and port skew (16.7 ps). Setup misses
by 42.3 ps at SS and 27 pins exceed the slew limit at FF, all on one egress
enable net of 87 loads; hold misses by 19.7 ps at FF on eight scan paths.
Routed utilization is 54.04%, inside the floorplan check's window, and every
own check passes but the tree stage's margin. Every miss stands in
`signoff/pending` with its figure and cause. Release 1.0 is not made: no
run has passed sign-off.

Run 024 (`make signoff` on a clean clone of 8d48725, advanced to f727fe8
before the ECO) routes the block with a fanout limit of 32 in the flow's
repair. Before its ECO, the routed block misses setup by 3.2 ps and has no
slew violator on the flow's extraction; run 022 had -17.7 ps and 46
violators. Its ECO estimates the nets of each clock split from placement,
which is the fix for run 022's hold miss. The ECO's route stopped once on
DRT-1231. Its second attempt ended with 615 violations, which the stage then
passed on; the stage now fails on any violation left. Sign-off of run 024
(`--record`) gave SIGNOFF FAIL, 26 passed: setup -1.8 ps at SS (1 endpoint),
hold -0.6 ps at SS (1 scan input), hold met at TT and FF (+8.0, +6.0 ps),
no slew violation, routing 0 violations. The one failed item was the slew
row of `signoff/pending`, which no longer fails and is removed
(`runs/024_fanout_limit.rst`).

**RTL freeze:** the RTL is frozen as of commit 0ff8e40 (`rtl/` last changed at 090422f).
A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Each figure names the run that made it (records in `runs/`).

| Target | Specification | Result | Run |
|---|---|---|---|
| Sustained ingress | 256 bits a cycle | 256 | 022 (bench) |
| Flit in to header out | at most 8 cycles | 8 | 022 (bench) |
| Coverage | at least 90% of lines and branches | 100% lines, 99.4% branches | 022 (sign-off's coverage check) |
| Cells | about 48,000 (planned) | 37,641 synthesized at `TAG_BANKS` = 16; 44,759 placed in the final layout | 022 |
| Setup, extracted, SS | no violation | -42.3 ps, 39 endpoints (fab_ready into the egress skid); TT +67.8 ps, FF +122.9 ps | 022 |
| Hold, extracted | no violation | -19.7 ps at FF (8 endpoints), -11.5 ps at TT (3); SS +5.8 ps | 022 |
| Port registers | within 47 ps of the mean | 16.7 ps at SS, 0 of 1,431 over | 022 |
| Clock-pin slew at TT | at most 60 ps | 40.8 ps, 0 of 7,818 pins over | 022 |
| Slew, capacitance | Liberty and SDC limits | slew: 27 pins over 320 ps at FF (worst 334.8 ps), none at TT and SS; capacitance pass | 022 |
| Utilization | 54% final | 54.04% routed, inside 53.5% to 54.5% | 022 |
| Outline | 1.6:1, 31,930 to 32,600 um2 | 226.53 x 141.48 um, 32,049.5 um2 | 022 |
| Detailed route | no violation | 0 (1 h 51 min); the ECO's route 0 (68 min, first attempt) | 022 |
| Static IR drop | 2.5% per rail | 1.83% VDD, 1.93% VSS from bumps on a 40 um grid | 022 |
| Power at TT | (report) | 176.4 mW | 022 |
| DRC, LVS, gate-level simulation | no marker, match, pass | pass (103,845 markers of stock-block rules not judged) | 022 |
| Scan chains | at most 1,500 flops | 16 chains, longest 514 | 022 |
| Scan shift through every chain | own check | pass, 16 chains | 022 |
| No unknown control output after reset | own check | pass | 022 |
| SLVT share | at most 35% of cells | pass, 4.2% | 022 |
| RC correlation | 8% per layer | pass, 6 layers within 8% | 022 |
| Stage margins | 95% of 1,000 endpoints | placement 121 ps (set from run 019) confirmed again, 97.8% met; tree 72 ps not, 73.3% met, 104.1 ps needed | 022 |
| Clock tree at SS (own report) | (report) | flops within 31.2 ps after the tree, 73.1 ps on the final layout; port registers within 15.9 and 47.4 ps of their mean | 022 |

The block is one level, so flat timing across a hierarchy does not apply.

## Release

**Release 1.0 is not made, and nothing here is signed off.** A release is
one commit at which one `make signoff` from a clean clone, then `signoff run
signoff/rusel_lpd.toml --release` and `make views` are run. The latest
candidate is run 022 (d32261a; its clone began at 547746c and was advanced
before any stage that d32261a changes). Its `make signoff` gave SIGNOFF
OPEN (26 passed, every miss on a pending row), and `--release`, which admits
no open item, gave SIGNOFF FAIL (27 passed; failed: slack, electrical).
`make views` and `make check-views` built and passed the hand-off views from
its final database, and the integration notes carry its figures. The open
items, each in `signoff/pending`:

| Item | Figure (run 022) | Cause |
|---|---|---|
| Setup at SS | -42.3 ps, 39 endpoints | `fab_ready` into the egress registers through one enable net of 87 loads over 38.8 um (`net12801`); the ECO estimated that net with M5 resistance (84.6 ps for the NAND2 behind it, 156.1 ps routed); the fanout limit of 8d48725 leaves no such net (run 024 before its ECO: -3.2 ps, flow's extraction), not yet signed off |
| Slew at FF | 27 pins, worst 334.8 ps | loads of the same net |
| Hold at FF and TT | -19.7 ps (8 endpoints), -11.5 ps (3) | scan paths into `u_tag_xbar.stage_header` SI: the ECO split their launch clock leaf and timed the sinks that stayed on it with the leaf's SPEF from before the split (200.7 ps against 169.1 ps routed); f727fe8 estimates every net that a split changes, not yet signed off (run 024) |
| Tree stage margin | 72 ps not confirmed (104.1 ps needed) | the same egress paths, which no stage before routing sees |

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
