# Texada-RGU: record gather unit

The record gather unit of the shader core collects work-graph records from two
producer ports, sorts them into thread groups by node and tag, transposes each
group from record order to lane order, and launches it on one of two launch
ports when it is full or flushed. It is built in ASAP7 at 1.1 GHz (909 ps at
SS, 0.63 V, 100 C) as eight identical hardened slices (`rgu_slice`, eight
256x64 SRAMs each) under one top (`rgu`). The specification is in
`doc/interface.rst` (ports and behaviour) and `doc/plan.rst` (design,
floorplan and clocking); `doc/integration.rst` is for the chip team.

![Routed slice](runs/rgu_slice_routed.png)

The routed slice (R07): eight SRAMs in four mirrored columns of two, the input,
tracker and scheduler in the south band and the read path in the north band.
The placed unit is in `runs/rgu_top_placed.png`.

**Status: not signed off.** The slice (`rgu_slice`) passes the whole
sign-off command (SIGNOFF PASS, R10). The top is placed with timing closed to
-20.8 ps (R08) but has no routed layout or sign-off run yet, and the unit
misses two targets of the project's own checks (partial-load power and the
unit clock tree). Open items stand in `signoff/pending`.

## Targets and results

Figures name the run in `runs/README.rst` that gave them, and its commit.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | R10 (b8bc60e) |
| Slice setup at SS / hold, func | >= 0 ps | +76 / +14 ps | R10 (b8bc60e) |
| Top setup at SS, placed | >= -45 ps | -20.8 ps | R08 (bc52d33) |
| Top sign-off | SIGNOFF PASS | not run | |
| Slice clock insertion / skew | 290 / 60 ps planned | 269 / 36 ps | R07 (ac391c1) |
| Unit clock insertion / skew | <= 595 / 100 ps | first trial tree 2,053 / 1,455 ps (miss, R09); second tree: top registers 446 to 544 ps, slice pins 272 ps, own check not yet rerun | R09 (2cd91d3), R13 (c080428) |
| SLVT share | <= 25% | slice 4.2%, top 21.3%, unit 8.2% | R09 (2cd91d3) |
| Flops behind clock gates | >= 90% | slice 99.97%, unit 99.81% | R09 (2cd91d3) |
| Slice utilization at placement | 54% | 53.9% | R09 (2cd91d3) |
| Static IR drop, slice share | <= 0.6% | 0.54% | R10 (b8bc60e) |
| Static IR drop, top share | <= 1.8% | not measured | |
| Idle power vs full load | <= 15% | unit 2.4% | R09 (2cd91d3) |
| Partial-load power vs full load | <= 40% | unit 44.5% (miss) | R09 (2cd91d3) |
| SRAM enabled only when accessed | every cycle | 0 of 593,860 enables unused | R09 (2cd91d3) |
| Mutants caught, all / control | >= 85% / 70% | top 27/30, 18/20; slice 30/30, 18/20 | R12 (f760cab) |
| Launch latency, no contention | <= 11 cycles | 11 | R10 (b8bc60e) |
| Slice write / read rate | >= 0.9 beat/cycle | 0.914 / 0.918 | R10 (b8bc60e) |
| Unit write / read rate | >= 1.8 beat/cycle | 2.000 / 1.969 | R10 (b8bc60e) |
| Channels between slices | <= 12 um | 11.72 / 11.34 um | R06 (d4e062b) |
| Unit outline | 3:2 | 563.3 x 375.3 um | R06 (d4e062b) |
| Slice / top size | 24,000 / 17,000 instances planned | 23,893 / 30,744 | R07, R08 |

Power, IR drop and timing through the SRAMs rest on the kit's typical-only
SRAM view and on the 3.0 mW charged per SRAM, so they are estimates.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's tests, the bench, design and lock checks at both levels,
mutants at both levels, the slice's flow through placement with its floorplan
and placement checks, the equivalence of the placed slice with the RTL, and
the early sign-off of both levels, and ends with a line that counts the passed
and failed steps. `make test` runs the model tests and the benches alone.

Other targets: `make model` (scheduler rate table), `make place-slice`,
`make final-slice views-slice` (slice to GDS and hand-off views),
`make place-top`, and `make checks` (the project's own checks beside
sign-off).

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
| `tests/` | model tests; `tests/cases/` for inputs the project writes, `tests/fixtures/` for files from elsewhere |
