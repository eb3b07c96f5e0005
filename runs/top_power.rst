R18: partial-load power of the top's own cells
==============================================

Status: draft. The analysis below leads to a proposal in *Design review*
(section `Proposed: producer entry gates that follow valid`), which is to be
read before anything is built.

The own power check (R16) measures the top's standard cells at 41.5% of full
load at partial load, against a limit of 40%. The unit passes at 37.1% and the
slice at 9.7%, but the check judges every level. The partial load is the
testbench's ``partial`` case: producer port 0 sends a beat every other cycle to
16 nodes spread over the eight slices, port 1 stays idle, and both launch ports
are always ready. In the power window (cycles 515 to 5515) port 0 delivers 2,500
beats, each slice gets about one beat in 16 cycles, and the groups leave on
launch port 0 in bursts of 64 beats, so the north strip is busy in about half of
the cycles.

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

The new enable path of B was timed on the R15 layout at SS with sign-off's
wires and the project's constraints. The entry gates' enable is required 1,246
to 1,322 ps after the launching edge. ``prdN_valid`` arrives 410 ps after the
reference register's clock (550 ps) and leaves its port buffer at 993 ps, so an
AND and a short buffer tree to the six copies of a gate (about 60 to 90 ps)
leave roughly 170 to 260 ps. The present enable register's path has 442 to
662 ps.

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

Not checked
-----------

No RTL was changed and nothing was synthesized, placed or simulated for this
record. The candidates' figures are estimates from edited activity, and the
timing of B is an estimate on the present layout, with no cell of the new path
placed and no hold repair of it modelled.
