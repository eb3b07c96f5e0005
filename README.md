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

The routed unit of release 1.3 (R47): eight slices in two rows of four, the
producer ports, router and configuration in the south strip, the launch
arbiter in the north strip, and the clock trunk along the channel between the
rows. The spare clusters of both levels are drawn in `runs/rgu_spares.png` and
`runs/rgu_slice_spares.png`, and the routed slice is in
`runs/rgu_slice_routed.png`.

**Status: release 1.3, signed off at both levels; its views' comparison with
1.2's fails on moved test pins.** Release 1.3 has the function of 1.2 (a
slice mask packet whose mask equals the applied mask changes nothing,
`doc/interface.rst`, Configuration packets), now in the RTL, and both levels
are laid out again with spare cells for later metal-only fixes. One run of
`make signoff` from a clean checkout with an empty build folder (R47,
f3504c7) gave SIGNOFF PASS at the slice (`rgu_slice`, 29 checks) and at the
top (`rgu`, 30 checks), and the release bars (`signoff run --release`) on the
same build gave SIGNOFF PASS at both. Every own check of the project passed in the same run (clock tree, flat timing, power at three loads, threshold share, gated flops, SRAM enables, scan shift through all 36 chains, four-state reset, DEF wires and the spare checks of both levels). The views were
rebuilt and read back (`make check-views` PASS). Their comparison with 1.2's
views fails: 43 test pins on the west edge (`scan_en`, seven `scan_in` and
35 `scan_out`) moved along it by 0.1 to 7.4 um, since the placer puts them by
the chain ends, which moved with the spare flops. The ports and arcs are the
same, and `runs/views_13.rst` names every arc that moved. Nothing is on the
pending list. The aims that stay missed are listed below the tables.

## Releases

| | 1.0 | 1.1 | 1.2 | 1.3 |
|---|---|---|---|---|
| Commit | 6d5b739 | 26cdbf1 | 3412638 | e7e2afd |
| Release run | R26, c187f0b | R40, 6421798 | R45, 4ad0f25 | R47, f3504c7 |
| Function | first release | same | an unchanged slice mask changes nothing | as 1.2 |
| Layout | first | top rebuilt | 1.1's with a functional ECO | both levels rebuilt, with spare cells |
| Top hold cells | 9,037 | 1,222 | 1,222 | 1,694 |
| Top's own standard cells, area | 56,300, 8,604.42 um2 | 47,514, 7,996.11 um2 | 47,606, 8,008.37 um2 | 49,073, 8,154.54 um2 with the spares |
| Top's own power at full load (TT, sign-off's parasitics) | 38.9 mW | 34.8 mW (34.69 by the power check) | 34.96 mW by the power check | 34.12 mW by the power check |

Each release builds from its commit, with the tools of `tools/README.rst`:

    git clone <this repository> rgu && cd rgu
    git checkout e7e2afd               # 3412638 for 1.2, 26cdbf1 for 1.1, 6d5b739 for 1.0
    mkdir build                        # or a link to an empty folder
    make signoff

R47 ran at f3504c7. Release 1.3's commit, e7e2afd, builds the same layouts: it adds the run's records, the mended views comparison and a refactored floorplan check, and no file of the flow, the constraints, the RTL or the sign-off configurations changed between them. Release 1.2's layout is 1.1's with its ECO, which make at 3412638 applies
(`eco/eco.mk` there). The comparison of 1.3's views with 1.2's reads 1.2's
views from `build/release_1.2/views`: build 1.2 at its commit and copy its
`build/eco/views` there, or set `VIEWS_BEFORE`. The tags `v1.0` to `v1.3`
name the same commits where a clone has them. The sign-off command's lock
check compares a checkout with the lock of the day, which holds the RTL and
the bench as well as the limits, so an older release's sign-off needs the lock
of that release's day.

Release 1.3 takes 1.2's change into the RTL (`runs/freeze.rst`) and lays out
both levels again, with clusters of spare cells for later fixes in the metal
and via layers alone (`doc/plan.rst`, section Spare cells; `runs/spares.rst`).
Each slice holds 16 clusters of 36 cells and the top 35 clusters of 34 cells,
about 2% of each level's standard-cell area, placed so that every logic cell
lies within 30 um (slice) or 40 um (top) of a cluster's centre. The cells are
fixed, their inputs tied low by the cluster's own tie cell, their outputs
open, and the spare flops sit on the free clock and in the scan chains. The
compare that 1.2's ECO timed as a two-cycle path meets one cycle in the
rebuilt top, so the constraints are 1.1's. 1.2's ECO path (`eco/`, the
`rgu_eco` level) stays at 1.2's commit; its limits stay in
`signoff/rgu_eco.limits.toml` for the next ECO.

Release 1.2 changed only the router's packet decode, as an ECO on 1.1's
layout (`doc/eco.rst`, and `runs/eco.rst`).

Release 1.1 changed only the top. The south strip's gated registers hang on
the free clock's trunk behind copies of the unit gate, so that producers and
router share their clock down to the stretch tap. The free chain beside the
unit gate is a stage shorter, which brought the latest register forward. Hold
repair uses the kit's delay cells, and in the ECO it repairs only the ends
under its margin. The top's scan chains are stitched again along the built
tree (`flow/top/scan_order.tcl`). Each launch port selects its beat in two
halves of four slices (`rtl/rgu_launch_half.sv`), which took the launch muxes
out of the middle of the north strip. The runs are in `runs/top_recovery.rst`.

## Targets and results

Figures name the run in `runs/README.rst` that gave them, and its commit.
R47 is the release run of 1.3 (`runs/release.rst`), R46 its development build
(`runs/spares.rst`), R45 the release run of 1.2 and R40 that of 1.1. The first
table holds the targets of release 1.3; the second the unit's targets, which
1.3 keeps.

| Target of 1.3 | Limit or aim | Measured | Run (commit) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at `rgu_slice` and `rgu` in one `make signoff` from a clean checkout, every own check passing; then the release bars at both on that build | `rgu_slice` SIGNOFF PASS (29), `rgu` SIGNOFF PASS (30) in one `make -j2 signoff` from a clean clone with an empty build folder; every own check PASS; release bars SIGNOFF PASS at both on the same build; `make signoff` itself ended in error for the views' comparison (row Hand-off views) | R47 (f3504c7) |
| Lock | PASS with the RTL and bench of 1.2's patch | LOCK PASS, 31 locked files; `lock` PASS at both levels | R47 (f3504c7) |
| `equiv`, `rtl` at both levels | PASS, every spare outside every cone | PASS (6 of 6 each) at both levels; the spare flops' next state is their tied input | R47 (f3504c7) |
| Spare cells | about 2% (at least 1.5%) of each level's standard-cell area; every logic cell within 30 um (slice) or 40 um (top) of a complete cluster; fixed, tied, outputs open, flops on the tree and on chains | slice 16 clusters, 576 cells, 77.0 um2 (1.9% of 1.2's standard cells, 2.10% of the placed cells with them); top 35 clusters, 1,190 cells, 159.7 um2 (2.0%, 2.06%); largest distance 24.35 and 35.97 um; every spare FIXED, tied and open, every spare flop on the free clock and on a chain (`check-spares-slice`, `check-spares-top`) | R47 (f3504c7) |
| Setup at SS / hold at FF, every mode | at least +20 / +5 ps at both levels | slice +58.3 / +12.8 ps; top +66.8 / +6.1 ps | R47 (f3504c7) |
| Flat timing over both levels | setup at least +20 ps, hold at least +5 ps | SS func setup +41.9 ps, FF hold +6.1 ps | R47 (f3504c7) |
| Insertion, skew, port register skew | within 595 and 100 ps, latest register at most 585 ps, port register skew within 45.5 ps | unit 477.6 to 574.2 ps, skew 96.6 ps; top's registers 477.6 to 559.9 ps; port register skew 17.6 ps (41.9 in 1.1) | R47 (f3504c7) |
| Top hold cells, global-route overflow | at most 1,500; no overflow, or listed | 1,694 hold cells (miss; 1,222 in 1.1 and 1.2); 12 edges one track over (16 in 1.1), listed in `runs/spares.rst` | R47 (f3504c7) |
| Utilization, die areas | the slice's design cells at 54%, total with spares stated; die areas unchanged | 53.9% at the start of placement, 54.4% with the spares; 17,695 and 211,417 um2 | R47 (f3504c7) |
| Gated flops, SRAM enables, scan shift, four-state reset | at least 90% with the spare flops counted; PASS with the spare flops in the chains | slice 98.79%, top 97.80%, unit 99.57%; SRAM enables PASS; 4 slice chains of 6,024 flops and 36 unit chains of 59,741 shift; no control output unknown after reset | R47 (f3504c7) |
| Power | full load within 2% of 1.2's; idle and partial within the limits; the spares' share stated | 538.6 mW against 532.3 (+1.2%); idle 7.9%, partial 37.3% for the unit (power check; limits 15% and 40%); spares 0.90 mW of the unit (0.17%) | R47 (f3504c7) |
| IR drop | within each level's share | slice 0.43% (0.6%); top VDD 1.40%, VSS 1.58% (1.8%) | R47 (f3504c7) |
| Mutants, coverage | the sign-off command's bars; survivors listed | top 27/30, 17/20; slice 29/30, 19/20; 100% lines and branches at both; survivors as in 1.2 (below) | R47 (f3504c7) |
| Hand-off views | rebuilt, `make check-views` PASS, compared with 1.2's | rebuilt; `make check-views` PASS (every port within 5 ps of the netlist, budgets met); comparison with 1.2's FAIL: 43 west-edge test pins moved by 0.1 to 7.4 um (miss); same ports and arcs, 7,413 of 7,812 arc tables at SS moved by more than 5 ps over their range and 6,026 at the board's point, named in `runs/views_13.rst` | R47 (f3504c7) |
| CI | near 20 minutes, time and load stated | 1,035 s, 8 of 8 steps passed, from a clean clone with an empty `HOME` on an idle machine (load 0.05 at the start, 2 to 4 from CI itself, 15 cores); 1,095 s at 9b73a1e beside a sign-off run (load 6 to 8) | CI (31f23de) |

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Slice size | 24,000 instances planned | 18,111 cells synthesized, 24,599 placed with spares | R47 (f3504c7) |
| Top size | 17,000 instances planned, synthesis within 34,000 | 33,480 synthesized, 49,073 placed with spares | R47 (f3504c7) |
| Top slew, capacitance, fanout, port buffers | limits of Liberty | every pin within (electrical 13 of 13) | R47 (f3504c7) |
| Slice clock insertion / skew | 290 / 60 ps planned | 259.5 to 284.8 ps / 25.3 ps | R47 (f3504c7) |
| SLVT share | at most 25% | slice 1.4%, top 9.9%, unit 3.1% | R47 (f3504c7) |
| Idle power vs full load | at most 15% | unit 7.9% (slice 3.0%, top's own cells 5.3%) | R47 (f3504c7) |
| Partial-load power vs full load | at most 40% | unit 37.3% (slice 11.1%, top's own cells 37.3%) | R47 (f3504c7) |
| Launch latency, no contention | at most 11 cycles | 11 | R47 (f3504c7) |
| Slice write / read rate | at least 0.9 beat/cycle | 0.914 / 0.918 | R47 (f3504c7) |
| Unit write / read rate | at least 1.8 beat/cycle | 2.000 / 1.969 | R47 (f3504c7) |
| Channels between slices | at most 12 um | 11.72 / 11.34 um | R06 (d4e062b) |

Power, IR drop and timing through the SRAMs rest on the kit's typical-only
SRAM view and on the 3.0 mW charged per SRAM, so they are estimates.

Open beyond the tables: the top's hold cells are 1,694 against the aim of
1,500. The ECO's hold margin for ends from ports and slice pins went from 12
to 16 ps to bring sign-off's worst hold at FF from +3.2 ps (R46, an end that
the flow left above 12 ps) to +6.1 ps, and the extra cells sit on the producer
inputs (1,122 against 858 in 1.2, counted by `scripts/hold_buffers.tcl`). One
setting was tried each way; a margin between the two was not. Global routing
of the top leaves 12 edges one track over their derated capacity, which
detailed routing routes clean. The spare flops run on the free clock, so they
add to idle power (the unit's idle share went from 4.6% to 7.9%), and repair
may put hold buffers on their chain links (21 of the slice's 64 drive one).
The top's mutant 13 of the sample (the producer gate's valid term) survives;
no test at the ports can catch it, since `make proof-mutant13` proves every
output of the port stage that the router reads equal under it. The views' comparison with 1.2's fails on 43 west-edge test pins that moved
(`runs/release.rst`, section Hand-off views); their places should be fixed at
1.2's in the next layout.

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
