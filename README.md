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

The routed unit (R40, the release run of 1.1): eight slices in two rows of
four, the producer ports, router and configuration in the south strip, the
launch arbiter in the north strip, and the clock trunk along the channel
between the rows. The routed slice is in `runs/rgu_slice_routed.png`.

**Status: signed off, release 1.1.** One run of `make signoff` from a clean
checkout (R40, commit 6421798, `runs/release.rst`) rebuilt both levels from
the RTL to GDS and gave SIGNOFF PASS at the slice (`rgu_slice`) and at the top
(`rgu`), and every own check of the project passed; the release bars of the
sign-off command (`signoff run --release`) passed at both levels, and the
hand-off views pass `make check-views`. Nothing is on the pending list.
Release 1.1 is the tag `v1.1`; release 1.0 is the tag `v1.0` (R26).
Two aims of 1.1 are missed and listed below: global routing of the top still
leaves 16 edges one track over its derated capacity, which detailed routing
then routes clean, and flat timing over both levels holds at +4.2 ps at FF
against the aim of +5 ps (sign-off's own hold at FF is +6.7 ps). The RTL is
frozen (see below), with the changes after the freeze listed in
`runs/freeze.rst`.

## Releases

| | 1.0 (`v1.0`) | 1.1 (`v1.1`) |
|---|---|---|
| Release run | R26, c187f0b | R40, 6421798 |
| Top hold cells | 9,037 | 1,222 |
| Top's own standard cells, area | 56,300, 8,604.42 um2 | 47,514, 7,996.11 um2 |
| Top's own power at full load (TT, sign-off's parasitics) | 38.9 mW | 34.8 mW |

Release 1.1 changed only the top. The south strip's gated registers hang on
the free clock's trunk behind copies of the unit gate, so that producers and
router share their clock down to the stretch tap. The free chain beside the
unit gate is a stage shorter, which brought the latest register forward. Hold
repair uses the kit's delay cells, and in the ECO it repairs only the ends
under its margin. The top's scan chains are stitched again along the built
tree (`flow/top/scan_order.tcl`). Each launch port selects its beat in two
halves of four slices (`rtl/rgu_launch_half.sv`), which took the launch muxes
out of the middle of the north strip. The power check now times the routed top
with its extracted wires; before, it left them out, and its top figures for
1.0 were 38% low (`runs/top_recovery_before.rst`). The clock arrival plan is in
`doc/plan.rst` (section Clock arrival plan), and the runs are in
`runs/top_recovery.rst`. The top's ECO gives each output port a net of its
own: R38, the first release run of 1.1, had four output nets that also fed the
unit's logic, and the Liberty views then timed `lch0_first` and `lch0_last`
with `lch0_valid` at its load limit, which failed `make check-views`
(`runs/views.rst`).

Either release builds from its tag: `git checkout v1.0` (or `v1.1`), an
empty build folder, then `make signoff`. The tools are those of
`tools/README.rst` in both.

## Targets and results

Figures name the run in `runs/README.rst` that gave them, and its commit.
R40 is the release run of 1.1 (`runs/release.rst`).

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; release bars PASS | R40 (6421798) |
| Slice setup at SS / hold at FF | >= 0 ps | +56.7 / +13.8 ps | R40 (6421798) |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks; release bars PASS | R40 (6421798) |
| Top setup at SS / hold at FF, every mode | >= 0 ps; 1.1 aim +20 / +5 ps | +53.4 / +6.7 ps | R40 (6421798) |
| Top slew, capacitance, fanout, port buffers | limits of Liberty | every pin within (electrical 13 of 13) | R40 (6421798) |
| Top port register skew | 45.5 ps | 41.9 ps (32.3 in 1.0) | R40 (6421798) |
| Flat timing over both levels, every corner and mode | >= 0 ps; 1.1 aim +20 / +5 ps | SS func setup +47.9 ps, FF hold +4.2 ps, on sign-off's netlists and SPEF (hold aim missed; +5.3 ps on R38) | R40 (6421798) |
| Unit clock insertion / skew | <= 595 / 100 ps; 1.1 aim latest at most 585 ps | 474.2 to 567.0 ps / 92.7 ps; top's registers at most 562.7 ps (sign-off's parasitics) | R40 (6421798) |
| Slice clock insertion / skew | 290 / 60 ps planned | 248 / 33 ps | R40 (6421798) |
| SLVT share | <= 25% | slice 2.1%, top 8.9%, unit 3.4% | R40 (6421798) |
| Flops behind clock gates | >= 90% | slice 99.85%, top 99.00%, unit 99.81% | R40 (6421798) |
| Slice utilization at placement | 54% | 53.92% | R40 (6421798) |
| Static IR drop, slice share | <= 0.6% | 0.49% | R40 (6421798) |
| Static IR drop, top share | <= 1.8% | VDD 1.38%, VSS 1.56% | R40 (6421798) |
| Idle power vs full load | <= 15% | unit 4.6% (slice 1.6%, top's own cells 3.4%) | R40 (6421798) |
| Partial-load power vs full load | <= 40% | unit 34.3% (slice 9.5%, top's own cells 35.0%) | R40 (6421798) |
| SRAM enabled only when accessed | every cycle | every enable a write or a read whose word the read path uses | R40 (6421798) |
| Scan shift through every chain | every chain | slice 4 chains, unit 36 chains (59,089 flops) | R40 (6421798) |
| Control outputs known after reset | no unknown | slice and unit | R40 (6421798) |
| Coverage, both levels | 90% lines and branches | 100% / 100% at both levels | R40 (6421798) |
| Mutants caught, all / control | >= 85% / 70% | top 27/30, 17/20; slice 29/30, 19/20 | R40 (6421798) |
| Launch latency, no contention | <= 11 cycles | 11 | R40 (6421798) |
| Slice write / read rate | >= 0.9 beat/cycle | 0.914 / 0.918 | R40 (6421798) |
| Unit write / read rate | >= 1.8 beat/cycle | 2.000 / 1.969 | R40 (6421798) |
| Hand-off views read back (`make check-views`) | every port within 5 ps of the netlist | every port within 1.3 ps; every output's net drives its port alone | R40 (6421798) |
| Top hold cells | 1.1 aim at most 1,500 | 1,222 (9,037 in 1.0) | R40 (6421798) |
| Top global-route overflow | 1.1 aim none | 16 tracks on 16 edges, one track each (miss; 54 in 1.0) | R40 (6421798) |
| Top's own standard-cell area and power at full load | 1.1 aim both lower than 1.0 | 7,996.11 against 8,604.42 um2; 34.8 against 38.9 mW | R40 (6421798) |
| Die area, slice / unit | <= 17,700 / 211,420 um2 | 17,695 / 211,417 um2 | R40 (6421798) |
| Channels between slices | <= 12 um | 11.72 / 11.34 um | R06 (d4e062b) |
| Slice / top size | 24,000 / 17,000 instances planned | 23,966 placed / 33,397 synthesized, 47,514 placed | R40 (6421798) |

Power, IR drop and timing through the SRAMs rest on the kit's typical-only
SRAM view and on the 3.0 mW charged per SRAM, so they are estimates.

Open beyond the table: the top's mutant 13 of the release sample (the producer
gate's valid term, mutant 12 in 1.0's) is seen only by the RTL's own assertion
(`runs/bench3.rst`). The top's port register skew is 41.9 ps against 45.5 ps,
closer to the limit than 1.0's 32.3 ps. The views of the older R15 layout had
the same false arc on `lch0_first` and `lch0_last`; that layout is no longer at
hand, so whether it had the same cause as R38's is not shown.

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
