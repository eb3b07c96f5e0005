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

The routed unit of release 1.4 (R55): eight slices in two rows of four, the
producer ports, router and configuration in the south strip, the launch
arbiter in the north strip, and the clock trunk along the channel between the
rows. The spare clusters of both levels are drawn in `runs/rgu_spares.png` and
`runs/rgu_slice_spares.png`, and the routed slice is in
`runs/rgu_slice_routed.png`.

**Status: release 1.4 candidate at 5f65fef, signed off at both levels; the
top's release bars have no verdict yet, and the views' comparison with 1.3's
fails on moved test pins.** Release 1.4 mends
two defects at the producer ports (below) and lays out both levels again. One
run of `make signoff` from a clean checkout with an empty build folder (R55,
5f65fef) gave SIGNOFF PASS at the slice (`rgu_slice`, 29 checks) and at the top
(`rgu`, 30 checks), each with its record, and the slice's release bars gave
SIGNOFF PASS on the same build. The top's release bars ran beside the top's
sign-off until the machine's out-of-memory killer stopped them at 06:21 with
no verdict. Run again on the same build from 08:35, they had passed 25
checks at 09:20, with `drc` and `mutants` still to come, and no verdict of
theirs is recorded here. Every own
check of the project passed in R55 (clock tree, flat timing, power at three
loads, threshold share, gated flops, SRAM enables, scan shift through all 36
chains, four-state reset, DEF wires and the spare checks of both levels). The
views were rebuilt and read back (`make check-views` PASS); their comparison
with 1.3's fails on 42 moved test pins, so `make signoff` ended with an error
for that step alone. R55's final DEFs equal the development build's byte for
byte (`runs/producer_fix.rst`). `make -j2 signoff` from a clean checkout at
9bd2adf (R56) exited with 2: the comparison found no views of 1.3, which no
rule built there, and the out-of-memory killer stopped the top's sign-off,
which ran beside other runs; run again alone on the same build, it gave
SIGNOFF PASS. `make views-1.3` now builds 1.3's views from its commit (R57),
and with them R56's views compare exactly as R55's did. R56 gave R55's
figures at both levels (`runs/release.rst`). Nothing is on the pending list. The
aims that stay missed are listed below the tables.

## Releases

| | 1.0 | 1.1 | 1.2 | 1.3 | 1.4 |
|---|---|---|---|---|---|
| Commit | 6d5b739 | 26cdbf1 | 3412638 | e7e2afd | 5f65fef |
| Release run | R26, c187f0b | R40, 6421798 | R45, 4ad0f25 | R47, f3504c7 | R55, 5f65fef |
| Function | first release | same | an unchanged slice mask changes nothing | as 1.2 | as 1.3, with a turn for a port held off by the other port's packets, and a group's own size for the beats that join it |
| Layout | first | top rebuilt | 1.1's with a functional ECO | both levels rebuilt, with spare cells | both levels rebuilt, with spare cells |
| Top hold cells | 9,037 | 1,222 | 1,222 | 1,694 | 2,175 |
| Top's own standard cells, area | 56,300, 8,604.42 um2 | 47,514, 7,996.11 um2 | 47,606, 8,008.37 um2 | 49,073, 8,154.54 um2 with the spares | 50,180, 8,062.73 um2 with the spares |
| Top's own power at full load (TT, sign-off's parasitics) | 38.9 mW | 34.8 mW (34.69 by the power check) | 34.96 mW by the power check | 34.12 mW by the power check | 33.67 mW by the power check |

Each release builds from its commit, with the tools of `tools/README.rst`:

    git clone <this repository> rgu && cd rgu
    git checkout 5f65fef               # e7e2afd for 1.3, 3412638 for 1.2, 26cdbf1 for 1.1, 6d5b739 for 1.0
    mkdir build                        # or a link to an empty folder
    make signoff

R55 ran at 5f65fef, the commit of the release 1.4 candidate. Later commits add
its records, pictures and documents, and change no file of the flow, the
constraints, the RTL or the sign-off configurations.
R47 ran at f3504c7, and 1.3's commit e7e2afd builds the same layouts.
Release 1.2's layout is 1.1's with its functional ECO. The ECO's scripts,
patch and make rules stay in `eco/` and its sign-off configuration in
`signoff/rgu_eco.toml`, outside the build and CI, since the sources hold its
change. They run at 3412638, whose Makefile includes `eco/eco.mk`, and
`make signoff` there applies the ECO. The comparison of 1.4's views with 1.3's reads 1.3's views
from `build/release_1.3/views`, which `make views-1.3` builds from 1.3's
commit (below), or from a folder named by `VIEWS_BEFORE`. The tags `v1.0` to `v1.3`
name the same commits where a clone has them. The sign-off command's lock
check compares a checkout with the lock of the day, which held the RTL and the
bench as well as the limits up to 1.3, so an older release's sign-off needs the
lock of that release's day.

Release 1.4 mends two defects at the producer ports (`runs/freeze.rst`,
changes after the freeze). A port that is refused for the other port's packet
while its valid is high now gets a turn, so a stream of packets on one
port no longer holds the other off without bound: the other port transfers at
most four more items before it (`doc/interface.rst`, Requests that meet). A
record beat that joins an open group is tested against the group's own size,
and only a beat that would open a group against its node's size, so a group
that opened before its node shrank completes with its own later records
(`doc/interface.rst`, Producer ports). The router passes every record beat to
its slice, and the slice's tracker makes the test. The bench's `config` run
and the slice bench's `traffic` run hold the cases of both defects, each of
which failed on 1.3's RTL. Both levels are laid out again with the same
floorplans, the spare cells of 1.3, and three changes to the flow that the
development build showed to be needed (`runs/producer_fix.rst`): M5 straps
near the far end of each of the slice's margin strips beside the SRAM band,
slew repair on the slice's scan enable tree, and a tighter window for the
top's early registers after the tree.

Release 1.3 took 1.2's change into the RTL (`runs/freeze.rst`) and laid out
both levels again, with clusters of spare cells for later fixes in the metal
and via layers alone (`doc/plan.rst`, section Spare cells; `runs/spares.rst`).
Each slice holds 16 clusters of 36 cells and the top 35 clusters of 34 cells,
about 2% of each level's standard-cell area, placed so that every logic cell
lies within 30 um (slice) or 40 um (top) of a cluster's centre. The cells are
fixed, their inputs tied low by the cluster's own tie cell, their outputs
open, and the spare flops sit on the free clock and in the scan chains. The
compare that 1.2's ECO timed as a two-cycle path meets one cycle in the
rebuilt top, so the constraints are 1.1's.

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
R55 is the release run of 1.4 (`runs/release.rst`), R48 to R54 its
development build (`runs/producer_fix.rst`), R47 the release run of 1.3 and
R45 that of 1.2. The first table holds the targets of release 1.4; the second
the unit's targets, which 1.4 keeps.

| Target of 1.4 | Limit or aim | Measured | Run (commit) |
|---|---|---|---|
| Packet turn | a port held off by the other port's packets transfers within a bound while the other keeps sending; the bound stated once in the interface | the `port_turn` cases in the bench's `config` run: longest wait 6 cycles against a flush stream, 11 with packets on both ports (bench bound 16), at most three items of the other port in one wait (the interface's bound is four, which these cases do not reach); the same cases failed on 1.3's RTL (four items at cycle 34, then waits of up to 402 cycles) | R55 (5f65fef) |
| Group size | a group that opened before its node shrank completes full with every dword; a beat that would open a group is tested against its node's size, and a dropped beat opens, evicts and waits for nothing | the `group_size` cases in the bench's `config` run and the slice bench's `traffic` run pass, and the four model tests; on 1.3's RTL the group never launched (unit bench, cycle 314) and the slice opened a group for a dropped beat (cycle 304) | R55 (5f65fef) |
| Latency and rates | not worse than 1.3's: 11 cycles, slice 0.914 / 0.918, unit 2.000 / 1.969 beats per cycle | 11 cycles; slice 0.954 write / 0.966 read; unit 2.000 / 1.969 | R55 (5f65fef) |
| Sign-off | SIGNOFF PASS at `rgu_slice` and `rgu` in one `make signoff` from a clean checkout; then the release bars at both on that build | `rgu_slice` SIGNOFF PASS (29), `rgu` SIGNOFF PASS (30) in one `make -j2 signoff` from a clean clone with an empty build folder, record included at both; the slice's release bars SIGNOFF PASS on the same build; the top's release bars stopped by the out-of-memory killer with no verdict; run again, 25 checks passed at 09:20, no verdict recorded | R55 (5f65fef) |
| Lock | PASS with the lock of this job (limits, simulation models, pending list) | LOCK PASS, 5 locked files; `lock` PASS at both levels | R55 (5f65fef) |
| `equiv`, `rtl` at both levels | PASS, every spare outside every cone | PASS (6 of 6 each) at both levels | R55 (5f65fef) |
| Spare cells | as in 1.3 | slice 16 clusters of 36 cells, top 35 of 34; largest distance 24.33 and 35.98 um; every spare FIXED, tied and open, every spare flop on the free clock and on a chain (`check-spares-slice`, `check-spares-top`) | R55 (5f65fef) |
| Setup at SS / hold at FF, every mode | at least +20 / +5 ps at both levels | slice +48.6 / +12.5 ps; top +48.7 / +4.4 ps (miss by 0.6 ps, on a spare flop's chain link, `spare_15_flop_3` to `spare_15_flop_0`) | R55 (5f65fef) |
| Flat timing over both levels | setup at least +20 ps, hold at least +5 ps | SS func setup +25.9 ps, FF hold +4.4 ps (miss of the hold aim by 0.6 ps, the same spare chain link) | R55 (5f65fef) |
| Insertion, skew, port register skew | within 595 and 100 ps, latest register at most 585 ps, port register skew within 45.5 ps | unit 497.8 to 593.0 ps, skew 95.2 ps; the slices' latest flops at 593.0 ps (miss of the 585 ps aim); top's registers 497.8 to 578.6 ps; port register skew 26.3 ps (17.6 in 1.3) | R55 (5f65fef) |
| Top hold cells, global-route overflow | at most 1,500; no overflow, or listed | 2,175 hold cells (miss; 1,694 in 1.3), 1,915 of them on the producer inputs; 16 tracks over (12 in 1.3), detailed routing clean | R55 (5f65fef) |
| Utilization, die areas | the slice's design cells at 54%; die areas unchanged | 54.28% at the floorplan; 17,695 and 211,417 um2 | R55 (5f65fef) |
| Gated flops, SRAM enables, scan shift, four-state reset | at least 90% with the spare flops counted; PASS with the spare flops in the chains | slice 98.79%, top 97.77%, unit 99.57%; SRAM enables PASS; 4 slice chains of 6,024 flops and 36 unit chains of 59,745 shift; no control output unknown after reset | R55 (5f65fef) |
| Power | full load within 2% of 1.3's; idle and partial within the limits | 537.2 mW against 538.6 (-0.2%); idle 8.4%, partial 37.2% for the unit (power check; limits 15% and 40%) | R55 (5f65fef) |
| IR drop | within each level's share | slice 0.34% (0.6%); top VDD 1.40%, VSS 1.58% (1.8%) | R55 (5f65fef) |
| Mutants, coverage | the sign-off command's bars; survivors listed | top 27/30, 17/20 (survivors 11, 19 and 21, and 97, 103 and 108); slice 29/30, 19/20 (survivors 5 and 90); 100% lines and branches at both; the bench case `launch_order_two_slices` fails with the launch arbiter's first-beat record held in reset (`rgu_launch_arbiter.sv` line 181 inverted), which the sample does not hold | R55 (5f65fef); case at cfcbc32 |
| Hand-off views | rebuilt, `make check-views` PASS, compared with 1.3's | rebuilt; `make check-views` PASS (every port within 1.4 ps of the netlist, budgets met, board setup +78.7 ps at SS and hold +24.5 ps at FF); comparison with 1.3's FAIL: 42 west-edge test pins moved by 0.1 to 4.5 um (miss); same ports and arcs, 7,578 of 7,812 arc tables at SS moved by more than 5 ps over their range and 7,085 at the board's point, named in `runs/views_14.rst`; R56's views against R57's views of 1.3 give the same figures | R55 (5f65fef); R56 (9bd2adf), R57 (d0a72e5) |
| CI | near 20 minutes, time and load stated | 1,491 s, 8 of 8 steps passed, from a clean clone with an empty `HOME`, beside R56's top sign-off; 1,995 s at 5f65fef beside the release run (load 10 to 22 on 15 cores) | CI (d0a72e5), CI (5f65fef) |

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Slice size | 24,000 instances planned | 19,111 cells synthesized, 25,245 placed with spares | R55 (5f65fef) |
| Top size | 17,000 instances planned, synthesis within 34,000 | 33,445 synthesized, 50,180 placed with spares | R55 (5f65fef) |
| Top slew, capacitance, fanout, port buffers | limits of Liberty | every pin within (electrical 13 of 13) | R55 (5f65fef) |
| Slice clock insertion / skew | 290 / 60 ps planned | 268.4 to 291.1 ps / 22.8 ps | R55 (5f65fef) |
| SLVT share | at most 25% | slice 1.5%, top 9.4%, unit 3.0% | R55 (5f65fef) |
| Idle power vs full load | at most 15% | unit 8.4% (slice 3.3%, top's own cells 5.4%) | R55 (5f65fef) |
| Partial-load power vs full load | at most 40% | unit 37.2% (slice 11.1%, top's own cells 36.9%) | R55 (5f65fef) |
| Launch latency, no contention | at most 11 cycles | 11 | R55 (5f65fef) |
| Slice write / read rate | at least 0.9 beat/cycle | 0.954 / 0.966 | R55 (5f65fef) |
| Unit write / read rate | at least 1.8 beat/cycle | 2.000 / 1.969 | R55 (5f65fef) |
| Channels between slices | at most 12 um | 11.72 / 11.34 um | R06 (d4e062b) |

Power, IR drop and timing through the SRAMs rest on the kit's typical-only
SRAM view and on the 3.0 mW charged per SRAM, so they are estimates.

Open beyond the tables: the top's hold cells are 2,175 against the aim of
1,500 (1,694 in 1.3). Of them 1,915 sit on the producer inputs (1,122 in 1.3,
counted by `scripts/hold_buffers.tcl`). The entry registers lay within -10.7
to +9.9 ps of the mean arrival after the tree, as in 1.3, and why the repair
needed more buffers on those inputs was not analysed. Sign-off's worst hold at FF is +4.4 ps, on
a spare flop's chain link, 0.6 ps under the aim of +5 ps. The slices' latest
flops come at 593.0 ps, over the clock plan's aim of 585 ps for the latest
register and within the insertion limit of 595 ps. Global routing of the top
leaves 16 tracks over their derated capacity, which detailed routing routes
clean. The spare flops run on the free clock, so they add to idle power. The
views' comparison with 1.3's fails on 42 west-edge test pins that moved
(`runs/release.rst`, section Hand-off views); their places should be fixed in
the next layout. Of the top's mutant sample, 11 survives new in 1.4: route
register group bit 4 stuck at 1 in the match of a record's other half, which
only changes which port keeps a slice for a record's second half. The order
between ports is free at the unit's ports, and no test of the bench yet checks
the keep rule of the interface's table of requests that meet cycle by cycle,
so no test catches it. `make -j2 signoff` from a clean checkout builds 1.3's
layouts and sign-off beside 1.4's, so two sign-offs of the top can run at
once. Its peak memory has not been measured in one run of the whole target: in
R56 the out-of-memory killer stopped 1.4's top sign-off at 13.7 GB with 1.3's
runs (R57) beside it on the 47 GB machine, and `make -j1 signoff` or a
`VIEWS_BEFORE` folder built beforehand avoids the overlap. The mutant 13 of 1.3's sample (the producer gate's
valid term) is not in 1.4's sample, and `make proof-mutant13` still proves
every output of the port stage that the router reads equal under it.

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
`build/release_1.3/views`), `make views-1.3` (that folder: release 1.3's
files, taken from its commit e7e2afd by `git archive` into
`build/release_1.3/src`, laid out, signed off and given their views by that
commit's own rules, as R48 built them; it needs a clone with the history,
and `make compare-views` runs it when the folder is missing), `make checks`
(the project's own checks beside
sign-off, the spare checks of both levels among them), `make spare-list`
(`runs/spare_cells.csv`), `make test-spare-check` (the spare check on four
broken layouts), `make picture-spares`, and `make signoff`, which rebuilds
both levels to GDS and runs the sign-off command at `rgu_slice` and `rgu`, the
own checks, and the views with their read-back and comparison, and builds
1.3's views beside the two levels when the comparison takes the default
folder and it is missing. `make signoff` exits non-zero when any of these
fails; at this commit the comparison fails (see Targets and results). `make help`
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
