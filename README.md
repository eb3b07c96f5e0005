# Texada-RGU: record gather unit

The record gather unit of the shader core collects work-graph records from two
producer ports, sorts them into thread groups by node and tag, transposes each
group from record order to lane order, and launches it on one of two launch
ports when it is full or flushed. It is built in ASAP7 at 1.1 GHz (909 ps at
SS, 0.63 V, 100 C) as eight identical hardened slices (`rgu_slice`, eight
256x64 SRAMs each) under one top (`rgu`). The specification is in
`doc/interface.rst` (ports and behaviour) and `doc/plan.rst` (design,
floorplan and clocking); `doc/integration.rst` is for the chip team.

![Routed unit](runs/rgu_top_routed.png)

The routed unit (R24): eight slices in two rows of four, the producer ports,
router and configuration in the south strip, the launch arbiter in the north
strip, and the clock trunk along the channel between the rows. The routed
slice is in `runs/rgu_slice_routed.png`.

**Status: not signed off by one run yet.** Both levels pass the whole
sign-off command on the same layout, and every project's own check passes,
but not yet within a single `make signoff` run, which is the project's rule
for signing off. `make signoff` from a clean checkout (R24, commit b5f3f76)
gave SIGNOFF PASS at the slice (`rgu_slice`, 29 checks) and passed every own
check. At the top (`rgu`) it passed 28 checks and failed two that were not
faults of the layout: `ir`, whose drop passes on both rails (VDD 1.39%, VSS
1.55% against 1.8%) while `signoff/pending` still listed it, and `record`,
whose recorded figures predated the new layout. With the pending row taken out
and the record renewed (`--record`), the top's whole run on the same layout
gives SIGNOFF PASS with 29 checks (R25, commit 9fcc29b). A repeat of
`make signoff` at this commit is the step that remains. Global routing of the
top still leaves 54 edges one track over, and the top needs about 9,000 hold
buffers (see below). The RTL is frozen (see below), with the changes after the
freeze listed in `runs/freeze.rst`.

## Targets and results

Figures name the run in `runs/README.rst` that gave them, and its commit.
R24 is `make signoff` from a clean checkout (`runs/release.rst`).

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | R24 (b5f3f76) |
| Slice setup at SS / hold at FF | >= 0 ps | +56.7 / +13.8 ps | R24 (b5f3f76) |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, on R24's layout (R25); in R24 itself FAIL on ir (a stale pending row, the drop passes) and record (figures moved) | R25 (9fcc29b), R24 (b5f3f76) |
| Top setup at SS / hold at FF, every mode | >= 0 ps | +30.2 / +11.3 ps | R24 (b5f3f76) |
| Top slew, capacitance, fanout, port buffers | limits of Liberty | every pin within (electrical 13 of 13) | R24 (b5f3f76) |
| Top port register skew | 45.5 ps | 32.3 ps at SS | R24 (b5f3f76) |
| Flat timing over both levels, every corner and mode | >= 0 ps | SS func setup +25.0 ps, FF hold +10.2 ps, on sign-off's netlists and SPEF | R24 (b5f3f76) |
| Unit clock insertion / skew | <= 595 / 100 ps | 485.3 to 571.8 ps / 86.5 ps (sign-off's parasitics) | R24 (b5f3f76) |
| Slice clock insertion / skew | 290 / 60 ps planned | 248 / 33 ps | R24 (b5f3f76) |
| SLVT share | <= 25% | slice 2.1%, top 6.8%, unit 3.1% | R24 (b5f3f76) |
| Flops behind clock gates | >= 90% | slice 99.85%, top 99.00%, unit 99.81% | R24 (b5f3f76) |
| Slice utilization at placement | 54% | 53.92% | R24 (b5f3f76) |
| Static IR drop, slice share | <= 0.6% | 0.49% | R24 (b5f3f76) |
| Static IR drop, top share | <= 1.8% | VDD 1.39%, VSS 1.55% | R24 (b5f3f76) |
| Idle power vs full load | <= 15% | unit 4.7% (slice 1.6%, top's own cells 3.0%) | R24 (b5f3f76) |
| Partial-load power vs full load | <= 40% | unit 35.5% (slice 9.5%, top's own cells 38.0%) | R24 (b5f3f76) |
| SRAM enabled only when accessed | every cycle | every enable a write or a read whose word the read path uses | R24 (b5f3f76) |
| Scan shift through every chain | every chain | slice 4 chains, unit 36 chains (59,089 flops) | R24 (b5f3f76) |
| Control outputs known after reset | no unknown | slice and unit | R24 (b5f3f76) |
| Coverage, both levels | 90% lines and branches | 100% / 100% at both levels | R24 (b5f3f76) |
| Mutants caught, all / control | >= 85% / 70% | top 27/30, 17/20; slice 29/30, 19/20 | R24 (b5f3f76) |
| Launch latency, no contention | <= 11 cycles | 11 | R24 (b5f3f76) |
| Slice write / read rate | >= 0.9 beat/cycle | 0.914 / 0.918 | R24 (b5f3f76) |
| Unit write / read rate | >= 1.8 beat/cycle | 2.000 / 1.969 | R24 (b5f3f76) |
| Top global-route overflow | none (aim) | 54 tracks on 54 edges, one track each (miss) | R24 (b5f3f76) |
| Top hold buffers | hundreds (aim) | 9,020 (6,249 at the tree, 2,771 in the ECO) (miss) | R24 (b5f3f76) |
| Die area, slice / unit | <= 17,700 / 211,420 um2 | 17,695 / 211,417 um2 | R24 (b5f3f76) |
| Channels between slices | <= 12 um | 11.72 / 11.34 um | R06 (d4e062b) |
| Slice / top size | 24,000 / 17,000 instances planned | 23,966 placed / 30,655 synthesized, 56,300 placed | R24 (b5f3f76) |

Power, IR drop and timing through the SRAMs rest on the kit's typical-only
SRAM view and on the 3.0 mW charged per SRAM, so they are estimates.

Open beyond the table: the hand-off views were read back on the layout of R15
(R22) and not yet rebuilt from R24's; the unit's Liberty view carries a second
clock-to-output arc on `lch0_first` and `lch0_last` that no netlist path has
(`runs/views.rst`); top mutant 12 (the producer gate's valid term) is seen only
by the RTL's own assertion (`runs/bench3.rst`).

## RTL freeze

The RTL is frozen at commit 99f042a. The outline that the plan and a 54%
starting utilization of the slice give is 126.522 x 139.860 um for the slice
and 563.328 x 375.300 um for the unit; `runs/freeze.rst` holds the outline,
the last changes before the freeze and their reasons. From here an RTL change
needs a reason from a report, a review or a failing test, and is listed there.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's tests, the bench, design and lock checks at both levels,
mutants and coverage at both levels, the slice's flow through placement with its floorplan
and placement checks, the equivalence of the placed slice with the RTL, and
the early sign-off of both levels, and ends with a line that counts the passed
and failed steps. `make test` runs the model tests and the benches alone.

Other targets: `make model` (scheduler rate table), `make place-slice`,
`make final-slice views-slice` (slice to GDS and hand-off views),
`make place-top`, `make final-top` (the top to GDS with the slices merged),
`make reset-start` (resets from random start states with assertions on),
`make views` and `make check-views` (hand-off views of both levels and their
read-back),
`make checks` (the project's own checks beside sign-off) and `make signoff`,
which rebuilds both levels to GDS and runs the sign-off command at each level
and the own checks. `make help` lists them all.

The build folder is `build/`. The project needs the sign-off command
`signoff`, OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), the ASAP7 kit
of that flow, Verilator, Python 3 with pytest, and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, which also says
which tool runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the slice and the top, one module per file |
| `tb/` | testbench and the simulation models of the SRAM and the clock gate |
| `model/` | reference model and the cycle model of the slice's scheduler |
| `constraints/` | SDC of each level, both modes |
| `flow/` | floorplan generators, flow settings and hooks of each level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, plan, design review and integration notes |
| `runs/` | run table, run records and layout pictures |
| `tests/` | tests of the reference and cycle models, and a board design that reads the unit's hand-off views back |
