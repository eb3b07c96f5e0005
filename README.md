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

The routed unit (R40, the release run of 1.1, whose layout release 1.2 keeps):
eight slices in two rows of four, the producer ports, router and configuration
in the south strip, the launch arbiter in the north strip, and the clock trunk
along the channel between the rows. The 92 cells of 1.2's ECO sit in the south
strip (`runs/rgu_eco_cells.png`), and the routed slice is in
`runs/rgu_slice_routed.png`.

**Status: release 1.2, signed off at each level, by two runs at the ECO
level.** Release 1.2 changes one rule: a slice mask packet whose mask equals
the applied mask changes nothing, where 1.0 and 1.1 drained the unit on it
(`doc/interface.rst`, Configuration packets). It is a functional ECO on 1.1's
signed-off layout (`doc/eco.rst`): 1.1's RTL, constraints and flow stay as
they are, and make rebuilds 1.1's final layout from them byte for byte; the
ECO's RTL and bench are a patch (`eco/rgu_eco.patch`) that make applies to a
copy, and `eco/rgu_eco.tcl` adds 92 cells to 1.1's routed top without moving
any of its cells. One run of `make signoff` from a clean checkout (R45,
4ad0f25) rebuilt the slice, 1.1's top and the ECO, and gave SIGNOFF PASS at the
slice (`rgu_slice`) and at 1.1's top (`rgu`). At the ECO'd top (`rgu_eco`) 30
checks passed and the record check failed, because `runs/signoff.csv` lacked
one of the level's figures (`timed_endpoints`), which was then recorded at
1518c70. With it, the release bars of the sign-off command (`signoff run
--release`) gave SIGNOFF PASS at the ECO level and at the slice on R45's build;
those of 1.1's top passed on R40, whose top R45 rebuilt byte for byte. Every
own check of the project passed at both tops in R45; the comparison of the
views, new in 1.2, failed at its first limit of 1 ps on port arcs and now lists
them (`runs/views_eco.rst`).
Nothing is on the pending list. One aim of 1.1 stays missed and is listed
below: global routing of the top leaves 16 edges one track over its derated
capacity, which detailed routing then routes clean. Its other miss, flat hold
at FF (+4.2 ps against the aim of +5 ps), reads +6.3 ps on the ECO'd unit,
since the ECO's routing moved wires at the worst end; no fix of its own took it
there. The RTL is frozen (see below), with the changes after the freeze
listed in `runs/freeze.rst`.

## Releases

| | 1.0 | 1.1 | 1.2 |
|---|---|---|---|
| Commit | 6d5b739 | 26cdbf1 | 3412638 |
| Release run | R26, c187f0b | R40, 6421798 | R45, 4ad0f25 |
| Top hold cells | 9,037 | 1,222 | 1,222 |
| Top's own standard cells, area | 56,300, 8,604.42 um2 | 47,514, 7,996.11 um2 | 47,606, 8,008.37 um2 |
| Top's own power at full load (TT, sign-off's parasitics) | 38.9 mW | 34.8 mW (34.69 by the power check) | 34.96 mW by the power check |

Each release builds from its commit, with the tools of `tools/README.rst`:

    git clone <this repository> rgu && cd rgu
    git checkout 3412638        # 26cdbf1 for 1.1, 6d5b739 for 1.0
    mkdir build                 # or a link to an empty folder
    make signoff

The tags `v1.0`, `v1.1` and `v1.2` name the same commits where a clone has
them. The sign-off command's lock check compares a checkout with the lock of
the day, so an older release's sign-off also needs that release's locked
limits.

Release 1.2 changed only the router's packet decode, as an ECO
(`runs/eco.rst`). For each producer port, a compare of the route register's
mask field with the applied mask gates the 32 inputs of the decode that take
the field, so that a repeated mask reads as a zero mask, which changes
nothing. The compare's cells take the places of filler cells near the decode
and the route registers, the changed nets alone are routed again, and the
repair works on them alone. The paths from the applied mask through the
compare are two-cycle paths (`eco/rgu_eco.sdc`), which the patched router
asserts. The ECO's level, `rgu_eco`, has the top's limits and a frozen table
that keeps 1.1's ports, pins, outline, clock tree and every cell's place.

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

## Targets and results

Figures name the run in `runs/README.rst` that gave them, and its commit.
R45 is the release run of 1.2 and R40 that of 1.1 (`runs/release.rst`). The
first table holds the targets of release 1.2's ECO, on the ECO'd top
(`rgu_eco`); the second holds the unit's targets, which 1.2 keeps.

| Target of 1.2 | Limit or aim | Measured | Run (commit) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at `rgu_slice`, `rgu` and `rgu_eco` | `rgu_slice` PASS (29), `rgu` PASS (30); `rgu_eco` 30 passed, record failed (a missing row, since added); release bars PASS at `rgu_eco` (31 checks) and `rgu_slice` on R45's build | R45 (4ad0f25) |
| Own checks on the ECO'd unit | every one passing | clock tree, flat timing, power at three loads, VT share (SLVT 9.0% of the top), gated flops (99.00%), SRAM enables, scan shift (36 chains, 59,089 flops), four-state reset and DEF wires all PASS; the views' read-back PASS; the views' comparison failed at its first 1 ps limit on port arcs and now lists them (`runs/views_eco.rst`) | R45 (4ad0f25) |
| `frozen` at `rgu_eco` | PASS, `cells_moved` 0 | PASS 6 of 6 (ports, pins, pin order, outline, clock tree, placement); 0 moved, 0 removed, 0 resized | R45 (4ad0f25) |
| ECO size | at most 200 added cells, 500 rerouted nets | 92 cells added (84 and 8 repair buffers), 376 nets rerouted | R45 (4ad0f25) |
| `equiv`, `rtl` at `rgu_eco` | PASS against the patched RTL | PASS (6 of 6 each) | R45 (4ad0f25) |
| Bench at `rgu_eco` | every directed test passing, mutants at the bars | 12 runs PASS on RTL, 24 gate-level runs PASS; mutants 27/30, 17/20, none in the changed lines; survivor 13 proved equal at the port stage's outputs (`make proof-mutant13`) | R45 (4ad0f25) |
| Setup at SS / hold at FF, every mode | at least +20 / +5 ps | +38.8 / +6.7 ps | R45 (4ad0f25) |
| Flat timing over both levels | setup at least +20 ps; hold no worse than +4.2, aim +5 ps | SS func setup +38.8 ps, FF hold +6.3 ps (1.1: +47.9 / +4.2 on R45's rebuilt 1.1 top) | R45 (4ad0f25) |
| Insertion, skew, port register skew | unchanged | tree frozen; unit 474.2 to 567.0 ps, skew 92.7 ps; top's registers 474.2 to 563.7 ps (562.7 in 1.1); port register skew 42.4 ps (41.9); clock slew 32.3 ps | R45 (4ad0f25) |
| IR drop, power, rates, latency | within limits, full-load power within 1% of 1.1 | IR VDD 1.38%, VSS 1.56% (as 1.1); power 532.3 against 531.8 mW (+0.09%); idle and partial load 3.4% and 34.9% of full for the top's own cells, 4.6% and 34.3% for the unit; full load 34.96 mW for the top's own cells, 67.23 mW for the unit in the power check (34.69 and 66.96 in 1.1, +0.8% and +0.4%); rates and latency as 1.1 | R45 (4ad0f25) |
| Hand-off views | rebuilt, `make check-views` PASS, compared with 1.1 | PASS, every port within 1.3 ps of the netlist; same ports, arcs and LEF as 1.1, arcs changed by up to 6.9 ps at SS and 9.5 ps at TT by the rerouting around the new cells (`runs/views_eco.rst`) | R45 (4ad0f25) |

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

Open beyond the tables: the top's mutant 13 of the sample (the producer
gate's valid term) survives at `rgu` and `rgu_eco`. No test at the ports can
catch it, since `make proof-mutant13` proves every output of the port stage
that the router reads equal under it; only the RTL's own assertion and the
power figures see it (`runs/eco.rst`). The top's port register skew is 42.4 ps
against 45.5 ps (41.9 in 1.1, 32.3 in 1.0). Global routing of the top leaves
16 edges one track over their derated capacity, which the ECO did not touch.
CI does not run the early check at `rgu_eco`, whose one exception names cells
that only the ECO'd layout has. The views of the older R15 layout had the same
false arc on `lch0_first` and `lch0_last` as R38's; that layout is no longer at
hand, so whether it had the same cause is not shown.

## RTL freeze

The RTL is frozen at commit 99f042a. The outline that the plan and a 54%
starting utilization of the slice give is 126.522 x 139.860 um for the slice
and 563.328 x 375.300 um for the unit; `runs/freeze.rst` holds the outline,
the last changes before the freeze and their reasons. From here an RTL change
needs a reason from a report, a review or a failing test, and is listed there.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's tests and those of the views comparison, the bench,
design and lock checks at the slice and the top, the mutants of both levels
side by side and the proof of the top's mutant 13, coverage at both levels,
the slice's flow through placement with its floorplan, scan and spare checks,
the equivalence of the placed slice with the RTL, and the early sign-off of
both levels, and ends with a line that counts the passed and failed steps.
`make test` runs the model tests and the benches alone.

Other targets: `make model` (scheduler rate table), `make place-slice`,
`make final-slice views-slice` (slice to GDS and hand-off views),
`make place-top`, `make final-top` (the top to GDS with the slices merged),
`make reset-start` (resets from random start states with assertions on),
`make views` and `make check-views` (hand-off views of both levels and their
read-back), `make compare-views` (every port arc and the LEF against an
earlier release's views in `VIEWS_BEFORE`, by default
`build/release_1.2/views`), `make checks` (the project's own checks beside
sign-off, the spare checks of both levels among them), `make spare-list`
(`runs/spare_cells.csv`), `make test-spare-check` (the spare check on four
broken layouts), `make picture-spares`, and `make signoff`, which rebuilds
both levels to GDS and runs the sign-off command at `rgu_slice` and `rgu`, the
own checks, and the views with their read-back and comparison. `make help`
lists them all.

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
| `flow/` | floorplan generators, flow settings and hooks of each level, the spare cells' plan and placement |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, plan, design review and integration notes |
| `runs/` | run table, run records and layout pictures |
| `tests/` | tests of the reference and cycle models, a board design that reads the unit's hand-off views back, the comparison of two sets of views and its tests, broken layouts for the spare check, and the proof of the top's mutant 13 |
