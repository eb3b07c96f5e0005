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

The routed unit (R15): eight slices in two rows of four, the producer ports,
router and configuration in the south strip, the launch arbiter in the north
strip, and the clock trunk along the channel between the rows. The routed
slice is in `runs/rgu_slice_routed.png`.

**Status: not signed off.** The slice (`rgu_slice`) passes the whole
sign-off command (SIGNOFF PASS, R14, and again after the freeze, R17). The top
(`rgu`) is routed to GDS with the eight slices merged, and its whole sign-off
run passes 25 checks, drc and timing among them, and fails four: slews on 10
pins over the limit, the port registers' clock skew, the static drop of the
top's supply grid, and the levels check, since the slice's whole run predated
a change of a file its bench reads (R15); with the slice run again, levels
passes on its own (R17). The project's own checks pass
but for flat timing at SS and the top level's own partial-load power (R16).
The RTL is frozen (see below). Open items stand in `signoff/pending`.

## Targets and results

Figures name the run in `runs/README.rst` that gave them, and its commit.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | R17 (e2c8c39) |
| Slice setup at SS / hold at FF, func | >= 0 ps | +53.6 / +14.5 ps | R14 (1a5467d) |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 passed; failed ir, clocks (port skew), electrical (slews), levels | R15 (3dee987) |
| Top setup / hold, every corner and mode | >= 0 ps | +18.6 / +8.5 ps | R15 (3dee987) |
| Top slew, capacitance, fanout, port buffers | limits of Liberty | 10 pins over at SS (worst 449 ps against 320 ps) (miss) | R15 (3dee987) |
| Top port register skew | 45.5 ps | 75.6 ps at SS (miss) | R15 (3dee987) |
| Flat timing over both levels, every corner and mode | >= 0 ps | SS setup -33.8 ps on 8 ends (miss); hold +9.5 ps at FF | R16 (3dee987) |
| Unit clock insertion / skew | <= 595 / 100 ps | 436.7 to 516.6 ps / 79.8 ps | R16 (3dee987) |
| Slice clock insertion / skew | 290 / 60 ps planned | 256 / 27 ps | R14 (1a5467d) |
| SLVT share | <= 25% | slice 1.1%, top 4.9%, unit 2.0% | R16 (3dee987) |
| Flops behind clock gates | >= 90% | slice 99.85%, top 99.00%, unit 99.81% | R16 (3dee987) |
| Slice utilization at placement | 54% | 53.88% | R16 (1a5467d) |
| Static IR drop, slice share | <= 0.6% | 0.46% | R14 (1a5467d) |
| Static IR drop, top share | <= 1.8% | VDD 1.89% (miss, in a north strip row), VSS 1.17%; slices 0.02% at their pins | final_c2 (f826e6e layout) |
| Idle power vs full load | <= 15% | unit 6.5% (slice 1.7%, top 7.0%) | R16 (3dee987) |
| Partial-load power vs full load | <= 40% | unit 37.1% (slice 9.7%; top's own cells 41.5%, miss) | R16 (3dee987) |
| SRAM enabled only when accessed | every cycle | every enable a write or a taken read | R16 (3dee987) |
| Scan shift through every chain | every chain | slice 4 chains, unit 36 chains (59,089 flops) | R16 (3dee987) |
| Control outputs known after reset | no unknown | slice and unit | R16 (3dee987) |
| Coverage, both levels | 90% lines and branches | 100% / 100% at both levels | R14, R15 |
| Mutants caught, all / control | >= 85% / 70% | top 27/30, 17/20; slice 29/30, 17/20 | R15, R14 |
| Launch latency, no contention | <= 11 cycles | 11 | R14 (1a5467d) |
| Slice write / read rate | >= 0.9 beat/cycle | 0.914 / 0.918 | R14 (1a5467d) |
| Unit write / read rate | >= 1.8 beat/cycle | 2.000 / 1.969 | R14 (1a5467d) |
| Channels between slices | <= 12 um | 11.72 / 11.34 um | R06 (d4e062b) |
| Unit outline | 3:2 | 563.3 x 375.3 um | R06 (d4e062b) |
| Slice / top size | 24,000 / 17,000 instances planned | 24,501 placed / 30,674 synthesized | R14, R15 |

Power, IR drop and timing through the SRAMs rest on the kit's typical-only
SRAM view and on the 3.0 mW charged per SRAM, so they are estimates.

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
| `tests/` | tests of the reference and cycle models |
