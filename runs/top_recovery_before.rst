Top's own cells at the release, before recovery
===============================================

These are the figures of the release layout R26 (the top's final layout of
commit c187f0b) against which a recovery of the top's own cells is measured.
The cells were counted on the final database, and power was taken at the
typical corner on sign-off's parasitics (its one extraction of the final
layout, ``build/signoff/rgu/parasitics/TT.spef``) with the pin activity of
R26's ``power_loads`` check. Nothing was built for this record.

Cells
-----

The top's own standard cells are every instance except the eight slices and
the fill, tap and decap cells. The count and area equal the figures of
sign-off's record (``placed_cells`` 56,300 and ``cell_area_um2`` 8,604.42).

=============================== ========= ===========
Kind                            Instances Area (um2)
=============================== ========= ===========
registers                       11,409    4,154.00
other logic and buffers         33,934    3,330.39
clock gates                     762       211.09
clock tree buffers              1,158     163.15
hold buffers                    9,037     745.78
own standard cells              56,300    8,604.42
decap                           140,615   38,262.26
tap                             8,316     242.49
fill                            37,118    773.35
slices                          8         141,562.94
=============================== ========= ===========

Power
-----

Standard-cell power in mW at TT. Full load is the testbench's workload case.
The slices are the sum of the eight copies' standard cells on the slice's
sign-off SPEF, each with its own activity, and their SRAMs are left out as in
the check.

============== ========= ========= ======= ============ =============
Load           Top's own Slices    Unit    Top, of full Unit, of full
============== ========= ========= ======= ============ =============
full           38.876    31.845    70.722  --           --
partial        13.989    10.713    24.702  36.0%        34.9%
idle           1.050     1.893     2.943   2.7%         4.2%
============== ========= ========= ======= ============ =============

Note that the ``power_loads`` check gives the top far less (24.035, 9.130
and 0.727 mW, R26's figures again). It extracts the routed wires inside its
session, and the extraction does not reach the timer, so every one of the
top's 59,502 drivers is timed without wire capacitance. The clock check met
the same thing and writes its extraction out and reads it back. The check's
shares (38.0% and 3.0%) still pass, but its milliwatts are not comparable to
a layout measured on a SPEF, so the table above is the reference.

The top's own power by block, as ``scripts/power_split.py split`` groups
the instances (see ``top_power.rst`` for the rules):

======================================= ======= ========= ======= ======= ======= =======
Block                                   Partial                           Full    Idle
--------------------------------------- --------------------------------- ------- -------
\                                       Clock   Registers Logic   Total   Total   Total
======================================= ======= ========= ======= ======= ======= =======
producer port 0                         0.161   0.373     0.867   1.401   2.548   0.056
producer port 1                         0.075   0.013     0.004   0.092   2.761   0.090
router route registers and control      1.034   0.382     2.413   3.830   11.171  0.015
router columns (8)                      0.286   0.472     0.846   1.604   5.176   0.013
configuration decoder                   0.150   0.024     0.002   0.177   0.572   0.002
north registers (8)                     0.224   0.370     0.004   0.598   1.904   0.005
launch stage 0 and its pins             0.374   0.674     1.388   2.436   4.685   0.015
launch stage 1 and its pins             0.078   0.004     0.011   0.093   3.374   0.004
launch control and shared tree          0.731   0.026     0.695   1.452   4.370   0.007
reset registers, busy stage             0.373   0.074     0.006   0.453   0.445   0.269
scan I/O flops                          0.112   0.079     0.004   0.195   0.195   0.195
strip trunks (shared)                   1.283   0         0       1.283   1.283   0.199
unit gate, trunk and spurs to slices    0.197   0         0       0.197   0.197   0.026
clock buffers without load              0.079   0         0       0.079   0.079   0.079
other                                   0.073   0         0.026   0.099   0.117   0.074
total                                   5.231   2.491     6.266   13.989  38.876  1.050
======================================= ======= ========= ======= ======= ======= =======

With the wire capacitance counted, logic takes 21.4 of the 38.9 mW at full
load, and the router's route registers and control are the largest block.

Hold buffers
------------

``scripts/hold_buffers.tcl`` names each hold buffer by the first driver in
front of it and the ends behind it. The classes are those of
``top_hold_trial.rst``, and the counts equal its final column.

============================================== ==========
Paths                                          Buffers
============================================== ==========
producer ports into producer registers (D)     3,175
producer and router registers, both ways       3,843
  of these into a scan input (SI)              2,211
slice outputs into launch registers (D)        586
launch registers among themselves              372
scan ports and scan I/O registers              319
router registers among themselves              339
other                                          403
total                                          9,037
============================================== ==========

Commands
--------

The build folder was R26's (its top and slice folders and sign-off runs).
The activity tables and the top's netlist are those that R26's check wrote
there (``build/checks/power/{idle,partial,workload}_top.activity``,
``*_u_slice_N.activity`` and ``rgu.v``), so no simulation was run again::

    CELLS_ODB=build/top/final/rgu.odb $(PNR) scripts/cell_count.tcl
    HOLD_ODB=build/top/final/rgu.odb $(PNR) scripts/hold_buffers.tcl
    POWER_SPEF=build/signoff/rgu/parasitics/TT.spef POWER_DEF=build/top/final/rgu.def \
      POWER_RUNS="idle build/checks/power/idle_top.activity partial ... workload ..." \
      openroad -no_init -threads 1 -exit scripts/power.tcl
    POWER_SPEF=build/signoff/rgu_slice/parasitics/TT.spef POWER_DEF=build/slice/final/rgu_slice.def \
      POWER_RUNS="idle/u_slice_0 build/checks/power/idle_u_slice_0.activity ..." \
      openroad -no_init -threads 1 -exit scripts/power.tcl
    POWER_OUT=build/analysis POWER_SPEF=build/signoff/rgu/parasitics/TT.spef ... \
      openroad -no_init -threads 1 -exit scripts/power_instances.tcl
    python3 scripts/power_split.py split --netlist build/checks/power/rgu.v \
      --power build/analysis --run partial --run workload --run idle

The other ``POWER_*`` variables are those that ``check_power_loads.py``
gives each level (its LEFs, the TT libraries with the slice's typical view at
the top, and the level's SDC). The shares of the table are the partial and
idle totals over the full one, and the unit adds the eight copies to the top.

Not checked
-----------

The power check itself was not run again (its simulations were not
repeated), and its extraction at the top was left as it is, so the check
still times the top without wire capacitance. The top's power was not taken
on the flow's own SPEF (``6_final.spef``), and nothing was rebuilt.
