R23: partial-load power of the top's own cells
==============================================

Note that the power check of these runs timed the routed top without its
wires: its extraction stayed in the database and never reached the timer, so
the top's milliwatts below are low by about a third (R26: 24.0 mW at full load
against 38.9 mW on sign-off's parasitics, ``top_recovery_before.rst``). The
check has written its extraction out and read it back since 365e9b9. Its
shares of full load, on which the findings here rest, moved by 2 points or
less on R26.

The own power check (R16) measured the top's standard cells at 41.5% of full
load at partial load, against a limit of 40%. The unit passed at 37.1% and the
slice at 9.7%, but the check judges every level. The split below traced the
waste to the idle producer port, which clocked one of its entries at every
edge, and to the router columns, whose data inputs all followed every routed
beat. Two changes were built after the reading in *Design review* (section
`Proposed: producer entry gates that follow valid`): the columns' data inputs
are held at zero unless the column is granted (commit 5dbb83b), and each entry
gate's enable is ANDed with ``prdN_valid`` (commit 56b854a). The top was laid
out again from synthesis at 56b854a. On that layout the check gives 38.3% for
the top and 35.7% for the unit, so every level now passes, but the top is
short of the 37% aim that the estimate promised.

The partial load is the testbench's ``partial`` case: producer port 0 sends a
beat every other cycle to 16 nodes spread over the eight slices, port 1 stays
idle, and both launch ports are always ready. In the power window (cycles 515
to 5515) port 0 delivers 2,500 beats, each slice gets about one beat in 16
cycles, and the groups leave on launch port 0 in bursts of 64 beats, so the
north strip is busy in about half of the cycles.

Measured result
---------------

Standard-cell power in mW at TT, from ``make check-power-loads`` on the final
layouts. Before is R16 (top layout of commit 3dee987). The same flow rebuilt
at e6ec7dd, the commit before the changes, gave R15's layout figures exactly
(150,625 um2, flow setup -34.1 ps, hold +9.5 ps, 19 limit misses) and the same
clock check result as R16, so R16 stands for the layout without the changes.

======================= ============ ============ =================
Figure                  R16, 3dee987 56b854a      R23 estimate A+B
======================= ============ ============ =================
top, partial load       10.142       8.993        8.431
top, full load          24.434       23.509       22.891
top, idle               1.703        0.691        0.682
top, partial / full     41.5%        38.3%        36.8%
top, idle / full        7.0%         2.9%         3.0%
unit, partial / full    37.1%        35.7%        --
unit, idle / full       6.5%         4.8%         --
slice, partial / full   9.7%         9.7%         --
======================= ============ ============ =================

The unit's figures at 56b854a are 56.537 mW at full load, 20.187 mW at partial
load and 2.699 mW idle. From the check's output::

    top    full 23.5094 mW, idle 0.6911 mW = 2.9% (limit 15%), partial 8.9930 mW = 38.3% (limit 40%)
    unit   full 56.5369 mW, idle 2.6993 mW = 4.8% (limit 15%), partial 20.1873 mW = 35.7% (limit 40%)
    PASS power_loads: idle and partial load within their shares of full load

The idle figure landed where the estimate put it, so the entry gates behave as
intended. Partial load came out 0.56 mW above the estimate and full load
0.62 mW above it. Both gaps are of the size of A's saving (0.96 mW partial,
1.54 mW full in the estimate), which points at the column inputs saving about
half of what the edited activity gave, but the split was not repeated on the
new layout, so that is not checked.

Built changes
-------------

A. ``rgu_router`` forms each column's data input as the AND-OR of the two
grants with the two route registers' beats, and a flush still overrides the
node and flush fields. A column granted to neither port now sees zero, and a
flush beat carries only its node and flush flags, which is all the slice reads
of it.

B. ``rgu_producer_port`` drives each entry gate with
``gate_enable[e] & (in_valid | clear)``. The gate instances keep their names
(``u_gate_0``, ``u_gate_1``), so the layout's hook still finds and copies them,
and every copy shares the AND's output. Synthesis made the AND into a NOR2 of
valid and the reset, shared by the two gates of a port, and a NOR2 for each
gate with the enable register's inverted output. The layout's repair remapped
them (an OA21 in port 0, an AOI21 and an inverter in port 1).

The port stage has a new assertion for each entry: the gate may be open at an
edge only with a transfer into that entry (``take`` with the write pointer on
it), while the stage's reset register is set, or in the cycle after it. The
cycle after a reset is needed because ``gate_enable`` still holds the reset's
value there, and a beat may transfer into entry 0 while entry 1's gate is open.
With the valid term removed from the AND (``assign gate_open = gate_enable;``
in a scratch copy), the bench failed all eleven runs on the assertion of port
0::

    fail run/test=partial: %Error: rgu_producer_port.sv:109: Assertion failed in rgu_tb.dut.u_producer_0

That mutant (the AND removed, in either port) changes no value at the unit's
ports and is listed here as the one the assertion exists for. Sign-off's
mutant run drew a form of it, survivor 12 (``u_producer_0.clear`` stuck at 1
in ``in_valid | clear``, which opens the gate with the enable register alone).
It survives there because that run simulates the RTL without its assertions,
while the bench on the RTL with the same change fails on the assertion.

Enable timing on the built layout
---------------------------------

The layout was built from synthesis at 56b854a (``make place-top cts-top
route-top eco-top final-top``, TOP_THREADS=4) and timed by sign-off
(``signoff run signoff/rgu.toml --only slack``, its own parasitics, every
corner): 36 of 36 items pass, setup +12.9 ps at SS (a scan I/O flop, as before
the change) and hold +10.9 ps at FF. The layout has 22 entry gate instances,
the four gates and 18 copies, where R15 had 24, because the hook copies a gate
for each stretch of its registers and the entries were placed a little
tighter.

Every one of the 22 enables starts its worst path at ``prdN_valid``. At SS the
slacks are 76.2 to 183 ps, the worst at ``u_producer_1/u_gate_0.u_icg`` (the
port whose valid pin is farthest from its gates). At TT they are 181 to 269 ps
and at FF 236 to 310 ps. The worst path at SS::

    prd1_valid (in)                     978.2   input delay 410 ps on the reference register (564.5 ps)
    port_buffer_prd1_valid/Y           1004.6
    rebuffer110440/Y                   1021.9
    u_producer_1/remap107087/Y (AOI21) 1036.3
    u_producer_1/remap99626/Y (INV)    1051.7
    four rebuffers (BUFx6f)            1159.6
    u_producer_1/u_gate_0.u_icg/ENA    1167.1   required 1243.4 (clock at 1325.4, no CRPR credit), slack 76.2

The reading's concern was the tree from one AND to the copies. The AND
comes early on the path, 58 ps after the pin, and the repair drove the copies
through BUFx6f rebuffers of 25 to 30 ps each, where the reading's run showed
61 and 76 ps for the rebuffers on the enable register's tree in R15. The hold slack of the enables is at least
94 ps at SS and 38 ps at FF. Every cell between a valid pin and an enable is
the port buffer, a setup rebuffer or the remapped AND, and none of them is a
hold buffer (the ECO's hold buffers are all named ``*hold*``). The valid
pins' other paths meet as well: the worst is ``prd0_valid`` to port 1's
``in_ready`` at 76.1 ps (43.0 ps in R15, to port 0's ``gate_enable``), and
``prd0_valid`` to ``write_pointer`` has 165.5 ps (111.9 ps in R15). The router's
paths into the columns have 52.5 ps at SS (45.8 ps in R15).

The paths were read from sign-off's ``sta.tsv`` and from an OpenSTA session on
sign-off's layout and SS parasitics with the project's constraints.

Other checks of the built change
--------------------------------

==================================== ============================================== =======
Check                                Result                                         Verdict
==================================== ============================================== =======
bench (11 runs)                      rates 2.000 / 1.969 unit, 0.914 / 0.918 slice, PASS
                                     latency 11, as before
equivalence, final netlist against   6 of 6 items                                   PASS
synthesis (sign-off ``equiv``)
four-state reset, RTL and synthesis  control outputs known after reset, 285 cycles  PASS
scan shift                           36 chains, 59,089 flops                        PASS
gated flops                          top 99.00%, unit 99.81%                        PASS
sign-off slack, every corner         36 of 36 items, +12.9 / +10.9 ps               PASS
own clock check                      unit sinks 417.4 to 528.8 ps, skew 111.4 ps    FAIL
                                     against 100 ps
sign-off clocks                      10 of 11 items: port register skew 26.0 ps at  FAIL
                                     SS against 45.5 ps (75.6 ps in R15), slew
                                     26.2 ps; the pending row for port skew has
                                     nothing under it
mutants (sign-off)                   26 of 30, control 17 of 20                     PASS
==================================== ============================================== =======

The clock check failed where R16 and the rebuilt e6ec7dd layout give
79.8 ps. No clock cell was changed, but the new netlist led to another
placement, and the tree builder balanced it differently: the port stages'
control and entry registers arrive 25 to 33 ps later than in R15 (up to
528.8 ps), the latest slice relay 11 ps later, and the busy stage registers
35 ps earlier (417.4 ps). It is a miss of the layout, not of the change, and it
stays open until the next top layout. Sign-off's own clock check, which
judges the port registers against their mean, passes on the same tree (its
pending row for port skew now has nothing under it, which sign-off reports as
a failure of the row). The equivalence check, run first
against the R15 layout by mistake, failed on exactly the 1,116 entry and
4,528 column registers that the two changes touch, so it sees them.

Method
------

We took the check's own inputs: the netlist written from the final top layout
of commit 3dee987, the routed DEF with wires extracted by OpenROAD, the TT
libraries, and the pin activity tables of the check's three netlist runs
(``build/checks/power/*_top.activity``). The power engine then gave the power
of every instance instead of the total, and ``scripts/power_split.py`` grouped
the instances by block and kind. Registers and logic count toward the block
whose registers they feed (the slice's write pins count toward that slice's
router column). A clock buffer or gate counts toward a block when every flop
below it is in that block, and toward the strip's shared tree otherwise. The
totals agree with the check's (10.142, 24.434 and 1.703 mW) to the last
digit's rounding.

Split of the top's power
------------------------

In mW, at TT. Partial load is split into clock tree (buffers and clock gates),
registers and logic.

======================================= ======= ========= ======= ======= ======= =======
Block                                   Partial                           Full    Idle
--------------------------------------- --------------------------------- ------- -------
\                                       Clock   Registers Logic   Total   Total   Total
======================================= ======= ========= ======= ======= ======= =======
producer port 0                         0.169   0.636     0.604   1.409   2.031   0.546
producer port 1 (idle)                  0.200   0.386     0.001   0.587   2.025   0.587
router route registers and control      0.712   0.348     0.789   1.849   4.647   0.014
router columns (8)                      0.258   0.885     0.853   1.996   5.893   0.009
configuration decoder                   0.119   0.025     0.006   0.150   0.446   0.001
north registers (8)                     0.172   0.311     0.002   0.485   1.576   0.004
launch stage 0 and its pins             0.240   0.661     0.558   1.459   2.769   0.008
launch stage 1 and its pins             0.034   0.004     0.003   0.041   2.384   0.002
launch control and shared tree          0.553   0.026     0.127   0.706   1.211   0.005
reset registers, busy stage             0.208   0.074     0.007   0.288   0.279   0.152
scan I/O flops                          0.077   0.079     0.003   0.158   0.158   0.158
strip trunks (shared)                   0.869   0         0       0.869   0.869   0.151
unit gate, trunk and spurs to slices    0.081   0         0       0.081   0.081   0.010
clock buffers without load              0.053   0         0       0.053   0.053   0.053
other                                   0       0         0.011   0.011   0.012   0.001
total                                   3.744   3.434     2.964   10.142  24.435  1.703
======================================= ======= ========= ======= ======= ======= =======

The clock tree is the part that does not follow the load: 3.744 mW at partial
load against 5.254 mW at full load, while registers and logic fall to about a
third. Most of it is the strips' trunks and shared trees, which run whenever
the unit gate is open, and at partial load it is open all the time because
there is work in the unit in every cycle.

What toggles without work
-------------------------

The idle port's stage clocks an entry in every cycle. The entry gate's enable
is registered and says that the port will be ready and the entry is the next to
be written, which holds for a port that is ready and empty. Port 1 therefore
clocks its first entry (279 flops and the gate's copies and buffers) at every
edge of the window although no beat arrives: 0.386 mW of registers and about
0.15 mW of its tree. Port 0 clocks one entry in every cycle while a beat comes
in every other one, so half of its entry clocking is spent on gaps. In the idle
case the two ports take 1.13 of the top's 1.70 mW in the same way.

Every router column's data input follows the route register. The column's input
multiplexer selects port 1's route register when the column is granted to port
1 and port 0's otherwise, so each routed beat toggles the data inputs of all
eight columns while one takes it. The columns' data flops see 1,120 toggles on
each D pin in the window against 264 to 320 loads, and a flop whose clock never
runs still takes 0.14 uW from its D pin alone (``skid_data`` of column 3). The
column multiplexers (AO32 and AO22 cells, about 0.09 mW per column) toggle with
them.

The trunk to the slices is not where the top's power goes. The input buffer,
the unit gate, the trunk and the four spurs (each spur drives the pins of two
slices) take 0.081 mW. Gating the branch to each slice at the top would save at
most that much of the top's figure (the rest of a slice's clock is counted in
the slice, which passes), and the tree has no branch of its own for one slice
to gate.

The north strip is busy in about half of the cycles, so a gate on its trunk
could save about half of its clock. Its enable would need to know one cycle
ahead that a slice will present a launch beat. ``rd_valid`` comes from a slice
register, so a registered enable sees it one edge late, and the latency budget
has no cycle left to give.

The scan I/O flops (0.158 mW) run on the free clock in every mode, and seven
buffers of the north port tree drive no flop (0.053 mW). Both cost the same at
every load.

Candidates
----------

The figures of A and B come from the check's activity tables, edited for the
change and run through the same power engine on the same layout
(``scripts/power_split.py estimate``). For A, every data pin of a column's
input cone keeps one toggle per beat pushed into that column (a push takes the
data from zero and gives it back), and pins fed from outside the cone keep
their toggles. For B, the gated part of each entry's tree gets two edges per
beat written into that entry, from the toggles of ``prdN_valid``. Neither is a
new simulation or a new layout, so both are estimates.

==== ============================================ =============== ========= ======== ======= ============
\    Change                                       Kind            Partial   Full     Idle    Partial/full
==== ============================================ =============== ========= ======== ======= ============
--   none (R16)                                   --              10.142    24.434   1.703   41.5%
A    column data inputs held at zero unless the   RTL, data path  9.185     22.891   1.703   40.1%
     column is granted or flushing
B    entry gate enable ANDed with ``prdN_valid``  clock gating    9.388     24.434   0.682   38.4%
A+B  both                                         both            8.431     22.891   0.682   36.8%
B1   B on the idle port 1 only                    clock gating    9.631     24.434   --      39.4%
A+B1 A, and B on port 1 only                      both            8.674     22.891   --      37.9%
C    a gate on the trunk branch of each slice     clock tree      >= 10.061 24.434   --      >= 41.2%
D    scan I/O flops behind a gate on ``scan_en``, clock tree      9.931     24.223   1.492   41.0%
     unloaded north port-tree buffers removed
==== ============================================ =============== ========= ======== ======= ============

C and D are bounds taken from the split: C saves at most the trunk's 0.081 mW,
and D at most the 0.211 mW of its cells, at every load.

A lowers full load more than partial load, because at full load the seven
columns that are not driven at full rate see twice as many toggles, so on its
own it leaves the ratio at 40.1%. B only acts on cycles without a beat and so
does not change full load. A and B together give 36.8%, the smallest change we
found that reaches the 37% aim. D would add about 0.6 of a point to any of
them. B changes a hand-placed clock gate's enable and is written up for review
before anything is built; A does not change the clock and can follow B or go
on its own.

B1 stands for any change that only stops the idle port, for example a ready
that falls after some idle cycles and rises again one edge after valid. That
one keeps the enables as they are but adds a cycle to the first beat after an
idle spell and a new case of ``prdN_ready`` low to the interface, and with A it
reaches 37.9%, short of the aim.

The new enable path of B was first timed on the R15 layout at SS with
sign-off's wires and the project's constraints, and the estimate of 170 to
260 ps of setup slack was wrong. It took the required times of the present
register path, which include 41 to 50 ps of clock reconvergence pessimism
removal that a path from an input does not get, and an older run's delays for
the tree to the copies. The reading corrected it to about 10 to 20 ps for port
0 and a miss for port 1. The built layout has 76 to 183 ps (see `Enable
timing on the built layout`_).

Commands
--------

The instance power came from the check's own work folder of R16 (netlist
``build/checks/power/rgu.v``, activity tables ``*_top.activity``), with the
variables that ``check_power_loads.py`` gives ``power.tcl`` (``POWER_RCX`` set,
so the wires are extracted from the routed DEF)::

    POWER_OUT=build/analysis POWER_RUNS="partial build/checks/power/partial_top.activity ..." \
      openroad -no_init -threads 2 -exit scripts/power_instances.tcl
    python3 scripts/power_split.py split --netlist build/checks/power/rgu.v \
      --power build/analysis --run partial --run workload --run idle
    python3 scripts/power_split.py estimate --netlist build/checks/power/rgu.v \
      --activity build/checks/power/partial_top.activity --change AB --out build/analysis/partial_AB.activity

and each edited table went through ``scripts/power.tcl`` with the same
variables.

The built change was checked with::

    make bench-top
    make synth-top check-xprop-reset
    TOP_THREADS=4 make place-top cts-top route-top eco-top final-top
    YOSYS_MAX_THREADS=1 signoff run signoff/rgu.toml --only equiv,bench --out build/signoff/power_equiv
    YOSYS_MAX_THREADS=1 signoff run signoff/rgu.toml --only slack --out build/signoff/power_slack
    make check-power-loads check-clock-tree check-scan-shift check-gated-flops
    YOSYS_MAX_THREADS=1 signoff run signoff/rgu.toml --only clocks --out build/signoff/power_clocks
    YOSYS_MAX_THREADS=1 signoff run signoff/rgu.toml --only mutants --out build/signoff/power_mutants -j 6

The four-state reset check on the RTL ran ``scripts/xprop_tb.sv`` (top
``xprop_unit_tb``) with the files of ``design.json``, the clock gate and SRAM
models in place of the netlists. The rebuild at e6ec7dd ran the same layout
and clock check targets in a scratch copy of that commit.

Not checked
-----------

The split by block was not repeated on the built layout, so the gap between
the measured figures and the estimate is not explained by block. The idle
figure at 56b854a counts 91,497 pins as unknown for the whole window (R16:
107,097), which the check accepts. D (the scan I/O flops behind a gate on
``scan_en`` and the north port tree's unloaded buffers) was not built: the
first is a new hand-placed gate with its own review, and the second is the
clock tree builder's output. The own flat timing, SRAM and SLVT checks and the
whole sign-off run were not run on the built layout. The own
clock check fails (see above).
