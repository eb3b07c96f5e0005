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

**Status: not signed off.** The slice has passed the sign-off command's timing
and layout groups; the top is placed but misses timing. Open items stand in
`signoff/pending`.

## Targets and results

Figures name the run in `runs/README.rst` that gave them and its commit.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Slice setup at SS, func | >= 0 ps | +76 ps | R07 (ac391c1) |
| Slice hold at FF, func | >= 0 ps | +14 ps | R07 (ac391c1) |
| Top setup at SS, placed | >= -45 ps | -954 ps before repair | R06 (d4e062b) |
| Slice clock insertion / skew | 290 / 60 ps planned | 268 / 35 ps | R07 (ac391c1) |
| Unit clock insertion / skew | 595 / 100 ps | not measured yet | |
| SLVT share | <= 25% | 4.2% (slice) | R07 (ac391c1) |
| Flops behind clock gates | >= 90% | 99.97% (slice) | R02 (7a79a04) |
| Slice utilization at placement | 54% | 53.9% | R02 (7a79a04) |
| Static IR drop, slice share | <= 0.6% | 0.54% | R07 (ac391c1) |
| Static IR drop, top share | <= 1.8% | not measured yet | |
| Idle / partial power vs full load | <= 15% / 40% | not measured yet | |
| SRAM enabled only when accessed | every cycle | not measured yet | |
| Launch latency, no contention | <= 11 cycles | 9 | R04 (4a04c6a) |
| Slice write / read rate | >= 0.9 beat/cycle | 0.919 / 0.923 | R04 (4a04c6a) |
| Unit write / read rate | >= 1.8 beat/cycle | 2.000 / 1.969 | R04 (4a04c6a) |
| Channels between slices | <= 12 um | 11.72 / 11.34 um | R06 (d4e062b) |
| Unit outline | 3:2 | 563.3 x 375.3 um | R06 (d4e062b) |
| Slice / top instances | 24,000 / 17,000 planned | 23,893 / 22,372 | R07, R06 |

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
