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

The routed unit (R24, whose layout R26 rebuilt exactly): eight slices in two
rows of four, the producer ports, router and configuration in the south strip,
the launch arbiter in the north strip, and the clock trunk along the channel
between the rows. The routed
slice is in `runs/rgu_slice_routed.png`.

**Status: signed off.** One run of `make signoff` from a clean checkout (R26,
commit c187f0b, `runs/release.rst`) rebuilt both levels from the RTL to GDS
and gave SIGNOFF PASS at the slice (`rgu_slice`, 29 checks) and at the top
(`rgu`, 30 checks), and every own check of the project passed. Nothing is on
the pending list. Release 1.0 is the tag `v1.0` (commit 6d5b739, which adds
only the run's records to c187f0b); later commits change the hand-off views'
settings and the build stamps, and add a hold trial that is switched off, so
the flow still builds the released layout (`runs/top_hold_trial.rst`). Two
aims beyond the specification's limits are missed and listed in the table
below: global routing of the top leaves 54 edges one track over before
detailed routing, which then routes clean, and the top needs about 9,000 hold
buffers. The RTL is frozen (see below), with the changes after the freeze
listed in `runs/freeze.rst`.

## Targets and results

Figures name the run in `runs/README.rst` that gave them, and its commit.
R26 is the release run of `make signoff` from a clean checkout
(`runs/release.rst`); its layouts are those of R24, with the same DEF at both
levels.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | R26 (c187f0b) |
| Slice setup at SS / hold at FF | >= 0 ps | +56.7 / +13.8 ps | R26 (c187f0b) |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | R26 (c187f0b) |
| Top setup at SS / hold at FF, every mode | >= 0 ps | +30.2 / +11.3 ps | R26 (c187f0b) |
| Top slew, capacitance, fanout, port buffers | limits of Liberty | every pin within (electrical 13 of 13) | R26 (c187f0b) |
| Top port register skew | 45.5 ps | 32.3 ps at SS | R26 (c187f0b) |
| Flat timing over both levels, every corner and mode | >= 0 ps | SS func setup +25.0 ps, FF hold +10.2 ps, on sign-off's netlists and SPEF | R26 (c187f0b) |
| Unit clock insertion / skew | <= 595 / 100 ps | 485.3 to 571.8 ps / 86.5 ps (sign-off's parasitics) | R26 (c187f0b) |
| Slice clock insertion / skew | 290 / 60 ps planned | 248 / 33 ps | R26 (c187f0b) |
| SLVT share | <= 25% | slice 2.1%, top 6.8%, unit 3.1% | R26 (c187f0b) |
| Flops behind clock gates | >= 90% | slice 99.85%, top 99.00%, unit 99.81% | R26 (c187f0b) |
| Slice utilization at placement | 54% | 53.92% | R26 (c187f0b) |
| Static IR drop, slice share | <= 0.6% | 0.49% | R26 (c187f0b) |
| Static IR drop, top share | <= 1.8% | VDD 1.39%, VSS 1.55% | R26 (c187f0b) |
| Idle power vs full load | <= 15% | unit 4.7% (slice 1.6%, top's own cells 3.0%) | R26 (c187f0b) |
| Partial-load power vs full load | <= 40% | unit 35.5% (slice 9.5%, top's own cells 38.0%) | R26 (c187f0b) |
| SRAM enabled only when accessed | every cycle | every enable a write or a read whose word the read path uses | R26 (c187f0b) |
| Scan shift through every chain | every chain | slice 4 chains, unit 36 chains (59,089 flops) | R26 (c187f0b) |
| Control outputs known after reset | no unknown | slice and unit | R26 (c187f0b) |
| Coverage, both levels | 90% lines and branches | 100% / 100% at both levels | R26 (c187f0b) |
| Mutants caught, all / control | >= 85% / 70% | top 27/30, 17/20; slice 29/30, 19/20 | R26 (c187f0b) |
| Launch latency, no contention | <= 11 cycles | 11 | R26 (c187f0b) |
| Slice write / read rate | >= 0.9 beat/cycle | 0.914 / 0.918 | R26 (c187f0b) |
| Unit write / read rate | >= 1.8 beat/cycle | 2.000 / 1.969 | R26 (c187f0b) |
| Top global-route overflow | none (aim) | 54 tracks on 54 edges, one track each (miss) | R26 (c187f0b) |
| Top hold buffers | hundreds (aim) | 9,020 (6,249 at the tree, 2,771 in the ECO) (miss); 3,502 in a trial that is not signed off and stays switched off (`runs/top_hold_trial.rst`) | R26 (c187f0b); trial R28 (b4aa868) |
| Die area, slice / unit | <= 17,700 / 211,420 um2 | 17,695 / 211,417 um2 | R26 (c187f0b) |
| Channels between slices | <= 12 um | 11.72 / 11.34 um | R06 (d4e062b) |
| Slice / top size | 24,000 / 17,000 instances planned | 23,966 placed / 30,655 synthesized, 56,300 placed | R26 (c187f0b) |

Power, IR drop and timing through the SRAMs rest on the kit's typical-only
SRAM view and on the 3.0 mW charged per SRAM, so they are estimates.

Open beyond the table: top mutant 12 (the producer gate's valid term) is seen
only by the RTL's own assertion (`runs/bench3.rst`), and the cause of a false
clock-to-output arc that the views of the older R15 layout had on `lch0_first`
and `lch0_last` was not found. The views of the release layout do not have it
and pass `make check-views` (`runs/release.rst`, `runs/views.rst`).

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
